Grackle-IER integration notes
=============================

``grackle_ier`` is one flat hard block in sky130hd, 3,099.48 x 2,390.88 um,
with eight SRAM macros inside. It runs on one clock entry, ``clk_core`` at
75 MHz, and divides it by two and four on the block for ``clk_half`` and
``clk_qtr``. These notes are for the chip team that places it, powers it,
balances its clock against the neighbours and times it.

The views described here come from the routed layout of flow variant
``r_eco_eco_eco_eco``: variant ``r`` (RTL of ``762aed6``, flow of ``1d075d7``,
detailed route to 0 violations) after four rounds of the ECO stage on the
routed database, each on the parasitics extracted from the round before
(runs ``eco_r4``, ``eco_r6``, ``eco_r8`` and ``eco_r9``). The views were
written by ``make handoff`` (run ``handoff_r_eco4``) with the parasitics
of ``signoff_r_eco4_par`` (an extraction by the sign-off command of the same
database), and the recorded full sign-off run on that database is
``signoff_r_eco4_rec``. The block's own clock report still misses the
requirements' insertion delay at ss, skew within ``clk_core`` at ss by
0.009 ns, and the utilization target (see "Open items"). The views are
written again by ``make handoff`` from whatever layout the flow produced
last, so the figures below change with the next routed variant.

The RTL has changed since that layout (commits ``2772a6c``, ``0c97fa5``,
``d171965`` and ``2e69625``: burst map queueing and order, a queue of 36 map
entries a channel, burst windows, estimation blocks, the order of the
engine's and the designer's passes, the update skipped for a gap that ends
while its channel holds an earlier one, the update cycle count, the
overflow check, the equalizer's read-ahead, and the drop of a waiting map
entry 16 samples ahead of its start). The ports, their positions, the
clocks, the modes and the power grid are the same, but the figures in these
notes are of the previous layout until the layout of the present RTL,
variant ``w``, has been signed off and its views written. A MAC sees three
changes: the order rule for burst map entries, the drop of an overflowed
channel's waiting entries (both in interface, Burst map), and updates
skipped and counted in ``UPD_COUNT`` for long gaps that end while their
channel still holds an earlier gap end.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``, and runs the
view check at the end (``make check-views``, see "Timing views").

==========================================  =============================================================
file                                        use
==========================================  =============================================================
``grackle_ier.gds``                         layout with metal fill and the SRAMs' own GDS merged in, for the chip's stream-out, DRC and LVS
``grackle_ier.lef``                         abstract for chip floorplan, placement and routing
``grackle_ier_MODE_CORNER.lib``             timing view for each mode (``func``, ``shift``) at each corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``)
``grackle_ier.v``                           final netlist, for chip LVS, gate-level simulation and flat timing
``grackle_ier_CORNER.spef``                 extracted parasitics of the block at each corner, for flat chip timing with the netlist
``func.sdc``, ``shift.sdc``                 the block's own constraints of each mode; both read ``electrical.sdc``
``grackle_ier_crossings.rst``               crossing report of the final layout, every path class between the three clocks at ss and ff
``grackle_ier_clocks.rst``                  clock report of the final layout, insertion delay and skew of each domain at ss and ff
``check/``                                  result of the view check for each mode and corner
``logs/``                                   the sessions that wrote the views, with each clock's latency at that corner
==========================================  =============================================================

The block's SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which counts every port budget from the mean clock arrival at the block's
own registers. A chip that times the block flat needs that procedure, or the
budgets below with the insertion delays of the same corner added.

Clocks
------

``clk_core`` enters on met2 at the centre of the south edge (x = 1,549.97
um). A multiplexer selects ``clk_core`` or ``scan_clk`` (on ``scan_mode``)
and drives two delay buffers and then the root buffers, one for each top
branch of the tree. The two divider flip-flops hang on that multiplexer
ahead of the delay buffers, and each drives a multiplexer of its own
(divider or ``scan_clk``), whose output is the root of ``clk_half`` or
``clk_qtr``. The delay buffers in ``clk_core`` and ``clk_qtr`` bring the
three trees' mean insertion delays together at ss, since the divided
clocks start behind their divider. There is no other clock source, and no
functional clock is asynchronous to another.

