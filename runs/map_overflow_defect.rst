A waiting map entry of an overflowed channel held off the other channel
=======================================================================

The map port has one input register for both channels. An entry whose own
channel has no free place waits there with ``map_ready`` low until the oldest
interval of its channel has left the equalizer input FIFO. While the
channel's input buffer has not overflowed, that happens at least 64 samples
before the entry's start (interface, Burst map). While ``sym_ready`` is held,
though, no interval leaves the FIFO, and once the channel's buffer has
overflowed the bound is gone: the entry stayed in the port until the hold
ended, past its own first sample and past the first samples of the other
channel's entries that the order rule put behind it. The other channel then
lost a burst although its own buffer never overflowed.

Mend
----

An entry without a place now waits only until its channel's input comes
within 16 samples of its start (``frame_channel`` gives ``map_near`` from the
lead that the lateness check already computes). It is then dropped and
counted in ``MAP_LATE``, and ``map_ready`` rises at the next clk_qtr edge.
The next handshake comes at most eight ``clk_core`` edges later, still ahead
of the dropped entry's start even at one sample per cycle, so the entries
behind it, whose first samples come later, are taken in time. Since a channel that has not
overflowed gives its waiting entry a place 64 samples ahead, only entries of
an overflowed channel are dropped by this rule. The rule is in the RTL of
``2e69625`` and in the interface's Burst map paragraph.

Testbench
---------

``map_overflow_other``: channel 0 with 90 bursts of 32 samples back to back at
10.24 Msps, a long gap of 300 samples at index 3,180 and 40 more bursts;
channel 1 with ten 64-sample bursts at 2.56 Msps; no preambles; every entry
offered from the start in the order of first samples; ``sym_ready`` low for
8,976 cycles from channel 0's index 1,222. Every channel 1 symbol is compared
with the model, channel 0's bursts between the hold and its gap are left
unchecked (its output is undefined there), and STATUS, ``MAP_LATE`` and the
interrupt flags are read. The bench reads ``MAP_LATE`` as the late entries
plus those dropped in the port.

On the RTL of ``525872d`` the case fails::

    ERROR in map_overflow_other at traffic cycle 19176: map entry 64 taken at 19176, not before 17316
    channel 1 symbols missing: at 288 of 320
    read of 0x024 gave 0000000d, expected 0000000c

On ``2e69625`` it passes with ``MAP_LATE`` 12: channel 0 overflows at cycle
14,794, its entries from 2,092 to 2,444 are dropped at their starts less 16
(cycles 16,405 to 18,983), channel 1's entry at 550 enters its queue at
cycle 17,116, 200 cycles before its first sample, and overflow1 is never set.

A sweep of 16 hold lengths on the same traffic (scratch vectors, not in the
bench; ``MAP_LATE`` and the interrupt reads left out, since 12 is the figure
of the 8,976-cycle hold only):

=========  ======================  ==================  ======================
hold       ``525872d`` MAP_LATE    channel 1 burst     ``2e69625`` MAP_LATE
=========  ======================  ==================  ======================
5,000      0                       kept                0
6,333      0                       kept                1
6,600      2                       kept                2
7,133      5                       lost (16 late)      4
8,200      10                      lost (1,084 late)   9
9,000      13                      lost (1,884 late)   12
=========  ======================  ==================  ======================

The old RTL lost channel 1's burst at 550 in 8 of 16 holds (7,133 to 9,000
cycles) and missed channel 0 handshakes from 6,600; the mended RTL passed at
every hold and lost no channel 1 symbol. At 6,333 cycles it drops one entry
of channel 0 that the old RTL still placed just in time, because the drop
comes 16 samples ahead of the start.

Not checked: the 16-sample drop point against the 64-sample bound has no
proof beyond the interface's derivation, and no random sweep of both
channels' rates was run.
