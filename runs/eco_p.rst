ECO of variant p
================

Two runs of the ECO stage (``make eco``, ``flow/eco.tcl``) on the routed
database of variant ``p``, each with the parasitics that sign-off extracted
from that database (run ``signoff_p_par``, ``signoff run --only
parasitics``), and one full sign-off run on the result. Neither run gave a
layout better than its input: the second left 197 clock nets open. The
README's figures therefore come from variant ``p`` before the ECO (run
``signoff_p_route``).

Input: what sign-off found before the ECO
------------------------------------------

Run ``signoff_p_pre`` (``--only slack,clocks,electrical,antenna,routing``
on routed variant ``p``, commit ``67a41dd``):

* clocks: every item passes, port skew in func within 0.5 ns (variant
  ``n``: 0.63 ns), clock-pin slew 124 ps at tt.
* slack: setup +0.055 ns at ss, functional hold met (+0.008 ns at ff);
  shift hold -0.156 ns at ss (31 endpoints), -0.171 ns at tt (51) and
  -0.145 ns at ff (68), from the input ports ``smp0_data[13]`` and
  ``smp1_valid`` into the sample framer.
* electrical: 1,108 pins over the 1 ns slew limit at ss, the worst 7.98 ns
  on ``u_dfe/g_tap[3].u_tap/u_tree_im/_1109_``, one ``xnor2_1`` that drives
  one load over 231 fF of wire; one SRAM output pin over its capacitance
  limit (``mem_in0`` ``dout1[11]``, 28.45 fF of 27.56); ``scan_clk`` with no
  port buffer.
* antenna: 7 nets. routing: 5 violations of the router's checker.

First ECO (``eco_p1``, commit ``67a41dd``)
------------------------------------------

The shift step timed the three corners in one session and read the
constraints before the parasitics. It saw -0.08 ns where sign-off reads
-0.17 ns: the port budgets count from the mean clock arrival, which the
constraints take (``at_mean_arrival``) from the timing as it stands when
they are read. The func step resized 71 cells for slew, added 98 hold
buffers, and routed 502 nets, from 6,119 to 6 violations in seven passes
(15 minutes at 8 threads). Its antenna check then found 77 nets, and
``repair_antennas -iterations 3`` stopped with GRT-0232 (congestion in the
incremental global route that a second iteration calls). No database was
written.

Second ECO (``eco_p2``, commit ``e09c144``)
-------------------------------------------

Changes: the shift step one corner to a session with the parasitics read
before the constraints, and again after them; one antenna iteration per
round, up to three rounds; a ``clkbuf_8`` at the ``scan_clk`` port.

* Shift step: ss saw -0.16 ns (38 endpoints, 38 buffers), tt -0.04 ns (18,
  19 buffers), ff -0.03 ns (52, 44 buffers); each ended at +0.05 ns or
  better in its own view.
* Func step: 147 slew and 2 capacitance violations (71 cells resized, no
  buffer), 37 hold endpoints (42 buffers), setup repair on 38 endpoints;
  57 cells added, 392 nets to route. Detailed route 6,054 to 7 violations;
  antenna rounds: 75 nets (590 diodes), 16 (170 diodes), 7, and 4 left,
  with 9 router violations. 40 minutes at 14 threads.