The dividers count a two-bit phase on every ``clk_core`` edge and have no
functional reset. Both divided clocks rise on the ``clk_core`` edge that
samples ``div_sync`` high, so the chip's clock unit must drive ``div_sync``
high for exactly one ``clk_core`` cycle in four, ending on the edge on which
the chip's own ``clk_half`` and ``clk_qtr`` rise. After a chip reset the
first pulse loads the dividers and locks them. A pulse in the wrong cycle,
or a missing one, after lock sets the sticky ``div_error`` flag (STATUS bit
1, interrupt bit 6) and never moves an edge. Neighbours whose divided clocks
are aligned by the same pulse are therefore in phase with ours at the
divider outputs, and the insertion delays below tell the chip's tree how to
keep them in phase at the registers.

The divided clocks reach the registers through their divider, so their
arrival from the ``clk_core`` pin includes that source latency. It is given
here for each corner from the sessions that wrote the ``func`` views (early
and late, with the SDC's 5% derates; ``logs/func_CORNER.log``):

=========  ==============  ==============  ==============
clock      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========  ==============  ==============  ==============
clk_half   1.45 to 1.60    0.71 to 0.79    0.45 to 0.50
clk_qtr    1.31 to 1.45    0.64 to 0.70    0.40 to 0.45
=========  ==============  ==============  ==============

Source latency of the divided clocks from the ``clk_core`` pin to the divider's multiplexer output, in ns (rising edges).

Insertion delay
---------------

For the chip's clock balancing we give the mean arrival of each domain's
register clock pins, measured from the ``clk_core`` pin, so a divided
clock's figure includes its divider. The ss and ff figures are the clock
report's (``make clocks``, ``runs/reports/clocks_routed_r_eco4.rst``, run
``timing_r_eco4``) on the routed layout of variant ``r_eco_eco_eco_eco``
with the parasitics of ``signoff_r_eco4_par``. The clock report does not
run at tt. The tt row is the mean clock arrival that the sign-off library's
``mean_clock_arrival`` gives in the view session at tt
(``logs/func_tt_025C_1v80.log`` of ``handoff_r_eco4``). At ss and ff that
measure reads 4.278, 4.133 and 4.463 ns and 1.558, 1.439 and 1.552 ns,
0.02 to 0.07 ns below the clock report's means, so the tt row may be low
by a similar amount.

========  ======================  ============  ======================
domain    ss_100C_1v60            tt_025C_1v80  ff_n40C_1v95
========  ======================  ============  ======================
clk_core  4.346 (3.874 to 4.603)  2.358         1.580 (1.401 to 1.681)
clk_half  4.200 (3.970 to 4.464)  2.196         1.460 (1.364 to 1.557)
clk_qtr   4.530 (4.450 to 4.561)  2.365         1.573 (1.540 to 1.586)
========  ======================  ============  ======================

Mean insertion delay in ns, with the earliest and latest register in parentheses.

The requirement is 3.5 ns for ``clk_core`` and 4.0 ns for the divided
clocks at ss, which this layout misses. The chip's tree should be balanced
against these figures for planning, and against the report of the layout
that is taken to tape-out.

Skew at the crossing registers, from the same report, is at most 0.525 ns
at ss (``clk_core`` to ``clk_half``) and 0.255 ns at ff for every pair of
domains; within ``clk_core`` it is 0.609 ns at ss against 0.6 ns.

Resets
------

==============  ========  ===========================================================
pin             domain    effect when low alone
==============  ========  ===========================================================
``rst_core_n``  clk_core  framer, engine, overlap-add, estimator and designer reset
``rst_half_n``  clk_half  equalizer and register port reset; RW and W1C registers, PERF_SYMS
                          and PERF_SCYC to their defaults
``rst_qtr_n``   clk_qtr   map port and symbol port reset
==============  ========  ===========================================================

