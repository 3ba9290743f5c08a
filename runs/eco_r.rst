ECO stage on variant r
======================

The ECO stage (``make eco``, ``flow/eco.tcl``) on the routed database of
variant ``r``, with the parasitics of the sign-off extraction
``signoff_r_par``. Its steps: hold repair in shift mode at ss, tt and ff,
one corner to a session; then in func the scan_clk port buffer where the
flow has none, ``repair_design``, a buf_8 beside the driver of each net
still over a slew or capacitance limit, setup and hold repair, the
detailed placement of new and resized cells, the detailed route of the
changed nets and of the double-width tree nets, up to three antenna
rounds, fill and the GDS.

``eco_r1`` (commit ``3b59261``, the whole ECO): the first shift step stopped
at ``check_placement``. The flow's routed database holds 13 ``conb_1`` tie
cells within their padding. The flow's detailed-route stage sets no
placement padding, and its antenna repair legalizes its diodes beside
them; sign-off's drc check found no npc.2 error from it. The ECO now
leaves tie cells free for its detailed placement (commit ``2645ea7``).

``eco_r2`` (``2645ea7``, the whole ECO): the shift steps ended normally
(36, 0 and 10 cells added at ss, tt and ff). The func step put a buf_8
beside the drivers of 69 nets, added 156 cells and routed 678 nets again,
and its detailed route stopped in pass 0 with DRT-1231: the pin RESET_B of
``u_reg_port/preamble[247]`` had no access point.

``eco_r3`` (``dba946e``, the func step alone from ``eco_r2``'s shift-step
database): the detailed route was called again in the same session after
destroying the wire of the failing pin's net. A second pin (RESET_B of
``u_reg_port/min_count[1]``) failed the same way, and after the second retry
the route ran its 20 passes and stayed at 2,486 violations from the second
pass on (1,653 shorts, 824 spacing, many with VDD and VSS). It was stopped
in its first antenna round. The ECO now lists such pins in
``eco_no_access.txt`` and stops, and make runs the step again in a new
session, up to four tries, with those pins' nets drawn again (commit
``36f3b07``).

``eco_r4`` (``36f3b07``, the func step alone from the same shift-step
database): the list held the two pins of ``eco_r2`` and ``eco_r3``, written
from their logs by the same pattern the ECO uses. The route went from 5,691
violations to 0 in five passes. The three antenna rounds found 21, 10 and 2
nets, and each of their routes reached 0; the router's check leaves 2
antenna nets. The stage wrote ``6_final.odb`` and the GDS of variant
``r_eco``. The crossing report on it with the flow's own extraction (not
sign-off's) passes: every class is timed and no slack is negative
(``runs/reports/crossings_routed_r_eco.rst``).

The sign-off run ``signoff_r_eco_part`` (``signoff run ... --only
parasitics,slack,electrical,antenna -D variant=r_eco``, two jobs, beside the
recorded run ``signoff_r_route``, 10 minutes, not recorded) judged part of
that layout with sign-off's own extraction:

* slack: setup -0.017 ns at ss at one endpoint,
  ``u_spectral_estimator/s3_square_a[0]`` to ``s4_data[25]`` (variant ``r``:
  -0.160 ns at 4); met at tt and ff. Hold met in func and shift at ss, tt
  and ff (shift at ff +0.051 ns; ``r``: -0.129 ns).
* electrical: 131 pins over the slew limit at ss, 20 at tt, 2 at ff (``r``:
  1,280, 116, 48). The worst, 3.36 ns at ss, is the chip select ``csb0`` of
  ``mem_in0``, driven by ``wire19129``, a buffer that the ECO's
  ``repair_design`` put on that net and that drives 135.9 fF of routed
  wire against its 81.5 fF limit at ss.
* antenna: 2 nets (``r``: 4), ``mem_resp``'s ``csb0`` on met3 and one
  twiddle data net on met2.

Routing, DRC, LVS, clocks, power and the logic checks were not run on this
variant, so it is not the judged layout; the README's figures stay those
of ``signoff_r_route``.

The full sign-off run ``signoff_r_eco`` (``make signoff-run
FLOW_VARIANT=r_eco SIGNOFF_OUT=build/signoff_r_eco SIGNOFF_JOBS=9``, 27
minutes, not recorded) then judged the whole of that layout: SIGNOFF OPEN,
26 checks pass, routing, drc, lvs, rtl, equiv, structure and gatesim among
them. Open: setup -0.017 ns at ss at one endpoint, the 131 slew pins above,
2 antenna nets, and port skew at ss: 0.548 ns, now from
``u_sample_framer/smp_data_q[21]``, 3.904 ns against the mean 4.452 ns.