Full sign-off on it, run ``signoff_p_eco`` (``make signoff-run
FLOW_VARIANT=p_eco RECORD=--record``, in ``runs/signoff.csv``): 197 clock
nets are open. The routing check finds each in two pieces (for example
``clock_root_half_in``: ``clock_root_half_3_delay_0/A`` does not reach the
multiplexer's output), with 175 and 199 minimum-area violations on met3 and
met4 on the same nets; LVS reports the same 197 opens and 3 shorts; the
parasitics check fails on the 197 nets, and the timing that follows is
wrong (setup -0.38 ns at ss, functional hold misses, port skew 0.75 ns).
Every one of the 197 nets is a tree net on the double-width rule
(``clock_double``); an own parse of the SPEFs finds no net in two pieces in
the parasitics of the input layout (``signoff_p_par``) and the same 197 in
those of ``signoff_p_eco``. ``core_clk``, for one, carries in the ECO's
layout an antenna diode beside its load, on the load's side of the break.

A third run without antenna rounds (``eco_p0``, ``make eco
ECO_VARIANT=p_eco0 ECO_ANTENNA_ROUNDS=0``) settles where they break:
``scripts/spef_opens.py`` on the flow's extraction of its layout finds 213
nets open, all of them tree nets on the double-width rule and the 197 of
``signoff_p_eco`` among them, against none in variant ``p``. The ECO's
detailed route, not its antenna rounds, breaks them. The ECO's first pass
reworks much of the block (6,054 violations after it), so the route rips up
and redraws the tree's wires too, and leaves double-width nets in two
pieces without counting them as violations. The cause inside the router was
not found.

A fourth run (``eco_p3``) took the double-width rule off every net (415)
before the detailed route, which is what ``flow/eco.tcl`` now does. Its
route, from ``eco_p0``'s shift-step database, reached 0 violations, and its
antenna rounds found 66 and then 17 nets. It was stopped during the second
round's route by a memory watch that ends the trial when free memory falls
under 5 GB, beside the sign-off run ``signoff_p_route``. It wrote no
database, so whether the tree nets stay in one piece without the rule was
not checked. A fifth run (``eco_p4``), the same with one antenna round and
nothing else beside it, routed to 0 violations (2,563 after its first pass,
against 6,054 with the rule), found 66 antenna nets and 17 after its round,
and wrote its database. ``scripts/spef_opens.py`` on the flow's extraction
of it finds 34 tree nets in two pieces (213 with the rule on). Taking the
rule off reduces the breakage but does not cure it; the ECO stays out of
``make signoff``. It was not judged by sign-off.

A sixth run (``eco_p5``, flow of commit ``dc0ed72``) destroyed the wires of
the 415 tree nets on the double-width rule before the detailed route and kept
the rule, so that the router drew them again from their guides, as the
flow's own route does. It ran the func step alone from ``eco_p0``'s
shift-step database with the parasitics of ``signoff_p_par``, 7 threads, one
antenna round. Its route went from 4,763 violations after the first pass to
0; the antenna round found 67 nets and left 16. ``scripts/spef_opens.py`` on
the flow's extraction of its layout finds no net in pieces (``eco_p4``: 34,
``eco_p0``: 213).

The full sign-off run on it, ``signoff_p_eco5`` (``make signoff-run
FLOW_VARIANT=p_eco5``, -j 7, not recorded), read SIGNOFF FAIL with 24 checks
passing:

* slack: met in func and shift at ss, tt and ff (setup +0.024 ns at ss;
  hold +0.339, +0.124 and +0.065 ns in func and +0.202, +0.124 and +0.052 ns
  in shift at ss, tt and ff). The check failed only because its pending
  row had nothing left under it. The shift-mode hold misses of
  ``signoff_p_route`` (-0.171 ns) are repaired.
* drc: no violation by the kit's deck; it failed only on its pending row.
* clocks (16 of 16), crossings, gatesim (24 of 24), equiv, rtl, power
  (196.0 mW), IR (0.21%) pass.
* routing: 177 shorts, every one between the finish stage's metal fill and a
  rerouted net. The ECO started from the database with fill and routed
  across it.
* lvs: 4 shorts, through the same fill.
* antenna: 16 nets after the one round, among them ``mem_resp``'s address
  nets.
* electrical: 434 pins over the slew limit at ss (98 at tt, 44 at ff), the
  worst still the equalizer's tap 3 at 7.98 ns, and the SRAM output pin over
  its capacitance limit. The ECO's ``repair_design`` had found only 147 slew
  violations: it reads the routed wires without their extracted parasitics
  (EST-0027, wire load model). On variant p's placement estimate,
  ``repair_design`` also leaves 255 of 5,520 pins over the limit, among them
  that xnor2_1, which the global placer put 1.3 mm from its only load (an own
  session on ``4_cts.odb``, not a recorded run).

From these the ECO (commit ``2a219a7``) removes the metal fill before the
repair and draws it again after the route, puts a buf_8 beside the driver of
each net that the timing with the extracted parasitics still reads over a
slew or capacitance limit after ``repair_design`` (88 nets on ``signoff_p_par``
in an own session), and runs up to three antenna rounds.

``eco_p6``: the whole ECO of commit ``2a219a7`` (``make eco FLOW_VARIANT=p
ECO_VARIANT=p_eco6`` with the parasitics of ``signoff_p_par``). The three
shift steps ended normally. The func step put a buf_8 beside the drivers of
65 nets, added 284 cells, routed 830 nets again and reached 0 violations; the
first antenna round found 139 nets, and its detailed route stopped with
DRT-0352 (input route guides are congested). The repair's own incremental
global route had met the overflow that the ECO's global route allows, and
without ``-allow_congestion`` it marks the guides it writes as congested,
which the detailed router refuses. The ECO's antenna rounds now call
``repair_antennas -allow_congestion``. The run left no layout to judge.