Each pin is synchronized by two flip-flops on its own clock, so a single
domain's reset asserts and releases synchronously. The three pins low
together form the chip reset, which clears every synchronizer
asynchronously. Each reset pin, and the three together for a chip reset,
must stay low for at least eight ``clk_core`` cycles. The order we expect
is:

1. Assert all three pins together, with ``clk_core`` running or not.
2. Start ``clk_core`` and the ``div_sync`` pulses, if they are not running.
3. Release the pins in any order. The core domain leaves reset two
   ``clk_core`` edges after ``rst_core_n`` rises. The first sample taken
   after a core reset is the one on the third ``clk_core`` edge after
   ``rst_core_n`` rises; it gets index 0. The divided domains stay in
   reset until the first ``div_sync`` pulse has locked the dividers, and then
   leave it two of their own edges after their pin rises.

After that each domain may be reset alone at any time, in traffic. Each side
of a crossing treats it as empty while the other side is in reset, and no
port accepts a transfer while the logic behind it is in reset. The reset
pins have no clock. The SDC bounds each to 5.0 ns from the pin to its
synchronizers, with clock latency ignored, and checks no hold on them; the
timing views leave them out of the comparison for that reason.

Ports
-----

Every output comes from a flip-flop, and every data input goes straight
into one. The budgets are the SDC's input and output delays, counted from the
mean clock arrival at the block's registers of the same domain, with a
minimum of 0 ns each way. The chip must meet them with its own launch and
capture registers balanced to the insertion delays above.

=====================================================  =====  ========  ==========  ===========
ports                                                  edge   clock     input (ns)  output (ns)
=====================================================  =====  ========  ==========  ===========
``smp0_*``, ``smp1_*``                                 north  clk_core  5.3
``pt_in``                                              west   clk_core  6.7
``pt_out``                                             east   clk_core              6.7
``div_sync``, ``scan_mode``, ``scan_en``, ``scan_in``  south  clk_core  6.7
``scan_out``                                           south  clk_core              6.7
``s_axi_*`` inputs                                     south  clk_half  12.0
``s_axi_*`` outputs, ``irq``                           south  clk_half              12.0
``map_valid``, ``map_data``, ``sym_ready``             south  clk_qtr   24.0
``map_ready``, ``sym_valid``, ``sym_data``             south  clk_qtr               24.0
=====================================================  =====  ========  ==========  ===========

The reset pins have no budget against a clock (see "Resets").

In shift mode every data input and output is timed on ``scan_clk`` with
16.0 ns each way.

Signal pins are on met2 on the north and south edges and on met3 on the
west and east edges, 0.68 um apart at the least. The positions below are the
spans of pin centres in the LEF abstract of variant ``n``; the pin script
has not changed since, and the LEF of variant ``p`` puts ``smp0_valid`` at
the same 1,517.77 um (the only pin compared), in um from the
die's lower left corner (x on the north and south edges, y on the west and
east edges).

========================================================  =====  =====  ==================
pins                                                      edge   layer  span (um)
========================================================  =====  =====  ==================
``smp0_valid``, ``smp0_data``                             north  met2   1,517.77-1,547.21
``smp1_valid``, ``smp1_data``                             north  met2   1,579.41-1,608.85
``pt_in[143:0]``, bit 0 highest                           west   met3   2,270.18-2,367.42
``pt_out[143:0]``, bit 0 highest                          east   met3   2,230.06-2,327.30
``s_axi_*``, ``irq``                                      south  met2   849.85-1,449.69
``scan_clk``, ``div_sync``, resets                        south  met2   1,543.53-1,547.21
``clk_core``                                              south  met2   1,549.97
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``     south  met2   1,551.81-1,567.45
``map_*``, ``sym_*``                                      south  met2   1,650.25-1,717.41
========================================================  =====  =====  ==================

Pass-through bus
----------------

The 144-bit payload bus from the packet engine to the QAM modulator crosses
the block from west to east through two ``clk_core`` register stages, so
``pt_out`` equals ``pt_in`` two ``clk_core`` cycles later. Neither stage has a
reset. Both stages stand in the pass-through channel in the top 150 um of
the core, 130 um either side of the centre line (16 rows of nine flops
each). The pins enter and leave on met3 inside that channel. The chip sees a
6.7 ns input budget at the west edge and a 6.7 ns output budget at the east
edge, both against the mean ``clk_core`` arrival, and a plain two-cycle
latency.