Second round: eco_r5 and eco_r6
-------------------------------

Two causes were read from ``signoff_r_eco``:

* The slew misses that the first round left are long wires, not weak
  drivers. 59 of them are output ports of the pass-through bus: each output
  buffer stands near the second register stage in the middle of the die,
  and drives 1.3 to 1.9 mm of wire to its port on the east edge, partly on
  met1 (``pt_out[72]``: 1,720 um on met1, 2.08 ns at ss). 36 are the enable
  and test-enable pins of clock-gate copies spread over 1 mm on one net
  (1.42 ns). A buf_8 beside the driver, which the first round put on each
  such net, leaves the wire as it is. The func step now sizes up drivers
  below size 4 and, for a net whose loads lie away from the driver, puts a
  buf_4 at each group of loads (300 um squares) and buf_8 repeaters every
  600 um on the way (commit ``7f58db3``). On the extraction of
  ``r_eco`` it mended 68 nets with 147 buffers in a trial session.
* The clock trees' top branches are out of balance on extracted
  parasitics. The flow balances them at the tree on placement parasitics;
  at ss on ``r_eco`` the branch of ``clock_root_core`` (1,033 registers)
  arrived at 5.12 ns against 4.55 to 4.71 ns for the other large branches,
  and that branch holds ``u_core_sync.stage2`` and ``div_sync_q``, which the
  own skew report and sign-off's port skew named. A new first step of the
  ECO, ``balance``, measures each branch's mean arrival at its registers at
  ss and takes delay stages off the chains in front of the late root
  buffers (commit ``131c0d7``).

``eco_r5`` (``7f58db3``, the ECO on ``r_eco`` with the parasitics of
``signoff_r_eco_part``): the shift steps added nothing; the func step mended
64 nets (2 drivers sized up, 125 buffers) and added 166 cells. It was
stopped by hand in its first detailed-route pass, to run the balance step
ahead of it.

``eco_r6`` (``131c0d7``, the same input and parasitics): the balance step
took 6 stages off (2 in front of ``clock_root_core``, 0.27 ns each, one each
in front of ``clock_root_core_1`` and ``_7`` and of ``clock_root_half_1``
and ``_4``); the shift steps then added 0, 12 and 13 hold buffers at ss, tt
and ff; the func step mended 64 nets (2 drivers sized up, 125 buffers),
resized 10 cells for setup, added 54 hold buffers, 182 cells in all, and
routed 375 nets and the 410 tree nets again: 3,687 violations to 0 in five
passes, antenna rounds of 31, 4 and 0 nets (83 and 20 diodes), each routed
to 0, and the router's antenna check found 0 nets. The step wrote its
database and constraints, and then stopped on an error in the script's
last lines: the script had been edited (three comment lines) while the
run read it, and openroad reads a script as it goes, so the last lines
were read twice, shifted. The results had been written before the error;
the copy of the constraints, the report and the GDS, which make runs after
the steps, were run by hand (``make do-6_report do-gds`` of the flow for
variant ``r_eco_eco``). A script is no longer edited while a run uses it.

Third round: eco_r8
-------------------

The sign-off run of ``r_eco_eco`` (``signoff_r_eco_eco``, full, not
recorded, 27 minutes at ``-j 9``) passed slack, clocks and antenna: setup
+0.151 ns at ss, hold +0.074 ns in func and +0.037 ns in shift at ff, port
skew 0.451 ns at ss and 0 antenna nets. It left 30 slew pins at ss, none at
tt and ff. 18 of them are the test-enable pins (SCE) of the copies of one
clock gate, ``g_gate[1]`` of the FFT pipeline, on one net behind
``wire17220`` and ``load_slew17223`` (1.32 ns), and 4 are ``pt_out`` ports.
That net had been changed in the func step by ``repair_design``, on its own
estimate, before the mending of slow nets read it; so the mending now runs
before ``repair_design`` (commit ``d35ddc2``).

