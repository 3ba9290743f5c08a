Full sign-off run of variant r
==============================

Run ``signoff_r_route``: ``make signoff-run FLOW_VARIANT=r SIGNOFF_JOBS=7
RECORD=--record SIGNOFF_OUT=build/signoff_r_route``, that is ``signoff run
signoff/grackle_ier.toml`` in full, in the modes ``func`` and ``shift`` at
ss, tt and ff, on the routed layout of variant ``r`` without the ECO stage
(RTL ``762aed6``, flow of ``1d075d7``, rebuilt from synthesis on an empty
build folder in run ``rebuild_r``; sign-off configuration and pending list
of ``57adc02``). It took 42 minutes at nine jobs, beside a short own timing session and, for its last 30
minutes, a two-job sign-off run of part of the checks on the ECO variant
(``signoff_r_eco_part``, ``runs/eco_r.rst``). A trial run of the same configuration on
the same database, ``signoff_r`` (not recorded, pending list of variant
``p``), gave the same figures; the pending list was written from it before
this run started. A first recorded run at seven jobs
(``signoff_r_route_oom``) read SIGNOFF FAIL only because the kernel's
out-of-memory killer ended one tile of the routing check's rule pass (an
openroad of 15 GB), while the ECO trial ``eco_r4`` and a CI rehearsal ran
beside it; its other figures were the same. The
main figures are in ``runs/signoff.csv``, the worst paths of each mode and
corner in ``reports/worst_paths_r_route.rst``, and the own clock and
crossing reports, on the same database with the parasitics of
``signoff_r`` (the same extraction of the same database), in
``reports/clocks_routed_r.rst`` and ``reports/crossings_routed_r.rst``.

The verdict line reads SIGNOFF OPEN: 25 checks passed, and antenna, slack, clocks and electrical failed only on items under their pending rows. It is not a sign-off, which only SIGNOFF PASS is.

What changed against variant ``p`` (``signoff_p_route``): the flow of
``1d075d7`` puts a port buffer on ``scan_clk`` at the clock root, gives the
hold repair before global routing the shift-mode budgets of the input
ports (lowered by the shift-mode mean offset that the tree gives, 0.463 ns
at ss), runs the slew repair after global routing in every case (variant
``p`` had skipped it on one congested gcell), bounds the detailed route at
20 passes and runs up to three antenna rounds after it.

Results
-------

===========  ======  ==========================================================
check        result  figures and what failed (``signoff_p_route`` in brackets)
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
power        pass    196.1 mW on the workload at tt (SRAMs 77.6,
                     clock 46.8, leakage 0.12) (195.8)
parasitics   pass
corners      pass
ir           pass    0.21% (3.7 mV), ideal supplies on every met5 pin shape
exceptions   pass
constrained  pass
sdc          pass
rtl          pass
placement    pass
goals        pass    7 of 7
routing      pass    no violation of the router's checker (5)
lvs          pass    clean (2 shorts)
drc          pass    no violation by the kit's deck (4); density was not
                     checked
clocks       open    port skew at ss in func: 3 of 364 clk_core port
                     registers more than 0.5 ns from the mean arrival, the
                     worst ``div_sync_q`` at 0.559 ns (passed); clock-pin slew
                     127 ps at tt
antenna      open    4 nets (7), all on met3 at SRAM inputs of ``mem_resp``
                     and ``mem_avg``
slack        open    setup -0.160 ns at ss at 4 endpoints in the spectral
                     estimator (+0.055); functional hold met at every corner
                     (+0.075 ns at ff); shift hold met at ss (+0.053 ns),
                     -0.094 at tt and -0.129 at ff, from
                     ``u_reg_port/thresh[5]`` into the notch designer
                     (-0.156, -0.171, -0.145 at the sample inputs)
electrical   open    1,280 pins over the 1 ns slew limit at ss, 116 at tt, 48
                     at ff (1,108, 98, 44), the worst 7.86 ns on one
                     equalizer net of tap 3; one register output over its
                     capacitance limit at ss (390.5 of 341.5 fF); the SRAM
                     output pin of ``signoff_p_route`` is within its limit
===========  ======  ==========================================================

Causes, as far as they were read:

* The shift-mode hold misses at the sample inputs are gone: the hold repair
  before global routing now sees the shift-mode port budgets. The misses
  that remain lie between registers, from the register port's threshold to
  the notch designer, where the trees in shift mode arrive apart.
* Setup at ss: the slew repair after global routing, which variant ``p``
  skipped, resized 1,975 cells and added 169 buffers before the detailed
  route; the four endpoints that miss lie in one stage of the spectral
  estimator. The paths were not analysed further.
* Port skew at ss: ``div_sync_q`` is clocked 0.559 ns after the mean of the
  clk_core port registers; in variant ``p`` every port register lay within
  0.5 ns. Not analysed further.
* Slew: as in variant ``p``, the worst pins are cells that the global placer
  put far from their loads, which ``repair_design`` leaves.