Power grid
----------

The block has met1 rails under every row, met4 straps of 1.6 um every
27.14 um, and met5 straps of 4 um at the chip's 180 um pitch. The met5
straps are the block's supply pins (``VDD`` centred at y = 190.88 um and
every 180 um above it, ``VSS`` at y = 100.88 um and every 180 um above it,
across the core from x = 10.12 to 3,089.36 um), together with shorter met5
pieces of the SRAM grid near the macros. The LEF abstract gives all of them
as the pins ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) on met5, and
obstructs met1 to met4 (with li1 and the wells) over the whole block; it
has no obstruction on met5. The block has no core ring of its
own. Each SRAM has its own met4 ring, which the met5 straps join. The chip's
met5 straps must therefore run at the same pitch and positions over the
block, and met5 between them holds the block's metal fill.

The sign-off run ``signoff_r_eco4_rec`` measured a static drop of 0.21%
(3.7 mV) against the 3% limit, with ideal supplies on every met5 pin shape.
The same run gave 196.5 mW at tt on the testbench's workload, 77.6 mW of it
in the SRAMs and 46.8 mW in the clock network.

The measurement fed every met5 strap along its whole length, so it leaves
out the drop along the straps. At the measured power, 109 mA share 13
straps a rail, 8.4 mA each, and a 22 ohm strap drops about 1.3% of 1.8 V
when fed from both ends of the block (I*R/8) and 5.1% when fed from one end
(I*R/2). The chip must feed every strap at both ends. The chip's own drop
up to the strap ends then keeps about 1.5% of the 3% (3% less 0.21% less
1.3%). The drop has not been measured with the chip's real feed points.

Scan
----

The block has full scan in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted by ``scan_clk`` at 25 MHz with ``scan_mode`` and
``scan_en`` high. In shift mode every clock multiplexer selects ``scan_clk``,
which enters at x = 1,544.45 um on the south edge, and the reset
synchronizers are held inactive. The final netlist of variant ``r_eco_eco_eco_eco`` has
12,877 scan flops in five chains of 1,610 and three of 1,609, which the scan
shift simulation (``make scan-shift``) traces and shifts a 1,650-bit pattern
through. Two ``dlxtn`` lockup latches join the trees where a chain passes
from one clock to another: chain 5 after flop 191 (``clk_core`` to
``clk_half``) and chain 7 after flop 1,389 (``clk_half`` to ``clk_qtr``).
The tester must keep the three reset pins high in shift mode. Capture and
test generation are outside the block's hand-off.

Timing views
------------

Each Liberty view is written by ``write_timing_model`` in an openroad
session of its own, for one mode at one corner, from the routed database
with the sign-off run's parasitics of that corner. With several corners in
one session a fast view takes the slow corner's clock-to-output delays, and
a chip timed with it would not see its own hold misses. Every view uses the SRAMs'
typical Liberty, the only one the kit gives, so every arc through an SRAM is
an estimate at ss and ff. What the views leave out:

* Derates and clock uncertainty, which ``write_timing_model`` drops. The
  chip applies its own.
* Input drivers. The views are written from the mode's SDC without the
  ``set_driving_cell`` of ``electrical.sdc``, because a timing model counts a
  port's driver into every arc of that port, the clock port's included.
* The minimum clock-to-output delay. Each output arc holds the latest
  arrival only, so a chip hold check on a block output uses it for the
  earliest as well.
* The reset pins, whose setup arcs come from the SDC's maximum delay and
  have no hold.

Liberty can relate a check or an arc only to a pin of the cell, so the
ports of ``clk_half`` and ``clk_qtr`` are related to ``clk_core``. Their arcs
count the whole clock path from the ``clk_core`` pin through the divider,
and they hold for the ``clk_core`` edge on which the divided clock rises.
The chip's constraints must add that phase, on the ``clk_core`` edges that
sample ``div_sync`` high:

