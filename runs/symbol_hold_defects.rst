Map entries under a held symbol port, crowded updates and the fetch overflow check
==================================================================================

Three defects were mended after the RTL of ``0c97fa5``: map entries taken in
time were dropped as late while ``sym_ready`` was held, three long gaps of one
channel within one update overflowed its input buffer at the full rate, and
the overflow flag rose after a filter block's last read without an
overwrite. The RTL of ``d171965`` holds all three, and variant ``v`` lays it
out from synthesis with the flow of ``ab02a8e``.

Causes and mends
----------------

* A channel's window queue kept each entry until its interval had left the
  equalizer input FIFO, and it had 16 places. While ``sym_ready`` is low no
  interval leaves the FIFO, but samples keep arriving, so the queue filled
  long before any buffer overflowed; an entry then waited in the port and
  was judged late when it finally entered its queue. We measured how far the
  FIFO output trails the input before the first overflow: 1,045 samples at
  most (window coordinates) over about 1,000 holds of seven traffic
  patterns, against 1,056 derived from the buffers (512 in the input
  buffer, a waiting spectrum and an I block of 192 each, 128 FIFO words,
  the group delay of 32). The queue now has 36 places. The oldest of 36
  intervals of at least 32 samples ends 1,120 samples before a waiting
  entry starts, so a waiting entry always has its place before its first
  sample arrives.
* A channel's updates ran one after another, and its first filter block
  after a gap waited for every earlier gap's update. In ``gaps_crowded``,
  gap 2 ended while gap 1's update ran and gap 3 while gap 2's ran; the
  block at index 1,094 was released at cycle 12,185 and its first sample
  was overwritten at 13,002, 3,754 cycles after its gap end with 576
  samples unread. A gap end that comes while its channel holds an earlier
  one now has its update skipped and counted, and the skip resolves after
  the earlier update's last response word, so blocks stay in gap order and
  a channel has at most one update waiting for the engine. The block
  release counts in the framer are 3 bits wide, since one update can have
  three skips behind it.
* After the engine has read a filter block's last sample, ``fetch_addr``
  rests one past the block until ``fblk_done``, and a write there counted
  as an overwrite. The check now counts a write at ``fetch_addr`` only while
  the block has unread samples. The estimation block's check was read and
  needs no change, because ``eblk_done`` comes on the edge that moves the
  address past the block.

Testbench
---------

Every case below fails on the RTL of ``fa69467`` (``0c97fa5``) and passes on
``d171965``. The bench was built by Verilator as the sign-off command builds
it.

=========================  =================================================  ===========================
case                       checks                                             RTL of ``0c97fa5``
=========================  =================================================  ===========================
``map_symbol_hold``        channel 0 at 10.24 Msps with 32-sample bursts      fail, MAP_LATE 2, entry 40
                           back to back, channel 1 at 2.56 Msps, entries in   taken at cycle 12,072 (due
                           arrival order, ``sym_ready`` low 1,781 cycles      by 12,069), STATUS 0x01
``map_symbol_hold_long``   the same traffic, ``sym_ready`` low 4,000 cycles   fail, MAP_LATE 12, symbols
                           (the old RTL overflows from 4,150)                 missing on both channels
``fetch_pause``            idle input at 10.24 Msps, a pause of 120 to 330    fail at P = 195, STATUS
                           cycles after each filter block's last sample       0x11 and ``irq``
``gaps_crowded``           three one-block gaps of channel 0 while channel    fail, STATUS 0x1d, 576 of
                           1 updates                                          512 samples unread
``map_queue_full``         both channels at 10.24 Msps, a long gap then       fail, 33 entries taken at
                           32-sample bursts back to back, every entry         cycle 3,000; map entry 34
                           offered at once: channel 0's 37th entry waits in   taken at 6,984 (due by 6,857)
                           the port 5,760 cycles and is taken 5,368 cycles
                           before its first sample
``map_hold_bursts``        18 burst entries of channel 0 while it is idle,    fail, channel 1 entry taken
                           then a channel 1 entry that arrives first          at 7,836 (due by 2,299)
=========================  =================================================  ===========================

On the old RTL ``map_queue_full`` fails with ``sym_ready`` always high: the
first window of each channel is a long gap, which leaves only after its
update, so 16 places did not cover even a port that keeps pace. At cycle
3,000 the bench reads 73 entries taken and the next one held off with
``map_ready`` low (33 taken on the old RTL).

The framer's unit bench has two new phases, a pause of 180 to 211 cycles
after each block (``overflow 01`` on the old RTL) and 64 back-to-back
32-sample bursts whose windows stay 1,056 samples behind the input
(``map_late 32`` on the old RTL). The notch unit bench has a gap end during
the channel's own update, and the model a test of the held gap's skip.

Which gap ends are skipped depends on the engine's load, which the model
does not simulate. The model takes the skipped gaps and the lost estimation
blocks as inputs, and the update cases read ``UPD_COUNT``, ``EST_STATUS`` and
the averages as a choice over every skip allowed within 4,300 cycles of an
earlier gap end of the channel. Every allowed choice notches the same bins,
so symbols are still compared exactly.

Results
-------

=====================================  ==============  ==============
measure                                ``0c97fa5``     ``d171965``
=====================================  ==============  ==============
bench runs                             12 of 12        14 of 14
``gaps_crowded`` samples unread        576             378
390 random full-rate layouts           1 overflow      0 overflows
worst samples unread in those          576             449
``frame_channel`` cells (one channel)  2,358           3,812
``notch_designer`` cells               3,511           3,267
=====================================  ==============  ==============

The cell counts come from Yosys with ABC mapped to the typical sky130hd
library, each module alone, not from the flow.

Not checked
-----------

* The bound of about 3,400 cycles from a gap end to the release of its
  channel's first filter block is a count of passes. A second accepted
  update of the other channel, or its E and F passes after the release,
  have not been ruled out from adding more than the 350 cycles of margin.
* An F pass that starts right behind a stalled I pass could read up to
  about 30 words and lengthen the 1,056 samples; no run showed it, and the
  queue depth leaves 64 samples.
* The close-block credit counts down to -2, so three skips behind one
  update would exceed it. That needs four gap ends within one update,
  which the input rate does not allow.
* Of the 390 random layouts, 179 were run with their earlier scripts, which
  expect every update done; they fail only on register reads, and only
  ``UPD_COUNT`` was inspected (done plus skipped equals the model's total).
