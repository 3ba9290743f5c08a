Full sign-off run of variant r_eco_eco_eco_eco
==============================================

Run ``signoff_r_eco4_rec``: ``make signoff-run FLOW_VARIANT=r_eco_eco_eco_eco
RECORD=--record SIGNOFF_OUT=build/signoff_r_eco4_rec``, that is ``signoff run
signoff/grackle_ier.toml`` in full at eight jobs, in the modes ``func`` and
``shift`` at ss, tt and ff, on the routed database after four ECO rounds
(``runs/eco_r.rst``; sign-off configuration and pending list of ``7afbb42``;
the text of the project's own rows, which sign-off does not judge, was
rewritten in the working copy while the run went on and committed in
``6727741``).
It took 39 minutes, beside the own timing reports and then the hand-off
views, which used the parasitics of ``signoff_r_eco4_par``. The main figures
are in ``runs/signoff.csv``, the worst paths of each mode and corner in
``reports/worst_paths_r_eco4.rst``, and the own clock and crossing reports in
``reports/clocks_routed_r_eco4.rst`` and ``reports/crossings_routed_r_eco4.rst``.

The verdict line reads::

    SIGNOFF PASS grackle_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Results
-------

===========  ======  ==========================================================
check        result  figures (``signoff_r_eco3_rec`` on r_eco_eco_eco in brackets)
===========  ======  ==========================================================
slack        pass    setup +0.151 ns at ss (+0.151); hold +0.073 ns func ff
                     (+0.074), +0.063 ns shift ff
electrical   pass    0 pins over at every corner in both modes (1 pin,
                     ``pt_out[116]`` 1.033 ns at ss)
clocks       pass    port skew 0.449 ns at ss (0.449); clock-pin slew 126.6 ps
                     at tt
antenna      pass    0 nets (0)
routing      pass    0 opens, 0 violations, 0 shorts of 135,764 nets
drc, lvs     pass    236 deck rules clean; LVS 563,090 instances, 0 faults
power, ir    pass    196.5 mW at tt on the workload; 0.21% (3.7 mV)
logic        pass    rtl, equiv, structure, gatesim (24 of 24)
bench        pass    12 runs; coverage 99.37% lines, 98.87% branches;
                     mutants 29 of 30, 18 of 20
===========  ======  ==========================================================

What the sign-off does not cover, and the own reports on the same layout
read (run ``timing_r_eco4``): insertion delay at ss 4.346, 4.200 and 4.530 ns
mean against 3.5 and 4.0 ns, skew within ``clk_core`` at ss 0.609 ns against
0.6 ns, and utilization 49.1% against 46% +/- 1, all three missed and listed
in ``signoff/pending`` as the project's own rows. Every crossing class is
met at ss and ff.