* For an input of ``clk_half``: ``set_multicycle_path -setup -end 2`` and
  ``set_multicycle_path -hold -end 1`` to the block's pin.
* For an output of ``clk_half``: the same with ``-start`` from the block's
  pin.
* For ``clk_qtr`` ports: 4 and 3 cycles.

The ``clk_core`` pin of each ``func`` view carries the insertion delay from
the pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
are the earliest sink (the divider flip-flops at the root) and the latest
register, not the means above.

Output arcs are tables over the load on the pin. The block's own wire to
the pin is given as the pin's capacitance, and the chip's load is added to
it. The table puts the chip's load at the block's output driver, while the
chip sees it at the far end of the block's wire. On the pass-through outputs,
whose flops stand about 1.4 mm from the east edge, the view's arrival was up
to 0.065 ns earlier than the flat layout's at ss with a 20 fF load (0.049 ns
at tt, 0.038 ns at ff; run record ``runs/views.rst``). A chip path that starts at ``pt_out`` should keep
that much setup margin beyond what the view shows.

The view check (``make check-views``, ``scripts/check_views.tcl``) reads
each view back in OpenSTA as the only cell of a wrapper with the block's
ports, and times every port from an input delay of 0 ns and to an output
delay of 0 ns on its clock, with the multicycle paths above for the divided
clocks and the SDC's 20 fF on every output. A second session times the
routed block flat, from the database, the same corner's SPEF and the mode's
SDC without drivers, derates or uncertainty, with the same port delays
counted from the ``clk_core`` pin. For a rising and a falling port
separately, every setup and hold slack of the view must agree with the flat
one within 0.010 ns at inputs and 0.100 ns at outputs, the wider figure
because of the load placement above. A port that is timed on one side only,
a session that fails or a result that is missing fails the check. The reset
pins and the clock pins are not compared. ``make test-check-views`` shows
that the check refuses the ff view against the flat timing at ss and a copy
of the ss view with one setup arc moved by 0.1 ns.

Open items
----------

These are the open items of the block as ``signoff/pending`` and the README
list them for variant ``r_eco_eco_eco_eco`` (recorded run
``signoff_r_eco4_rec``, SIGNOFF PASS, and the own clock report of run
``timing_r_eco4``), and what they mean for the chip.

* Timing. Setup and hold are met in ``func`` and ``shift`` at ss, tt and ff
  on the extracted parasitics (setup +0.151 ns at ss, hold +0.073 ns in
  ``func`` and +0.063 ns in ``shift`` at ff). Every class of port path meets
  setup and hold at ss and ff (crossing report).
* Clock tree. Insertion delay at ss is 4.346, 4.200 and 4.530 ns (latest
  registers 4.603, 4.464 and 4.561 ns) against 3.5 and 4.0 ns, and skew
  within ``clk_core`` at ss is 0.609 ns against 0.6 ns; at ff every figure
  is met. Every port register is within 0.449 ns of its domain's mean
  arrival at ss. The chip's tree must be balanced to the insertion figures
  above, not to the requirement's.
* Utilization is 49.1% of the core against the 46% planned; the outline is
  as specified.
* Slew. No pin is over the 1 ns limit at any corner. Two ``pt_out`` ports
  read 0.99 ns at ss in an own session on the same extraction, so a chip
  load on them above the 20 fF of the SDC would take them over; the views'
  output tables carry the load dependence.
* Routing, DRC, LVS and antennas pass. Metal density was not checked. The
  LEF abstract carries no antenna figures on its pins, so the chip's own
  antenna check will not see nets into the block; the chip should give each
  block input an ``ANTENNAGATEAREA`` in its copy of the LEF until the block
  writes them.
* Size. The design has 118,770 cells against the requirements' estimate of
  42,000 (corrected plan about 120,000), and the outline of 7.41 mm2 is fixed
  from that.
* The ``shift`` views and the insertion figures at tt rest on the same
  layout, and the SRAM arcs at ss and ff on a typical view.
* The layout came from ECO rounds run at four commits; a clean rebuild with
  ``make signoff`` has not been run, and no release is declared.