``eco_r8`` (``d35ddc2``, the ECO on ``r_eco_eco`` with the parasitics of
``signoff_r_eco_eco_par``) gave ``r_eco_eco_eco``. The balance step took one
stage off, ``clock_root_half_1_delay_3`` (0.259 ns); the shift steps added
0, 0 and 16 hold buffers at ss, tt and ff; the func step mended 5 nets with
16 buffers (the test-enable net in 4 groups with 8 buffers, and
``pt_out[115]``, ``[61]``, ``[20]`` and ``[5]`` with two repeaters each),
resized 18 cells for setup and added 1 hold buffer, and routed 71 nets and
the 409 tree nets again: 2,536 violations after the first pass, 168 after
the second, then 0, with antenna rounds of 2, 1 and 0 nets.

The recorded run of ``r_eco_eco`` (``signoff_r_eco_eco_rec``, ``make
signoff-run FLOW_VARIANT=r_eco_eco RECORD=--record``, pending list of
``f10250a``) read SIGNOFF OPEN: 28 checks pass, and only electrical is
open, under its row (the 30 slew pins).

The recorded run of ``r_eco_eco_eco`` (``signoff_r_eco3_rec``, ``make
signoff-run FLOW_VARIANT=r_eco_eco_eco RECORD=--record
SIGNOFF_OUT=build/signoff_r_eco3_rec``, pending list of ``5e58afc``, 36
minutes at ``-j 10``) read **SIGNOFF FAIL**: 28 checks pass, among them
slack, clocks, antenna (0 nets), routing, drc and lvs. Electrical fails on
one pin, the port ``pt_out[116]`` at 1.033 ns at ss in func and shift,
which had no pending row, since the row had been taken out in the
expectation that the third round cleared the last slew pins.

``pt_out[116]`` was not one of the nets the third round mended: on the
extraction of ``r_eco_eco`` it read 0.997 ns at ss, just under the limit.
Its wire was drawn again in the third round's route, beside the repeaters
of ``pt_out[115]``, and read 1.033 ns on the extraction of
``r_eco_eco_eco``. Of the other 154 pins over 0.9 ns on both extractions,
none moved by more than 0.01 ns (a scratch session of OpenROAD on both
databases with their extractions at ss, limit set to 0.9 ns). The mending
now also takes nets within 5% of the limit (0.95 ns; commit ``fce400f``),
and ``make signoff`` runs a fourth round.

Fourth round: eco_r9
--------------------

``eco_r9`` (``fce400f``, the ECO on ``r_eco_eco_eco`` with the parasitics
of ``signoff_r_eco3_rec``, 8 threads, 38 minutes) gave
``r_eco_eco_eco_eco``. The balance step took one stage off,
``clock_root_half_3_delay_1`` (0.230 ns; its branch arrived 0.205 ns after
the earliest large ``clk_half`` branch). The shift steps found no hold
violation at ss, tt or ff. The func step mended 12 nets within 5% of the
slew limit: ``pt_out[116]``, ``[106]``, ``[22]``, ``[114]`` and ``[121]``
and ``scan_out[6]`` and ``[4]`` with repeaters (two each, three on
``scan_out[4]``, whose wire runs 2.4 mm), two wires in the framer and the
first butterfly with one and two buffers, one buf_8 beside an equalizer
driver, and two ``xnor2_1`` of the equalizer's adder trees sized up to
``xnor2_2``; 19 buffers in all. ``repair_design`` then found 8 slew
violations on its own estimate, setup needed no repair, and 3 hold buffers
were added; 22 cells in all. The detailed route of 42 nets and the 408
tree nets went from 2,562 violations to 0 in six passes, and the antenna
rounds found 4 nets and then 0.

On the extraction of ``r_eco_eco_eco_eco`` (``signoff_r_eco4_par``, ``signoff
run --only parasitics``) an OpenROAD session at ss with the flow's
constraints found no pin over the 1 ns limit and two over 0.95 ns:
``pt_out[105]`` and ``pt_out[110]`` at 0.99 ns. ``pt_out[105]`` had read
0.91 ns on the extraction before; its wire runs beside ``pt_out[106]``,
whose repeaters this round added, so the route of a neighbour moved it by
0.08 ns, more than the 5% margin that the mending keeps. The pass-through
wires run side by side for 1.3 to 1.7 mm from the register stage to the
east edge, and each mended one changes its neighbours' coupling.

The recorded run of ``r_eco_eco_eco_eco`` (``signoff_r_eco4_rec``, pending
list of ``7afbb42``, without the electrical row) read **SIGNOFF PASS**, 29
checks passing (``runs/signoff_r_eco4_rec.rst``).
