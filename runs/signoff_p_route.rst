Full sign-off run of variant p
==============================

Run ``signoff_p_route``: ``make signoff-run FLOW_VARIANT=p SIGNOFF_JOBS=10
RECORD=--record SIGNOFF_OUT=build/signoff_p_route``, that is ``signoff run
signoff/grackle_ier.toml`` in full, in the modes ``func`` and ``shift`` at
ss, tt and ff, on the routed layout of variant ``p`` (RTL ``762aed6``, flow
of ``fe7a714``, rebuilt from synthesis in run ``rebuild_p``; sign-off
configuration of ``e09c144``). The ECO stage was not run before it (see
``runs/eco_p.rst``). It took 48 minutes at ten jobs. A first try at eight
jobs beside the sign-off run of the ECO variant was ended after 13 minutes
by the kernel's out-of-memory killer (``signoff_p_route_killed``). The run
read the pending list as it stood at its start, written for variant ``n``:
its clocks row no longer matched a miss, and it had no rows yet for routing
and lvs. The list now has them (commit ``d2c6bec``). The main figures are
in ``runs/signoff.csv``, the worst paths of each mode and corner in
``reports/worst_paths_p_route.rst``, and the own clock and crossing
reports, on the same database and extraction (run ``signoff_p_par``), in
``reports/clocks_routed_p.rst`` and ``reports/crossings_routed_p.rst``.

The verdict line reads SIGNOFF FAIL: 22 checks passed; antenna, slack and electrical were open under their pending rows; routing, lvs and drc failed on the route's leftovers; clocks failed only on its stale row.

Results
-------

===========  ======  ==========================================================
check        result  figures and what failed (``signoff_n_route`` in brackets)
===========  ======  ==========================================================
lock         pass
design       pass
size         pass    118,770 synthesized cells
bench        pass    15 of 15 runs on the RTL
structure    pass
coverage     pass
equiv        pass
mutants      pass
crossings    pass
gatesim      pass    24 of 24 on the routed netlist
grid         pass
macros       pass
power        pass    195.8 mW on the workload at tt (SRAMs 77.6,
                     clock 46.8, leakage 0.12)
parasitics   pass
corners      pass
ir           pass    0.21% (3.7 mV), ideal supplies on every met5 pin shape
exceptions   pass
constrained  pass
sdc          pass
rtl          pass
placement    pass
goals        pass    7 of 7
clocks       pass*   every item passes: port registers within 0.5 ns of the
                     mean arrival in func (0.63 ns), clock-pin slew 124 ps at
                     tt; the stale pending row fails (now removed)
antenna      open    7 nets (19), two of them on address pins of ``mem_resp``
slack        open    setup met, +0.055 ns at ss (-0.032); functional hold met
                     at every corner; shift hold -0.156 ns at ss, -0.171 at
                     tt, -0.145 at ff (-0.091, -0.139, -0.102)
electrical   open    1,108 pins over the 1 ns slew limit at ss, 98 at tt, 44
                     at ff (1,025, 87, 36), the worst 7.98 ns on one equalizer
                     net; one SRAM output pin over its capacitance limit;
                     ``scan_clk`` without a port buffer
routing      fail    5 violations of the router's checker (0): 2 met1
                     spacing, 1 met4 spacing, 2 met2 shorts; no pending row
                     at the run's start
lvs          fail    the same 2 shorts (clean), one between the tree net
                     ``clock_core_branch4_7_out`` and an equalizer net
drc          fail    4 by the kit's deck (0): 3 m1.2 spacing in
                     ``u_dfe/g_tap[0]``, 1 m4.2 spacing at
                     ``resp_wr_data[3]``, where the router's checker finds
                     them too; density was not checked
===========  ======  ==========================================================

Cause of the differences from variant ``n``: the top-branch balance of the
clock trees (``GRACKLE_BRANCH_BALANCE = 1``) brought the port registers to
the mean arrival, and with it setup at ss; the detailed route of variant
``p`` ended at 55 violations by its own count against 27, and leaves 5 for
sign-off's checker against none.
