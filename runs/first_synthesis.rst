First synthesis and the size of the design
==========================================

The plan estimated about 42,000 standard cells (0.50 mm2), with the
feedforward tap count ``FF_TAPS`` (6 to 10) as the sizing parameter. The
first full synthesis used the flow's closing-note settings for speed
(``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, no adder map) and came to
258,097 cells and 1.41 mm2, with the first equalizer alone at 166,720. The
units' own counts (yosys ``synth`` and ``abc``, one unit at a time) pointed
the same way: the FFT pipeline's nine 17-bit multipliers and the
equalizer's per-tap multipliers cost far more than the plan's 700 cells
each.

Two changes followed.

* The equalizer was rebuilt around one Booth multiplier a tap and a
  shared feedback product unit (76,000 cells at 8 taps in the unit count,
  down to about 29,800).
* Synthesis now maps with ABC's speed script. Without ABC the netlist is
  2.5 times larger and 55% larger in area, while the RTL is already
  pipelined for its clocks.

Cells per unit, from ``scripts/unit_cells.py`` on the flow's hierarchical
report:

======================  =========  =========  =========  ===========
unit                    no ABC     ABC speed  ABC area   plan
======================  =========  =========  =========  ===========
equalizer (8 taps)      166,720    40,729     58,427     25,000
FFT engine              51,841     31,135     38,864     13,500
weighting, overlap-add  16,067     8,614      12,003     3,500
estimator, designer     10,128     7,954      9,783      4,500
framer                  5,629      4,301      5,181      1,500
register port           6,625      3,157      6,361      2,300
FIFOs, pass-through     1,087      830        1,146      500
total cells             258,097    96,720     131,765    51,000
cell area (mm2)         1.41       0.90       0.85       0.50
======================  =========  =========  =========  ===========

The no-ABC column is from the first equalizer (commit 873941d); the others
are from the rebuilt one (commit 6fdbe24).

Without the equalizer the design holds about 56,000 cells, more than the
42,000 target. No tap count can reach 42,000, so the tap count is set to
the bottom of the accepted range, 6, which comes nearest. The plan's size
is corrected to the measured figure; no function was removed to reach a
size.

The equalizer was then given back one complex multiplier (three Booth
real multipliers) a tap, because with one real multiplier a training
symbol held its channel for 12 clk_half cycles and the input buffers
overran in the ``short_gaps_powerup`` run. With ``FF_TAPS = 6`` the final
synthesis (commit cbb909f) has 128,568 cells and 1.12 mm2, of which the
equalizer is 72,131 cells and 0.58 mm2. The equalizer's own counts with
the flow's mapping are 68,157, 84,382 and 100,168 cells at 6, 8 and 10
taps.

What was not run: a flow synthesis at 8 and 10 taps of the final
equalizer.
