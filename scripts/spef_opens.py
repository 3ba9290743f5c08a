"""Lists the nets of a SPEF file whose pins do not form one resistive network (opens).

Usage: python3 scripts/spef_opens.py FILE.spef
Prints the number of such nets, then each net's name and its number of pins. A diagnostic for
the ECO stage: it read 0 nets in the sign-off parasitics of routed variant p and 197 in those of
its ECO variant p_eco (runs/eco_p.rst), where sign-off's routing and LVS checks found the same
197 opens.
"""
import sys,re
f=open(sys.argv[1])
names={}
inname=False
bad=[]
cur=None
for line in f:
    if line.startswith('*NAME_MAP'): inname=True; continue
    if inname:
        if line.startswith('*'+'PORTS') or line.startswith('*D_NET'): inname=False
        else:
            p=line.split()
            if len(p)==2 and p[0].startswith('*'): names[p[0]]=p[1]
            continue
    if line.startswith('*D_NET'):
        cur={'id':line.split()[1],'pins':[],'edges':[],'sec':None}
    elif cur is None: continue
    elif line.startswith('*CONN'): cur['sec']='c'
    elif line.startswith('*CAP'): cur['sec']='cap'
    elif line.startswith('*RES'): cur['sec']='r'
    elif line.startswith('*END'):
        par={}
        def fd(x):
            while par.setdefault(x,x)!=x:
                par[x]=par[par[x]]; x=par[x]
            return x
        for a,b in cur['edges']:
            par[fd(a)]=fd(b)
        roots={fd(p) for p in cur['pins']}
        if len(cur['pins'])>1 and len(roots)>1:
            bad.append((names.get(cur['id'],cur['id']),[names.get(p.split(':')[0],p) for p in cur['pins']]))
        cur=None
    else:
        p=line.split()
        if cur['sec']=='c' and p and p[0] in ('*I','*P'): cur['pins'].append(p[1])
        elif cur['sec']=='r' and len(p)>=3: cur['edges'].append((p[1],p[2]))
print(len(bad))
for n,pins in bad[:400]:
    print(n, len(pins))
