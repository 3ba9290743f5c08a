Design review
=============

The plan was reviewed twice by reading, against the requirements, before
the RTL was written. Each row gives the failing case that was shown, its
severity, what the design does about it, and the testbench run or flow
step that covers it. Runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Both channels at 5.12 Msym/s. Overlap-add emits 192 samples at one a
       cycle while the equalizer takes one every three, so the next inverse
       output overwrites samples, or the chain falls to 17 Msps.
     - Equalizer input FIFO in the upper 128 words of ``mem_tail``.
       Overlap-add pauses when it is full, and the engine stalls before an
       inverse output word would overwrite an unread time-half word.
     - ``workload``, with assertions that the FIFO never overflows and no
       time-half word is overwritten unread; ``stall``
   * - R2
     - serious
     - AXI read with ``s_axi_rready`` held high. A ready registered at the
       pin arrives an edge late, so RVALID repeats or drops a response. The
       same holds for BVALID and ``sym_valid``.
     - Outputs come from flip-flops, and a sending channel's ready drives
       only the load enable of a two-entry output stage.
     - ``r2_ports``
   * - R3
     - serious
     - A 384-sample burst followed by a gap. The last 32 filtered samples
       stay in the tail and are lost, and the next burst gets the old
       burst's ringing.
     - The stream closes at a long gap with a close block whose output
       includes the tail, which is then cleared.
     - ``r3_tail``
   * - R4
     - serious
     - Both channels' gaps end in the same cycle with bursts after them;
       the second update ends near cycle 3,800 while 519 to 710 samples
       arrive for a 512-sample buffer.
     - Updates start at the gap end, the second channel's floor pass runs
       during the first update's transforms, and the first filter block
       after a gap waits for its update. The second NI pass goes between
       the first NI and NF passes, and the second update ends about 2,070
       cycles after the gap end.
     - ``r4_gaps``
   * - R5
     - serious
     - A common reset releases all domains while the divider load window is
       one or two core edges, so most power-ups leave the divided clocks in
       the wrong phase. A missing pulse is never flagged.
     - The dividers have no functional reset and load their phase from the
       first ``div_sync`` after a chip reset; the divided domains stay in
       reset until then. A missing or misplaced pulse sets a sticky error.
     - ``r5_divsync``
   * - R6
     - serious
     - A 200-sample gap holds no estimation block, yet an update on empty
       averages replaces the notches with an all-pass response. Unbounded
       sums wrap after 16 blocks of a full-scale tone.
     - Blocks are counted, sums saturate, an update needs a programmed
       minimum count, averages restart only after use, and a skipped update
       is counted.
     - ``r6_estimation``
   * - R7
     - serious
     - The drawn bands are too low for 416.5 um macros with channels, and a
       40 um channel under soft blockage leaves no room for read capture
       flops.
     - Sizes derived from the LEF, with 60 um channels on read-data
       edges. The rows were later replaced by two columns of macros along
       the core's sides, because routes crossed the rows (run ``grt_e``);
       every read edge still faces a 60 um channel.
     - Placement of the column floorplan (run ``place_i``): the floorplan
       check in CI passes, with every read edge 60 um from its neighbour
   * - R8
     - minor
     - At about 2,800 cells a tap the design is near 45,000 cells even at
       six taps.
     - Estimate from multiplier counts; the tap count is set from the first
       synthesis, and a size that the range cannot reach is recorded.
     - Cell count per unit at the first synthesis
   * - R9
     - minor
     - A clock path to a north corner is about 3.2 mm, which leaves 0.3 ns
       of the 3.5 ns insertion target.
     - No clock sink more than 2.5 mm from the clock entry; north corners
       empty.
     - Floorplan check: no register beyond 2.5 mm on the frozen layout
       (runs ``place_c`` and ``place_i``). The clock report on the built
       tree shows the insertion target missed for another cause, the depth
       of the gated branches (runs ``cts_c`` and ``cts_i``); on the routed
       layout with extracted parasitics it is 5.0 ns at ss and 1.85 ns at
       ff (run ``signoff_full_i``, clock report)
   * - R10
     - minor
     - The one-cycle decision feedback conflicts with the rule that every
       multiplier output is registered.
     - Named exception, built as a selection among precomputed multiples of
       ``b[0]``.
     - Assertion in the equalizer on the one-cycle loop; timing
   * - R11
     - minor
     - One scaling schedule cannot serve both the filter round trip and the
       notch passes.
     - A schedule for each kind of pass and saturating outputs.
     - ``r6_estimation`` (full-scale tone), ``workload``
   * - R12
     - minor
     - Divider flops clocked ahead of the core multiplexer have no clock in
       shift.
     - The dividers hang on the root after the multiplexer and are scanned.
     - The divider flops are clocked from the core multiplexer's output
       after the tree (runs ``cts_c`` and ``cts_i``); the scan shift simulation passes
       through them on the final netlist of run ``route_i3``, and the full
       sign-off run ``signoff_full_i`` times shift mode at ss, tt and ff
       (its misses are the equalizer's setup and the clock ports' arrival
       spread, as in functional mode)
   * - R13
     - minor
     - An AXI read of a ``mem_avg`` word meets the estimator's write of it.
     - The read waits one cycle and returns the new value.
     - ``axi_meet``
   * - R14
     - minor
     - A response that changes less than 32 samples before a burst mixes
       old and new taps over its preamble.
     - A response changes only where the stream restarts after a long gap.
     - ``r4_gaps``
   * - R15
     - minor
     - Some read-port address pins lie on the bottom edge, and the 256-word
       macro has ``clk0`` on the bottom edge.
     - Pin edges are taken from the LEF.
     - First floorplan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The FIFO holds 128 words but a block delivers 192, so an inverse
       pass that waits for room never starts, and one that counts on
       draining loses samples when the MAC holds ``sym_ready`` low.
     - Overlap-add pauses on a full FIFO and the block stays in the time
       half; the engine stalls rather than overwrite it.
     - ``stall``
   * - S2
     - serious
     - Gaps of 400 samples at full rate hold an estimation block but leave
       no time for an update before the gap end, so persistent ingress is
       never notched.
     - No update margin. An update starts at the gap end and may run past
       it while the channel's first filter block waits.
     - ``workload``, ``r4_gaps``
   * - S3
     - serious
     - A single domain's reset asserted asynchronously clears registers that
       other domains read without synchronizers, at any time.
     - A single-domain reset asserts synchronously on its own clock; only
       the chip reset asserts asynchronously. Each side of a crossing treats
       it as empty while the other side is in reset.
     - ``reset_core``, ``reset_half``, ``reset_qtr``
   * - S4
     - serious
     - Repeated 193-sample traffic with 32-sample marked gaps makes each
       channel need two filter blocks per period and overloads the engine.
     - Only gaps of 256 samples or more close the stream; shorter gaps are
       filtered as idle time.
     - ``short_gaps_powerup``
   * - S5
     - serious
     - ``mem_resp`` holds random data after power-up, and a core reset in
       the middle of an update leaves a response that is half old, half new.
     - A response-valid flag per channel, cleared by a core reset and set
       when an update completes; while clear, weighting uses the
       32-sample-delay response.
     - ``short_gaps_powerup``, ``reset_core``

