Full sign-off run of variant m
==============================

Run ``signoff_m_route``: ``make signoff-run FLOW_VARIANT=m SIGNOFF_JOBS=10
RECORD=--record SIGNOFF_OUT=build/signoff_m_route``, that is ``signoff run
signoff/grackle_ier.toml`` in full, in the modes ``func`` and ``shift`` at
ss, tt and ff, on the routed layout of variant ``m`` (RTL ``762aed6``, flow
of commit ``87d33d6``; sign-off configuration of ``6e36f9a``). The detailed
route was bounded at seven passes and left 452 violations (run
``route_m``), and the run judged the database before the ECO stage, which
was not run on it. The scan shift simulation and the own clock and crossing
reports ran beside it. It took 101 minutes at ten jobs. Its main
figures are in ``runs/signoff.csv``. The worst paths of each mode and corner
are in ``reports/worst_paths_m_route.rst``, the own reports in
``reports/clocks_routed_m.rst`` and ``reports/crossings_routed_m.rst``.

The verdict line reads SIGNOFF OPEN: 21 checks passed, and placement, routing, antenna, drc, lvs, slack, clocks and electrical were open under their pending rows.

The design has one level, so flat timing across a hierarchy does not apply.

Results
-------

===========  ======  ==========================================================
check        result  figures and what failed (``signoff_k_route`` in brackets)
===========  ======  ==========================================================
lock         pass
design       pass
size         pass
bench        pass    15 of 15 runs on the RTL
structure    pass
coverage     pass
equiv        pass
mutants      pass    survivors 26 (all), 98 and 100 (control), as before
crossings    pass
gatesim      pass    24 of 24 on the routed netlist
grid         pass
macros       pass
power        pass    195.9 mW on the workload at tt (SRAMs 77.6, clock 46.9,
                     leakage 0.12)
parasitics   pass
corners      pass
ir           pass    0.21% (3.7 mV), ideal supplies on every met5 pin shape
exceptions   pass
constrained  pass
sdc          pass
rtl          pass
goals        pass    7 of 7 (throughput, die area 7,410,485 um2, aspect 1.296)
antenna      open    129 nets (157), among them the clk_core trunk into
                     ``clock_core_branch4_4`` on met2, ratio 690 of 400
placement    open    two cells (``wire11923``, ``wire11924``) on a well without
                     a tap, in the row piece beside ``mem_in0`` (one cell)
clocks       open    stopped on the configuration: the ``[[timing.offset]]``
                     entry ``u_clock_reset.half_q`` matched no register, since
                     synthesis names it ``u_clock_reset.half_q$_SDFF_PP0_``;
                     now a pattern, not yet run (port skew at that flop only)
electrical   open    2,680 pins over the 1 ns slew limit at ss, 122 at tt, 53
                     at ff (15,881, 4,343, 3,918); the worst 6.7 ns at an
                     antenna diode and an adder input of the equalizer (26 ns
                     at the gate copies' enables); 12 pins over capacitance at
                     ss (57), the clk_core root buffer with 1,099 of 1,017 fF
                     among them; ``scan_clk`` reaches the clock multiplexers
                     with no buffer, as before
slack        open    setup -0.400 ns at ss in func, 15 of 30,763 endpoints,
                     -2.48 ns in all (-2.881, 243, -281); hold -0.349 ns at
                     ss, -0.332 at tt, -0.187 at ff in func (all met), into
                     ``mem_in0``'s ``csb0`` and other pins; shift the same,
                     and into the notch designer's ``minimum`` and
                     ``threshold`` (-0.147 at ss)
lvs          open    25 shorts (62) and one open, the n-well of the two cells
                     without a tap
routing      open    321 rule violations by the router's checker (912): met1
                     155 shorts and 118 spacing, met2 26 and 16, met3 4, met4
                     2; 101 shorts in the trace of the wires (211)
drc          open    101 violations of the kit's deck (293): m1.2 91,
                     m2.2 7, m4.2 2, m3.2 1; density was not checked
===========  ======  ==========================================================

What the run shows
------------------

* Setup improved from -2.88 ns to -0.40 ns, and the endpoints that miss
  from 243 to 15. Slew misses fell from 15,881 to 2,680 pins at ss, and
  the enables of the clock gate copies no longer appear among them.
* Every crossing between clocks is within 0.6 ns of skew at ss and ff in
  the own clock report (up to 1.01 ns in ``signoff_k_route``): clk_half
  now reaches its registers with clk_core.
* Functional hold, met at every corner in ``signoff_k_route``, now misses
  into ``mem_in0``. The clock branch that serves the input row passes four
  levels with 250 to 310 fF each (``clock_core_branch4_5`` 2.38 ns at ss)
  and reaches ``mem_in0``'s ``clk0`` at 6.42 ns, about 2 ns after the
  registers that launch into it. The tree script groups nodes by count and
  span; across the sparse input row its spans give long, heavily loaded
  nets. The same branch gives the own clock report's skew miss within
  clk_core (-2.15 ns).
* The routing and DRC figures fell by about two thirds with the lower
  density and the free memory channels.
