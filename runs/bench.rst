Top-level testbench
===================

The testbench was written from the specification and checks every soft
symbol against the model's vectors. Its first run against the complete RTL
passed 3 of 12 runs; the record of what it found:

* The notch guard was missing from the RTL (9 runs). Added; the guard
  itself came from the model, which had shown that a tone centred on a bin
  marked one bin and was attenuated by 1 dB.
* ``r4_gaps``: with both channels' gaps ending together, channel 1's
  update ended 3,845 cycles after the gap end and its 512-sample buffer
  overflowed. The NF pass had waited a whole extra pass behind its NI pass,
  and the second channel's floor passes waited for the first update. With
  the NF feed reading taps as they are written, floor pass 1 folded into
  the estimator and the second floor pass running during the first update,
  channel 1 resolves 2,556 cycles after the gap end and peaks at 349
  samples.
* ``reset_half``: the overflow flag rose for samples the engine had
  already read. The framer now judges overflow against the engine's read
  address.
* ``short_gaps_powerup``: a rebuilt equalizer that needed 12 cycles after
  each training symbol let the input buffers overrun. The equalizer now
  takes every symbol, training included, in three clk_half cycles.
* The workload read the PERF counters in the middle of a pass (517.7
  cycles a block); read after the engine drains it is 512.

On commit FIGCOMMIT all 12 runs pass (about 35 s together):

=====================  =======
figure                 value
=====================  =======
fft_block_cycles       512
eq_symbol_cycles       3.02
notch_update_cycles    2,240
=====================  =======

What the runs do not check is listed in the bench's own comments: symbols
cut by a reset in mid-traffic are not compared, and a W1C meeting an event
in the same cycle cannot be forced from the ports.

Mutants
-------

``signoff run --only mutants`` first caught 24 of 30 mutants over all
modules (the bar is 26). Two survivors showed weak checks: a PERF counter
that did not count, and a PERF clear decoded on every register write. The
workload now requires 512 engine cycles for every filter block, clears the
counters before its traffic and writes another global register after it;
``r3_tail`` offers its map entries far ahead so that the map queues fill.
With that, 26 of 30 are caught over all modules and the control-logic set
passes; the check passes and joins CI. ``axi_meet`` then also sent six map
entries after their start and checks that MAP_LATE counts them, which
caught the late-count mutant (27 of 30).

Survivors that still want a better test: the feedback product's level
decode for one magnitude (``dfe_level_product``), the map FIFO's read
enable stuck at 1 (the queues never hold off long enough), the lock
synchronizer's second stage without reset, the AXI write-data handshake, the
designer's ``since_gap`` reset, the equalizer's channel record on accept,
and the AXI read-done flag.
