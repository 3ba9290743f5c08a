Defects at the ports, the RTL clock model and the SRAM pin slew
===============================================================

Eight defects were mended in one change and laid out again as variant
``s`` (RTL of ``2772a6c``). Each has a top-level testbench case that fails
on the RTL of ``62bc6bb`` and passes now, except the clock model, which has
a unit test (see below). The bench figures come from sign-off runs with
``--only design,bench,coverage,mutants`` on each RTL.

Causes and mends
----------------

* Burst map entries were judged late when they reached the framer, not at
  their handshake, and an entry that found its channel's four windows full
  waited in the map FIFO that both channels share. The map port now keeps
  one input register and flips a toggle at each handshake; the core moves
  the entry into its channel's queue in the next cycle and judges lateness
  there, against the samples taken up to the handshake. Each channel holds
  16 entries of bursts and long gaps, since a window leaves only when its
  burst has passed the equalizer input FIFO, up to about 400 samples after
  it ends, and back-to-back 32-sample bursts need about 14 in flight.
* The drain compared window starts with the head index as signed 16-bit
  differences, so windows of 32,768 samples or more and windows more than
  32,767 samples ahead of the trailing head index were misread. Windows are
  now entered at the sample whose index equals their start and left at
  their last sample. Long-gap entries stand among the windows in map order,
  so that after a close block the drain drops every entry up to the gap's
  own and continues at the gap end; a window whose start fell in a block
  dropped on an overflow is then entered late or dropped once it has ended.
* An estimation block whose pass had started was not guarded against
  overwrites. The framer now flags a write at the next unread word from the
  block's take to its last read: the overflow flag is set, the block is
  counted as skipped, and the estimator drops it whole.
* The estimator dropped each word that arrived during its channel's update
  but counted the block at its last word. The choice is now made for the
  whole block at its first word.
* When both gaps ended together, the second NI pass waited for the first
  NF pass, because the floor reads and the NI feed shared port 1 of
  ``mem_avg``. The floor reads now use port 0 in cycles without an
  estimator write, and the designer requests the pass after a running NI
  pass early, so the order is NI0, NI1, NF0, NF1.
* ``clock_reset`` made the divider outputs with nonblocking assignments, so
  in simulation every clk_core to divided-clock crossing took the value
  launched at the same edge, one cycle earlier than the balanced trees
  do. The flops that drive the clock multiplexers now copy the phase by
  blocking assignment. Synthesis merges each copy with its phase flop
  (``half_q$_SDFF_PP0_`` and ``qtr_q$_SDFFE_PP1N_`` are the only divider
  flops in ``1_2_yosys.v`` of variant ``s``).
* The SRAM address and mask pins were judged against the design's 1.0 ns
  slew limit, because the flow's Liberty copy dropped the kit's 0.04 ns
  limit and OpenSTA applies a library's default limit only to outputs. The
  copies now carry 0.5 ns on those pins, and sign-off reads them.
* With the clock model mended, the port figure ``eq_symbol_cycles`` read 4,
  and a measurement in a backlog made by construction (run ``eq_backlog``)
  read 8: overlap-add's tail reads held port 1 of ``mem_tail`` for up to
  64 cycles, and the FIFO's two-sample output stage ran dry with the FIFO
  full. The output stage now reads 16 samples ahead.

Testbench
---------

=====================  =====================================================  ======================
case                   checks                                                 previous RTL
=====================  =====================================================  ======================
``map_ahead``          five channel 0 entries ahead, then a channel 1 entry   fail, MAP_LATE 2
``map_train``          20 bursts of 32 samples, entries 3,000 cycles ahead    fail, symbol errors
``map_lead``           handshake one clk_core cycle before the first sample   fail, MAP_LATE 4 for 2
                       is in time; on the same edge it is late
``long_windows``       a 32,770-sample burst and an entry 32,747 samples      fail, 16,384 of 16,485
                       ahead, at 10.24 Msps                                   symbols
``estimation_meets``   an estimation block meets its channel's NF pass        fail, word 0 a tap
``estimation_stall``   a held output catches an estimation pass half read     fail, averages wrong
``gaps_together``      second update 2,420 +- 256 cycles after the gap end    fail, 2,913
``gaps_overflow``      full rate, both gaps ending four samples apart         fail, overflow1
``eq_backlog``         equalizer pace in a backlog made by construction       reads 8 (figure)
=====================  =====================================================  ======================

Sign-off allows 12 bench runs, so cases are chained (``+test=a,b``), each
after a chip reset. The clock model has no port-level case: the documents
fix no port latency across these crossings, and sign-off's gate-level
simulation updates the divider flops in the same region as every other
flop, so it keeps the earlier timing. Its unit test
(``tests/unit/clocks/tb_crossings.sv``) fails on the previous RTL with 80
errors in Icarus and Verilator and passes now.

===============================  ===============  =========
figure                           previous RTL     now
===============================  ===============  =========
``eq_symbol_cycles``             3 (port guess)   3
``eq_symbol_cycles_busy_mean``   3.020            3.016
``notch_update_cycles``          2,244            2,214
lines / branches covered         99.37 / 98.87%   99.48 / 99.01%
mutants (all / control)          29/30, 18/20     29/30, 18/20
===============================  ===============  =========

The figures of the present RTL come from the CI rehearsal on ``9192e68``
(``signoff run --only lock,design,bench,coverage,mutants``). Before the
test that catches a pair of reset pins read as a chip reset (survivor 23)
was added, the mutants read 28 of 30. Two survivors
are equivalent at the ports, by reasoning that no tool has proved. The
lock synchronizer's second stage without reset (26) clears one core edge
later, while every port is still held in reset. ``since_gap`` without
reset (97) is read only when an update ends, and every gap end loads it
before an update can start. The third (99) changes only the order between
the channels when both have a symbol waiting, which the interface leaves
free; logs of every transfer in ``workload`` and ``stall,eq_backlog`` were
identical with and without it.

Weaknesses left
---------------

* An illegal burst entry that starts inside a long gap is never entered and
  holds its channel's windows until the next long gap's close.
* The queue of 16 entries covers minimum bursts with the filter latency; a
  long ``sym_ready`` stall that stops just short of an overflow lengthens
  the time a window is held, and entries offered then wait for
  ``map_ready``.
* ``hit_fetch`` can set the overflow flag without an overwrite when no
  sample arrives during a whole filter-block fetch and the next one lands
  in the two cycles around ``fblk_done`` (very low or paused input). This
  was found by reading the RTL; it was neither reproduced nor mended.
* The read-back floor pass (``FLOOR_MEAN``) is reached only when a gap's
  last estimation block is lost to an overwrite.
