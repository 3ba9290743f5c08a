Trial floorplan and global placement
====================================

The floorplan script places the eight macros in three rows from the data
flow, blocks the north corners and the pass-through channel, and puts the
pins on the plan's edges (``images/placed_small.png``). Run ``gp_final``
(commit cbb909f, 6 taps) reached global placement in the plan's outline;
the floorplan check on it reported::

    PASS utilization 59.3% (cells 1222314 um2, macros 1994830 um2; planned 46%, at most 62%)
    NOTE not judged before legalization: every register within 2500 um of the clock entry (416 beyond)
    NOTE not judged before legalization: no cell in a hard keep-out (181 found)
    NOTE not judged before legalization: pass-through channel holds only the 288 payload registers (765 others)
    PASS scan flops: 12108 of 12108 registers
    0 failure(s)

Every macro, channel, pin side and layer, supply and strap item passed.
``check-flow`` found no unconstrained endpoint and no constraint that
matches nothing in either mode, and ``signoff --early`` passed on the
placed database.

Most of what the NOTE lines count are FFT delay-line registers pushed
north out of the crowded engine row into the blocked corners and the
pass-through channel (``images/density_small.png``,
``images/congestion_small.png``): at 59% the engine band is short of
room. At the earlier netlist of 96,700 cells (53.8%) the same counts were
94, 47 and 98. The cure is the outline that RTL freeze will set from the
measured area, with the engine band widened, or a smaller design.

The first trial (commit 6fdbe24, ``-noabc`` mapping, 257,000 cells) placed
at 64.6%. Its slack before buffering was -70 ns in clk_core, dominated by
nets of up to 1,414 loads; no slack after global placement is quoted here
for the same reason. ``repair_design`` on the 96,700-cell netlist slowed to
a stop after 68,000 of 96,000 nets (``logic_sta.rst``), so detailed
placement was not reached.

Not run: detailed placement, timing repair, the clock tree and anything
after it.