Review of the floorplan and clock distribution
----------------------------------------------

After the first full pass, the floorplan and clocking sections of the
specification were rewritten for the clock distribution and the macro
edges, and reviewed by reading against the requirements only. The
reviewer recomputed each budget from the library tables. Runs are flow
runs (``runs/runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The root buffer drives 0.9 pF into eight top branches: 1.18 ns and a
       1.33 ns slew at ss, above the 1.0 ns limit on every net. The level
       table adds to 4.4 to 4.6 ns for clk_core against 3.5 ns.
     - The table now gives the built tree's measured figures. A trunk to
       the centre of the logic with no clock net above 0.3 pF is estimated
       at 3.05 ns, but two extra top levels tried that way measured 0.65 ns
       worse (cts_jk5). Insertion stays open.
     - ``cts_k``, clock report of the sign-off run
   * - C2
     - serious
     - The divider stage takes 1.13 ns at ss (clock to output 0.77 ns and
       the multiplexer 0.36 ns), not 0.75 ns. Divided insertion comes to
       about 5.5 ns against 4.0 ns, and the crossing registers see up to
       1.5 ns of skew against 0.6 ns. Core-to-divided paths miss hold by
       about 0.8 ns at ss before repair.
     - Not fixed. Dividing by clock gates with a common root path (an RTL
       change) would remove the difference; it was not done. Hold is
       repaired by delay cells. Table corrected.
     - ``cts_k``, crossing report
   * - C3
     - moderate
     - A gate copy with 12 pins and 42 fF of wire reaches 194 ps of slew
       at tt, over the 150 ps bar.
     - No change. With placement parasitics the worst gated clock pin is at
       125 ps at tt and 14 ungated pins (SRAM clock pins) exceed 150 ps,
       because the copies' clusters average under five pins within 60 um.
     - ``cts_k`` at tt; clocks check of the sign-off run
   * - C4
     - serious
     - The divider flops sit on the root, so their clocks lead their scan
       neighbours on the core tree by about 4 ns at ss. Shift from a
       divider flop into the next chain element misses hold by about 3.3 ns
       at ss and 1.4 ns at ff before repair.
     - Hold repair sees these paths with the scan enable free, and pads
       them with delay cells.
     - hold after ``grt_k``; slack check of the sign-off run
   * - C5
     - moderate
     - Register to east pin of the pass-through: 6.23 ns must hold the
       insertion, clock to output and 1.4 mm of wire, which leaves +0.04 to
       -0.44 ns at 4.4 to 4.9 ns of insertion.
     - No change. The second stage stands 130 um east of the centre line;
       the sign-off slack check judges the path.
     - slack check of the sign-off run
   * - C6
     - moderate
     - Six macros carry their read pins on the bottom edge, which lies 2.70
       or 4.36 um inside a gcell, so the same loss of capacity may appear
       there.
     - No change: with the top edges on the grid and the bottom edges so,
       global routing left no overflow.
     - ``grtx`` (0.0 um), ``grt_k``
   * - C7
     - moderate
     - ``mem_in0``'s ``clk0`` pin lands 2,640 um from the clock entry, over
       the 2.5 mm reach, and some of its address pins face the blocked
       corner.
     - No change. The reach rule is a planning guide for the tree; the
       macro's clock arrival is judged by the clocks check.
     - clocks check of the sign-off run
   * - C8
     - minor
     - A stage row of nine flops 130 um off the centre line reaches 174 um
       from it, which the reach rule allows only below 2,326 um.
     - No change; the payload registers are judged by the clocks check.
     - clocks check of the sign-off run
   * - C9
     - moderate
     - A 4 um met5 strap over the whole die is 22 ohm; fed from one edge it
       drops 2.6% of the supply, not 0.7%.
     - The power grid paragraph states the drop as the sign-off IR check
       measures it, from the straps' ends.
     - ir check of the sign-off run
   * - C10
     - minor
     - The lock description loads ``ph = 3`` at the edge where ``ph``
       should become 0, which would make every later pulse an error.
     - Text corrected: ``div_sync`` is registered first, and the registered
       pulse loads ``ph = 1``, one edge after the edge at which ``ph`` became 0.
       The bench run ``r5_divsync`` passes with the RTL.
     - ``r5_divsync``
   * - C11
     - minor
     - Half-to-quarter crossings are 26.67 ns paths, not single clk_core
       cycle paths.
     - Text corrected.
     - crossing report
   * - C12
     - minor
     - The pin edges carry 72 (2 KB) or 74 (1 KB) pins on the south edge and
       35 or 34 on the north, not 73 and 33 or 34.
     - Text corrected.
     - ``grt_k``

Review of the revised clock tree
--------------------------------

The clock tree section was rewritten for variant ``n`` (nodes at their
clock pins, a root buffer for each top branch, delay buffers after the
early trees' multiplexers, the level budget from ``cts_n``) and reviewed
again by reading against the requirements only. Each case was computed
from the ss and tt library tables, without a flow or timing run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - moderate
     - The budget gives the built tree's loads, which are light (a leaf of 5
       to 11 pins). Levels filled to their limits cost up to 0.4 ns more on
       the latest path, and a full gate copy arrives 0.19 ns after a full
       leaf buffer at ss.
     - Not changed. The table is labelled as the built tree's. Limits by
       load rather than count are left for the next tree.
     - ``cts_n``
   * - D2
     - minor
     - The clk_core root buffer takes the 0.67 ns slew of the second delay
       buffer, so its row is about 0.1 ns low.
     - Not changed; the routed figures of the clock report replace the
       estimate.
     - clock report of the sign-off run
   * - D3
     - serious
     - A gate copy of 12 pins within 60 um carries 63 fF at the section's
       0.7 fF per um and gives 195 ps at tt, over the 150 ps bar; a
       ``sdlclkp_4`` reaches 150 ps at 47 fF.
     - Not changed. The routed layouts measured the clock-pin slew at tt
       below 150 ps (129 ps in ``signoff_k_route``, and the item passes in
       ``signoff_m_clocks``), so the wire figure is pessimistic for leaf
       nets. Gate copies bounded by load are left for the next tree.
     - clocks check of the sign-off run
   * - D4
     - serious
     - Near and far top branches differ by up to 1 ns, so nothing brings
       skew within clk_core to the planned 0.4 ns.
     - Delay buffers in front of the early root buffers were tried: the top
       branches then spread over 0.16 ns and clk_core over 0.98 ns (1.61
       without), at 0.41 ns more mean insertion. Not in the routed variant.
     - ``cts_o``
   * - D5
     - serious
     - Balancing the trees' means bounds crossing skew only by the sum of
       both trees' spreads: 0.7 to 0.9 ns with a 1 ns spread in clk_core.
       OCV on about 4 ns of unshared clock path adds about 0.4 ns at ss.
     - Not fixed. Alignment at the crossing registers (which the crossing
       report lists) is the proposed next step. Hold at the crossings is
       repaired by delay cells.
     - crossing report of the sign-off run
   * - D6
     - serious
     - The budget plans to miss 3.5 ns and 4.0 ns. Without the 0.84 ns of
       clk_core delay buffers clk_core would come to 3.3 to 3.9 ns, if the
       divided trees were made shallower to match.
     - Not fixed. The delay buffers keep the crossings balanced, which the
       hold repair needs (``grt_ma1``: 7,290 unmended hold endpoints with
       0.88 ns between clk_core and clk_half). Insertion stays open.
     - ``cts_n``, clock report of the sign-off run
   * - D7
     - serious
     - In shift mode each divided multiplexer takes ``scan_clk`` directly,
       so the divided trees run about 1.0 ns ahead of clk_core at ss. A
       chain step from a divided domain into clk_core without a lockup
       latch has about -0.1 ns of hold slack before OCV.
     - The chains have a lockup latch at every change of clock, clocked by
       the launching domain (``flow/scan_chains.tcl``). Shift-mode hold is
       judged by the slack check in shift mode.
     - slack check (shift) of the sign-off run, scan shift simulation
   * - D8
     - serious
     - The divider flops are clk_core registers clocked about 4 ns ahead of
       the rest. A scan step out of one into the next clk_core cell has
       -2.8 to -3.4 ns of hold slack at ss.
     - The hold repair before global routing runs with scan_en free and
       pads such steps; the sign-off slack check judges them in shift mode.
       The half divider flop, a port register (``div_sync``), is listed
       under ``[[timing.offset]]`` with its reason.
     - slack check (shift) of the sign-off run
   * - D9
     - minor
     - At 5 fF the larger divider flop is slower (0.73 against 0.69 ns at
       ss); the budget's 1.40 ns contradicts the reason given for it.
     - Text corrected. The divider output drives 21 to 26 fF (six loads),
       where ``sdfxtp_4`` took 0.75 ns for ``sdfxtp_1``'s 0.80 ns, and its
       0.14 ns slew against 0.32 ns sped up the multiplexer.
     - ``cts_n``, ``signoff_m_route``
   * - D10
     - minor
     - The section says that no level is a repeater and that each
       multiplexer has one root buffer, then one root buffer for each top
       branch.
     - Text corrected.
     - none
   * - D11
     - note
     - The SRAM clock pins' capacitance, the ff corner and routed
       parasitics were not examined.
     - Left to the clock report of the routed layout.
     - clock report of the sign-off run
