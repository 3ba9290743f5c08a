Grackle-IER specification
=========================

Grackle-IER removes narrowband ingress from two upstream SC-QAM channels
before their bursts are equalized. Each channel's spectrum is measured in
quiet gaps, bins that stand above the channel's noise floor are notched,
and the notch mask is turned into a windowed linear-phase FIR response of
65 taps by frequency sampling (GNSS SDR explained, part 2, section
"Narrowband interference", subsection "Digital filters approach"). Bursts
are filtered by overlap-add in the frequency domain and then equalized by
a decision-feedback equalizer trained on each preamble. The block also
carries the node's 144-bit downstream payload bus from its west edge to
its east edge through two registers.

The design is one flat level, ``grackle_ier``, in sky130hd, clocked at
75 MHz. What is seen at the ports and registers is given in the interface
specification. This document fixes the arithmetic, the block schedule and
the rules that the RTL, the reference model and the testbench share.

Conventions
-----------

* A sample or spectrum word is 32 bits, I (real) in bits 15:0 and Q
  (imaginary) in bits 31:16, both two's complement.
* ``sat16(v)`` clamps ``v`` to -32768 .. 32767.
* ``rsh(v, s)`` is ``v`` for ``s = 0`` and ``floor((v + 2**(s-1)) / 2**s)``
  otherwise, computed exactly on the full-width value.
* ``rshe(v, s)`` is ``v`` shifted right by ``s`` and rounded to nearest,
  with ties to the even result. The butterflies use it, because the
  ties of ``rsh`` add half an LSB to every bin of a forward pass, which
  the inverse pass turns into a spike of about 128 LSB at block offset 32.
* ``bitrev8(p)`` reverses the 8 bits of ``p``.
* Complex products are exact before any shift. A complex product
  ``a * b`` has real part ``ar*br - ai*bi`` and imaginary part
  ``ar*bi + ai*br``. The RTL may use the three-multiplier form, which
  gives the same exact integers.
* Sample indices are 16-bit counts per channel that wrap. Comparisons of
  indices use the 16-bit difference as a signed number.
* An interval of the burst map may be up to 65,535 samples long (65,534
  for a burst). Positions inside it count from its start and are not
  compared as indices.

Data flow
---------

1. The sample framer registers each channel's samples at the pins, gives
   each one the next index of its channel and writes it into the channel's
   input buffer (``mem_in0``, ``mem_in1``) at address ``index mod 512``.
   It classifies every sample from the burst map as stream or gap.
2. A marked gap of 256 samples or more is a *long gap*. Every other
   sample, including bursts, idle time and short gaps, belongs to the
   channel's *stream*. The stream is cut into filter blocks of 192 new
   samples, which the engine pads with 64 zeros at the end.
3. At the start of a long gap the stream closes with a *close block* that
   holds the ``m`` samples not yet in a block (``0 <= m <= 191``). Its
   output includes the remaining tail, and the tail is then cleared, so
   the stream restarts empty at the gap end.
4. Inside a long gap, every whole group of 256 gap samples, counted from
   the gap start, is an estimation block.
5. The FFT engine runs passes of 256 samples through one radix-2²
   single-path delay-feedback pipeline. The filter forward pass (F) reads
   a filter block from the input buffer, its spectrum is weighted by the
   channel's response ``H[k]`` and written into ``mem_reorder``, and the
   filter inverse pass (I) reads it back in natural order. Overlap-add
   adds the previous block's tail and writes the filtered samples into the
   equalizer input FIFO in the upper 128 words of ``mem_tail``.
6. An estimation pass (E) reads an estimation block, and the spectral
   estimator accumulates ``|X[k]|**2`` into ``mem_avg`` and counts the
   blocks.
7. At the end of a long gap, once no estimation block of the channel waits
   or runs, the notch designer checks the block count. If
   it reaches the programmed minimum, the designer computes the noise
   floor, builds the mask, runs the notch inverse pass (NI), windows the
   65 taps, runs the notch forward pass (NF) and writes ``H[k]`` into
   ``mem_resp``. The channel's first filter block after the gap waits
   until the response is written. Otherwise the update is skipped and
   counted, and the averages carry on into the next long gap. So is the
   update of a gap that ends while the channel still holds an earlier gap
   end.
8. The equalizer on clk_half takes the burst samples of both channels,
   two per symbol, and sends one soft symbol per symbol through a
   four-entry FIFO to the clk_qtr symbol port.

The filter has a group delay of 32 samples. A burst that occupies input
indices ``s .. s+L-1`` occupies filtered indices ``s+32 .. s+L+31``.

Sizes and rates
---------------

At 5.12 Msym/s a channel delivers 10.24 Msps, one sample every 7.32
clk_core cycles, and both channels together 20.48 Msps. A filter block
takes 512 engine cycles for 192 samples, so the engine alone sustains
28.1 Msps and is 73% busy at full input rate. The equalizer takes a
symbol every three clk_half cycles, 12.5 Msym/s against the 10.24 Msym/s
needed. Non-burst samples are dropped at the FIFO output at one per
cycle, so they cost the equalizer nothing.

The design synthesizes to 125,733 cells (1.25 mm2 without the macros) at
``FF_TAPS`` = 6, the smallest tap count in the accepted range of 6 to 10
(run synth_v). The size is therefore about 126,000 cells, not the
requirements' estimate of 42,000. The equalizer alone is about 54,000 cells, because it
keeps three multipliers a tap busy so that it takes a symbol every three
clk_half cycles during training, where the first estimate assumed about
2,800 cells a tap. No function was added for size. The sign-off size check
allows 126,000 synthesized cells.

FFT engine
----------

Pipeline
~~~~~~~~

The pipeline computes a 256-point decimation-in-frequency radix-2² FFT in
four radix-2² stages ``m = 0..3`` of size ``L = 256 / 4**m``. Each has a
BF2I butterfly (stage ``2m``, span ``L/2``) and a BF2II butterfly (stage
``2m+1``, span ``L/4``), followed for ``m = 0, 1, 2`` by a twiddle
multiplier. Feedback delays of 128 and 64 words are in ``mem_dly0`` and
``mem_dly1``; the delays of 32, 16, 8, 4, 2 and 1 words (2,016
flip-flops) are registers.

The array form below is exact, and the pipeline must give the same
integers. ``x`` holds the 256 words of a pass in input order.

* BF2I, for each sub-block of ``L`` words and ``i < L/2``::

      a = x[i]; b = x[i + L/2]
      x[i]       = sat16(rshe(a + b, s[2m]))
      x[i + L/2] = sat16(rshe(a - b, s[2m]))

* BF2II, for each half of ``L/2`` words of a sub-block (``h = 0`` for the
  first half, ``h = 1`` for the second) and ``i < L/4``. In the second half
  ``b`` is first multiplied by ``-j``, that is ``(bi, -br)``::

      a = x[i]; b = x[i + L/4]
      x[i]       = sat16(rshe(a + b, s[2m+1]))
      x[i + L/4] = sat16(rshe(a - b, s[2m+1]))

* Twiddle, for ``m < 3`` and position ``q`` of a sub-block,
  ``k1 = q div (L/2)``, ``k2 = (q div (L/4)) mod 2``, ``n3 = q mod (L/4)``,
  ``e = n3 * (k1 + 2*k2) * 4**m``. For ``e = 0`` the word passes
  unchanged. Otherwise it becomes
  ``(sat16(rsh(Re(x*W), 15)), sat16(rsh(Im(x*W), 15)))`` with
  ``W = (floor(32767*cos(2*pi*e/256) + 0.5), floor(-32767*sin(2*pi*e/256) + 0.5))``.

Output position ``p`` (0..255, in emission order) holds bin
``bitrev8(p)``. An inverse pass swaps I and Q of every input word and
of every output word, which gives the unscaled inverse transform.

Scaling
~~~~~~~

Each kind of pass has its own shifts ``s[0..7]``.

===========  ===================  ==============  =========================
pass         shifts s[0..7]       gain            reason
===========  ===================  ==============  =========================
F and E      1 1 1 1 1 1 1 1      1/256           a full-scale tone fits
I            0 0 0 0 0 0 0 0      1               unity round trip
NI           1 1 1 1 1 1 1 1      1/256           taps in Q1.15
NF           0 0 0 0 0 0 0 0      1               ``H[k]`` of full range
===========  ===================  ==============  =========================

With a sample of magnitude at most 32767, no butterfly of an F or E pass
can exceed 32767 in magnitude, because each stage at most doubles the
magnitude and halves it again. A full-scale tone in a filter block gives
``|X| <= 24575`` at its bin, which the I pass returns without growth. The
notch passes keep ``H[k]`` at full scale: an all-pass mask gives a centre
tap of 32765 and ``|H[k]|`` of about 32766. Saturation catches the rare
inputs that break these bounds.

Timing
~~~~~~

The pipeline moves only on cycles where ``advance`` is high. The output
word of input position ``p`` leaves ``FFT_LATENCY`` advancing cycles
after that word entered, so a pass's output follows its input with no
gap. Once a pass has started, the engine runs passes back to back while
any pass output is still inside. When no real pass is ready, flush passes
of zeros (Z) push the last output out; with a latency above 256 that
takes two of them. A real pass waits for a flush pass that has already
begun. The next pass is chosen as soon as the last word of the current
one has been fetched.

``advance`` is low in exactly the cycles where an output word of an I
pass would overwrite a word of the reorder time half that overlap-add has
not read yet, or where an input word cannot be supplied. A stall delays
every pass in the pipeline alike.

Block schedule
~~~~~~~~~~~~~~

The scheduler chooses the next pass at each pass boundary, in this order:

1. the I pass that a lockstep rule below has committed;
2. an NI or NF pass of an update in progress;
3. the waiting estimation block (E);
4. the oldest ready filter block (F);
5. the I pass of the waiting spectrum, when allowed;
6. a flush pass (Z), if any output is still inside.

Estimation blocks go ahead of filter blocks, because a channel's first
filter block after a long gap waits for the gap's update, and the update
waits for the gap's last estimation block.

Its rules:

* ``mem_reorder`` holds one spectrum. The F pass of block B writes it; an
  I pass of B may not follow F(B) directly, since bins arrive in
  bit-reversed order. If another F pass starts while B's spectrum waits,
  I(B) must follow that F pass directly. Its output then writes each word
  just after I(B) has read it.
* ``mem_reorder`` words 0 to 255 hold the spectrum and 256 to 511 the
  time samples. Spectrum words are written at address ``p`` and read at
  address ``bitrev8(k)`` in one block, and written at ``bitrev8(p)`` and
  read at ``k`` in the next, alternating. The time half alternates the same way
  between I output and overlap-add, which keeps its read and write orders
  in step.
* No F pass of channel ``c`` starts while channel ``c`` has an update
  requested or running, up to the start of its NF pass.
* An NF pass of channel ``c`` starts only after every filter block of
  ``c`` from before the update request has finished its F pass output.
* The pass just before an NI or NF pass is never an E pass, because both
  would read ``mem_avg`` through port 1 in the same cycles.
* Each channel has one waiting estimation block. A newer one replaces it,
  and the older is counted as skipped; so is a waiting block whose first
  sample is about to be overwritten. A block whose pass has started and
  whose unread samples are overwritten sets the channel's overflow flag,
  is not accumulated and is counted as skipped.
* A channel holds a gap end from the end of the gap until the gap's
  update is skipped or counted. A gap end that comes while the channel
  holds one is not held itself, and its update is skipped (Notch
  designer). When both channels have an E block, or
  both a ready filter block, the channel holding the older gap end goes
  first; when neither holds one, the channels take turns. While an NI or
  NF pass waits and the last pass was E, no further E pass is chosen.
* No E pass of a channel is chosen from its NI pass until the pass after
  its NF pass.

Weighting and overlap-add
-------------------------

The word at F output position ``p`` of channel ``c`` is bin
``k = bitrev8(p)``. It is multiplied by ``H = mem_resp[c][p]`` when the
channel's response-valid flag is set, and otherwise by the 32-sample
delay ``R8[k mod 8]``:

====  ====================  ====  ====================
j     R8[j]                 j     R8[j]
====  ====================  ====  ====================
0     (32767, 0)            4     (-32767, 0)
1     (23170, -23170)       5     (-23170, 23170)
2     (0, -32767)           6     (0, 32767)
3     (-23170, -23170)      7     (23170, 23170)
====  ====================  ====  ====================

``Y = (sat16(rsh(Re(X*H), 15)), sat16(rsh(Im(X*H), 15)))``. The
response-valid flag is cleared by a core reset and set when the first
``H`` word of an update is written. An F pass that follows the NF pass
reads each ``H`` word after it has been written. ``STATUS`` shows the flag
from the cycle in which the update is counted.

The I pass gives ``y[n]`` at position ``p``, ``n = bitrev8(p)``. For a
block of ``m`` new samples (``m = 192`` for an ordinary block), the
emitted samples are ``o[n] = sat16(y[n] + t[n])`` componentwise, where
``t[n]`` is the channel's tail for ``n < 64`` while its tail is valid, and
0 otherwise. An ordinary block emits ``n = 0..191`` and stores
``y[192..255]`` as the new tail. A close block emits ``n = 0..m+63`` and
clears the tail. Emitted sample ``n`` has filtered index
``first + n``, where ``first`` is the index of the block's first input
sample.

The equalizer input FIFO holds 128 words. Overlap-add pauses when it is
full, and the block stays in the reorder time half meanwhile. At the FIFO
output each sample is compared with the channel's burst windows, shifted
by 32. A window is entered at the sample whose index is its start and
left at its last sample, so it may lie any distance ahead of the FIFO
output and be up to 65,534 samples long. Each long gap's entry stands
among the windows in map order and is never entered. At the channel's
first sample after the gap's close block, every entry up to and including
the gap's own is removed and the channel continues at the gap end, so a
window whose start fell in a block dropped on an overflow is entered at
the next sample that arrives, or removed once it has ended. Samples outside every burst are
dropped; burst samples go to
clk_half through a four-entry register FIFO with their channel and the
first and last flags of their burst.

Spectral estimator
------------------

For E output word ``X`` at position ``p`` of channel ``c``, with
``k = bitrev8(p)`` and ``P = (Xr*Xr + Xi*Xi) >> 4``::

    A[c][k] = P                               when the count is 0
    A[c][k] = min(A[c][k] + P, 2**32 - 1)     otherwise

After the block the count rises by one, saturating at 255. ``A`` is
stored at ``mem_avg`` word ``256*c + k``. A served update, a core reset
and nothing else set the count to 0, so the next block overwrites.

Notch designer
--------------

An update of channel ``c`` runs:

1. ``mu = (sum of A) >> 8``. The estimator forms this sum while it writes
   the channel's last block, and the designer reads the 256 averages
   again only when that block was not written whole.
2. Floor pass: ``F = (sum of min(A[k], 2*mu)) >> 8``, a winsorized mean
   that keeps strong ingress out of the floor.
3. NI pass. Bin ``k`` stands out when ``16 * A[k] > F * T``, where ``T`` is
   the channel's threshold. Bin ``k`` is notched when any bin within the
   guard ``g`` of it stands out, counting around the band (bin 255 lies
   next to bin 0). The input word is 0 for a notched bin and
   ``R8[k mod 8]`` otherwise. The guard is needed because the 65-tap
   window smears the mask over about 8 bins each side: a tone centred on
   a bin marks a single bin, which alone gives about 1 dB of attenuation,
   while the default guard of 6 gives over 40 dB.
4. The NI output at position ``p`` is ``h[n]``, ``n = bitrev8(p)``. For
   ``n <= 64`` the tap ``t[n] = (sat16(rsh(hr*w[n], 15)), sat16(rsh(hi*w[n], 15)))``
   is written to ``mem_avg`` word ``256*c + n``, where
   ``w[n] = floor(32767*(0.54 - 0.46*cos(2*pi*n/64)) + 0.5)`` is a Hamming
   window with ``w[32] = 32767``.
5. NF pass. The input word is ``t[n]`` for ``n <= 64`` and 0 otherwise. Its
   output at position ``p`` is written to ``mem_resp`` word ``256*c + p``.
6. The count is set to 0, the response-valid flag is set and the update is
   counted.

An update is decided at the gap end, once no estimation block of ``c``
waits or runs. If the count is below the minimum then, the update is
skipped and counted. The floor passes use no engine time. The NF feed reads tap ``n`` as soon
as NI output position ``bitrev8(n)`` has been written, so the NF pass
follows the NI pass after one pass. Without contention an update takes
about 256 + 530 + 530 cycles, 1,549 in the workload run, and its last response
word is written about 2,100 cycles after the gap end at most (the last
estimation pass takes about 530 of them). The requirement allows 2,500.

An estimation block of a channel whose first word leaves the engine while
its own update runs is dropped whole and not counted, because words 0 to 64
hold taps then. A skip resolves at once. When both channels are ready
for an update, the one holding the older gap end takes the floor unit
first, and when both wait for their NF pass, the older goes first. An NF
pass keeps its channel once it has been requested. The second update's
floor pass runs beside the first NI pass, and the second NI pass goes
between the first NI and NF passes.
While an NI pass runs, the designer requests the pass after it, and the
engine stalls for its first words. Port 1 of ``mem_avg`` serves the
estimator first, then the designer's mask and tap reads, then the average
window. The floor reads use port 0 in cycles in which the estimator
writes nothing. Each read is chosen a cycle before it reaches the macro, so that
the port's select and address come straight from flip-flops, and its word
returns three cycles after the choice. The engine's output word is
registered before the estimator or the designer acts on it. Each close block gives
its channel one credit and each resolved update takes one, and an NF pass
starts only with a credit in hand.

When both channels' gaps end together, the second update finishes about
2,070 cycles after the gap end (run ``r4_gaps``), and about 2,420 when both
gaps end right behind their last estimation blocks.

A gap end that comes while its channel still holds an earlier one,
unresolved or with its update running, has its update skipped and
counted, whatever the block count. The skip resolves in the cycle after
the earlier update is skipped or writes its last response word, so the
channel's filter blocks are released in gap order and a channel never has
more than one update waiting for the engine. The averages and the count
are kept, and blocks of the skipped gap that run after the earlier update
count toward the next one. At 10.24 Msps the second of two back-to-back
one-block gaps is therefore skipped.

At 10.24 Msps a channel's first filter block after a long gap must be
read within about 3,750 cycles of the gap end, before its first sample
is overwritten. Each channel holds one gap end at most, so the wait is
about 3,400 cycles at most: about 2,300 for the channel's own chain, the
pass under way, a committed I pass and two notch passes of the other
channel. This is a count of passes, not a proof. The heaviest of 390
random full-rate layouts came to 449 of the 512 samples, and case
``gaps_crowded``, three one-block gaps of one channel while the other
channel updates, to 378.

Equalizer
---------

The equalizer keeps a separate state for each channel: ``FF_TAPS``
feedforward coefficients ``c[i]`` in Q2.14 (six in this block; the
requirements accept 6 to 10), four feedback
coefficients ``b[j]``, the last ``FF_TAPS`` samples ``x[0]`` (newest) to
``x[FF_TAPS-1]``, and the last four decision levels ``l[0]`` (newest) to
``l[3]``. Levels are odd integers, with ``S`` = 2, 4, 8 or 16 levels a
side for QPSK, 16-, 64- and 256-QAM.

At the first sample of a burst the state is cleared: ``c[1] = (16384, 0)``,
all other coefficients, samples and levels 0, symbol count 0. Each symbol
shifts in its two samples, the on-time sample first, and then::

    acc = sum over i of c[i] * x[i]
    fb  = sum over j of b[j] * l[j]
    y   = (sat16(rsh(acc_r, 14) - fb_r), sat16(rsh(acc_i, 14) - fb_i))

The decision of each component is
``clamp(2*floor(y/(2*D)) + 1, -(S-1), S-1)``, with ``D`` the channel's
level spacing. For symbol ``n`` below the preamble length, the reference
``r`` is the preamble store's symbol ``n``, the error is
``e = (sat16(r_r*D - y_r), sat16(r_i*D - y_i))``, and the coefficients
are updated::

    s[i] = rsh(e * conj(x[i]), MU_FF)
    b[j] = sat16(b[j] - rsh(e * conj(l[j]), MU_FB))

and ``r`` enters the level history. The feedforward update is delayed by
one symbol of the channel. The steps ``s[i]`` of symbol ``n`` are held
and added, ``c[i] = sat16(c[i] + s[i])``, once symbol ``n+1`` of the same
channel has been filtered, so they first act on symbol ``n+2``. The last
preamble symbol's steps are added after the first symbol that follows it,
and a cleared state drops held steps. The feedback update takes effect at
once. After the preamble the
coefficients hold and the decision enters the history. The soft symbol
``y`` leaves with the channel, and flags for the first and last symbol
of the burst and for preamble symbols.

The step shifts must suit the constellation, because the update products
grow with the levels. The reset values (``MU_FF`` 14, ``MU_FB`` 3) train
QPSK, and with them a 16-QAM preamble through strong ISI can diverge. We
swept the reference model with a 32-symbol preamble through a one-symbol
echo of 0.35, two samples a symbol and 20 LSB of noise, four seeds each,
and counted a setting as training when every one of the 200 symbols after
the preamble was decided right (``runs/eq_steps.txt``, written by
``scripts/eq_step_sweep.py``). Shifts up to ``MU_FF`` 24 and ``MU_FB`` 16
were tried.

==============  ======  ============  ============
constellation   ``D``   ``MU_FF``     ``MU_FB``
==============  ======  ============  ============
QPSK            2048    12 to 24      3 to 16
16-QAM          2048    15 to 24      5 to 10
64-QAM          2048    17 to 24      8 to 9
256-QAM         1024    20 to 24      9 to 10
==============  ======  ============  ============

Each doubling of ``D`` asks for two more in ``MU_FF``, since the
feedforward step grows with ``D**2``, and leaves ``MU_FB`` as it is (16-QAM
at ``D`` = 4096 trained with ``MU_FF`` 17 to 24 and ``MU_FB`` 5 to 10).

The newest level ``l[0]`` feeds back within one clk_half cycle: ``b[0]*l[0]``
is chosen from precomputed multiples of ``b[0]`` and subtracted in the
same cycle as the slicer. The choice is decoded from the channel's history
when the symbol is accepted, and the chosen terms join the sum tree after
its early levels. Every other multiplier output is registered before it
is summed.

A symbol's slot has three cycles: filter products, then sum, slicer and
error, then update products. Each feedforward tap has one complex
multiplier, whose four real Booth products are reduced straight into the
real and imaginary part. It forms the filter product and then the update
product of a symbol in its slot. Its operand registers take the
coefficient when the symbol is accepted and the error when it is formed,
so only the Booth row selection lies in front of the multiplier. The
update product is registered, its step is formed in the next cycle and
held for the channel, and it is added to the coefficient in the second
cycle of the channel's next slot, after that slot's filter product. The
delay keeps the step and the coefficient adder out of the multiplier's
cycle. The model's training test (QPSK through a one-symbol echo,
preambles of 16 and 32 symbols, three seeds) passes with the delayed
update. With the feedback update delayed as well it failed at 16 symbols,
because ``MU_FB`` is large, so the feedback update stays undelayed.

The feedback units take the slot's levels and coefficients when the
symbol is accepted. They step ``b[j]`` in the update cycle, and a symbol
of the same channel accepted in that cycle takes the stepped coefficients
into its operand registers. The slicer compares the sum with its
thresholds, and forms the error, from the two rows that leave the sum
tree, so neither waits for the final add. The sum is a registered
carry-save tree, so a symbol's decision comes five cycles after it is
taken, and a symbol of either channel can start every three cycles,
training included. The first symbol of a burst waits until the channel's
previous symbol has left the stages that read its state, which it clears.

The rate is measured in a backlog. A backlog interval runs from the
acceptance of a symbol, while the samples of a whole further symbol already
wait at the equalizer input, to the next acceptance. Every backlog interval
must be at most 3 clk_half cycles, and the longest is the figure
``eq_symbol_cycles``. The equalizer input is the 128-word equalizer input
FIFO together with the clk_half sample FIFO and the pairing stage. The
ports do not show it, so the testbench makes a backlog in run
``eq_backlog``. Both channels carry bursts back to back at the full rate,
and ``sym_ready`` is held low four times for 800 clk_core cycles, which
fills the symbol output, the sample FIFO and the equalizer input FIFO with
burst samples. After a release at most eight symbols are past their
accept, and the 132 held samples make at least 65 whole symbols, so
symbols 11 to 73 after the release are accepted in a backlog. The
testbench measures symbols 12 to 60 and takes half the longest span of two
successive intervals, because a symbol leaves a fixed time after its
accept, rounded up to a clk_qtr edge.

Overlap-add's tail reads take port 1 of ``mem_tail`` ahead of the FIFO's
output for up to 64 cycles at the start of an I pass. The FIFO's output
stage therefore reads up to 16 burst samples ahead, which with the
four-entry sample FIFO keeps the equalizer fed for 60 core cycles without
a read.

``eq_symbol_cycles_busy_mean`` is ``PERF_SCYC`` over ``PERF_SYMS``.
``PERF_SCYC`` counts the cycles in which a whole symbol waits or a slot is
busy. A symbol is accepted in the cycle after its second sample arrives,
so each busy period counts one cycle more than three a symbol, and the
mean lies slightly above 3.

Clocks and resets
-----------------

``clk_core`` enters at the south edge. The core multiplexer selects
``clk_core`` or ``scan_clk`` and drives the root buffer. Two divider
flip-flops hang on the root: their outputs are the plain Q of each flop,
and each passes its own multiplexer (divider or ``scan_clk``), on whose
output ``clk_half`` and ``clk_qtr`` are defined.

In the RTL the phase is held in ``half_phase`` and ``qtr_phase``, which
the phase check reads, and the two flops that drive the clock
multiplexers copy it by blocking assignment. In simulation a register on
clk_half or clk_qtr therefore takes, at an edge shared with clk_core, the
value from before that edge, as it does on the balanced trees. Synthesis
merges each copy with its flop. Sign-off's gate-level simulation updates
every flop, the divider flops included, in the same scheduling region, so
on a netlist these crossings are taken one clk_core cycle earlier than on
the RTL and in silicon; the testbench passes with either timing.

A two-bit phase ``ph`` advances on every core edge; ``clk_half`` is high
for ``ph`` = 0 and 2 and ``clk_qtr`` for ``ph`` = 0 and 1, so both rise as
``ph`` becomes 0. ``div_sync`` is high in the core cycle before that
edge, so it is sampled with ``ph = 3``. ``div_sync`` is registered on
clk_core first. The divider has no reset, and its check is reset only by
the chip reset. After a chip reset (all three reset pins low) the lock
flag is clear. The first registered pulse sets the lock flag and loads
``ph = 1``, since the edge that sampled ``div_sync`` was the one at which
``ph`` became 0, and the divided domains stay in reset until then. After lock, a
pulse at ``ph != 3`` or a missing one at ``ph = 3`` sets the sticky
``div_error`` flag and moves no edge.

Each domain's reset pin is synchronized by two flip-flops on its own
clock, so it is asserted and released synchronously. Only the chip reset
asserts asynchronously, while every domain is in reset. In shift mode the
synchronizer outputs are held inactive.

What a reset of one domain alone does:

* ``rst_core_n``: framer, engine, overlap-add, estimator and designer
  return to their reset state. Sample indices restart at 0, block counts,
  tails and response-valid flags clear, and the equalizer input FIFO
  empties. The average words keep their contents until the next
  estimation block overwrites them. ``map_ready`` is low and the map input register empties.
  The equalizer drops its current bursts.
* ``rst_half_n``: the equalizer and the register port return to reset.
  Every RW and W1C register, ``PERF_SYMS`` and ``PERF_SCYC`` take their
  defaults; the other RO registers keep showing the core's state. The
  FIFOs into and out of clk_half empty. Meanwhile the core drops burst
  samples at the FIFO output. The rest of a burst under way is dropped;
  up to two symbols already in the clk_qtr output stage still leave, so
  that burst may reach the MAC without a last symbol.
* ``rst_qtr_n``: the map port and the symbol port return to reset, with
  ``map_ready`` and ``sym_valid`` low, and the symbol FIFO empties.
  Meanwhile the equalizer drops its symbols. An entry taken at the clk_qtr
  edge where the reset asserts is dropped without count, and so is an
  entry that waits in the port for a place in its channel's queue. Every
  earlier entry has reached the core's queue by then.

Each side of a crossing sees the other domain's reset as a synchronous
signal and treats the crossing as empty while it is asserted.

Modes
-----

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
every clock multiplexer selects ``scan_clk`` and only ``scan_clk`` is
timed. Clock gates are ``sdlclkp`` cells whose test enable is ``scan_en``.

Every flop is replaced by its scan twin after the floorplan. The chains
are stitched on the global placement: the flops of each clock tree are
taken in 40 um strips from south to north, west to east and back, the
core tree first, then the half and quarter trees, and the list is cut
into eight chains whose lengths differ by one flop at most. Where a chain
passes from one tree to another, a ``dlxtn`` lockup latch opened by the
launching flop's clock holds the data for the half cycle by which the
trees may differ, which takes two latches. No chain ends on the first
stage of a synchronizer. ``scan_en`` has a buffer at its pin, one branch
buffer for each 600 um square and leaf buffers for at most 32 scan
enables within 150 um.

Crossings
---------

All three functional clocks come from one root with a fixed phase. Every
crossing is timed as a single-cycle path of the faster clock (13.33 ns
between clk_core and a divided clock, 26.67 ns between clk_half and
clk_qtr), with no synchronizer and no multicycle path. Events from the core reach the
register port as counters, which the register port compares with its
last copy, so no pulse can fall between two clk_half edges.

Floorplan
---------

The outline was set at RTL freeze from the measured area. The frozen
netlist places at about 1.32 mm2 of standard cells with taps, and the tree
and hold repair bring it to about 1.36 mm2. With the macros' 1.995 mm2,
46% utilization asks for 7.29 mm2, so the core is 3,079.24 x 2,369.12 um
(6,694 sites by 871 rows, 1.3:1) inside a die of 3,099.48 x 2,390.88 um.
The plan's outline of 2,655 x 2,043 um was used until then and came to
62% after placement.

Six macros stand in two columns along the west and east edges of the
core, three high, and the two input buffers in one row under the framer.
The logic lies in one region between the columns, from the south edge to
the input row, so that no net between two units has to cross a macro.
The plan's three full-width rows were built first; their macros formed
walls across the core, and global routing sent nets over them and did not
converge (run records "Global routing" in ``runs/``). Every macro writes
through port 0 (its south edge unmirrored) and reads through port 1 (its
north edge). ``mem_avg`` also reads through port 0 for the designer's floor
passes. Channels are 60 um wherever a read edge faces another macro
or the core edge.

Each macro's top edge lies exactly on a line of the global router's
6.9 um grid (a gcell is 15 met2 tracks). The router blocks the vertical
edges out of every gcell that a macro touches and gives back one track for
each pin on the macro's north edge. A top edge inside a gcell therefore
cuts that gcell off from the one above it except through the pins' own
tracks, and any second net that has to leave the row overflows. With the
top edges 0.9 to 1.2 um above a grid line, global routing left 126 tracks
of overflow along the top edges of the lower macro in each column's
channels; with the edges on the lines it left none (run grtx). The pin
south edges carry 72 (512 words) or 74 (256 words) pins and the north
edges 35 or 34, all on met4, over 480 to 683 um, at most four pins in a
gcell, against 7 met4 and 15 met2 tracks per gcell.

==========================  ==============  ====================================  ===============================
macro                       orientation     x (um, core)                          y (um, core)
==========================  ==============  ====================================  ===============================
``mem_resp``                MY              60.26-743.36                          62.48-479.02
``mem_dly0``                R180            60.26-540.04                          543.82-941.32
``mem_dly1``                R180            60.26-540.04                          1,006.12-1,403.62
``mem_tail``                R0              2,539.20-3,018.98                     60.82-458.32
``mem_avg``                 MX              2,335.88-3,018.98                     524.78-941.32
``mem_reorder``             MX              2,335.88-3,018.98                     1,007.78-1,424.32
``mem_in0``                 MX              806.38-1,489.48                       1,532.18-1,948.72
``mem_in1``                 MX              1,589.76-2,272.86                     1,532.18-1,948.72
==========================  ==============  ====================================  ===============================

* The bottom macro of each column reads upwards and the two above it
  downwards, so that read data leaves into the two channels inside the
  column and never towards the empty north corners.
* The west column is mirrored about the y axis as well, so that the side
  with the write port's address, clock and enable pins faces the logic;
  the east column has that side towards the logic unmirrored. The outer
  strips, which carry only the read port's address and enable, have soft
  blockages, and so has the 100 um gap between the input buffers.
* The input buffers are mirrored so that their write port faces the
  sample pins and their read port faces the engine. The 258 um between
  them and the pass-through channel (1,949 to 2,206 um) is blocked with
  the channel for global placement. That band is closed off by the input
  row and the north corners, and logic spread into it had its nets run
  round the row: 277 nets of the butterflies and equalizer taps crossed
  the row after global placement of variant ``s``, and its worst setup
  path crossed it four times. After global placement the 66 sample pin
  registers are placed in the band above the gap between the input
  buffers, under the sample pins and within the clock reach, and the
  resizer buffers their wires to the write pins.
* No register may lie more than 2.5 mm (Manhattan) from the clock entry at
  the south edge centre. Above 930 um, where the core's sides leave that
  reach, the corners are blocked in 40 um steps and their rows cut back,
  so that no tap cell stands outside a usable row.
* The pass-through channel is blocked outright for global placement and
  made soft after it, when the two payload stages are moved in 130 um
  either side of the centre line, 16 rows of nine flops each, with each
  bit's port buffer in the rows above its flop. The detailed
  placer treats a partial blockage as a full one, and the global placer
  ignores soft ones.
* The 144-bit bus enters on the west edge and leaves on the east edge on
  met3, in the top 150 um of the core; the samples enter at the north
  edge centre; clock, resets and test pins sit at the south edge centre,
  the register port west of them and the MAC ports east of them.

Power grid
----------

The grid has met1 rails under every row, met4 straps of 1.6 um every
27.14 um and met5 straps of 4 um at the chip's 180 um pitch. The met5
straps are the block's supply pins and join the met4 rings of the
macros. The sign-off run measured 196.5 mW at tt (run
``signoff_r_eco4_rec``), about 109 mA that share 13 straps a rail, 8.4 mA
each. A 4 um strap across the die is 22 ohm and draws its current along its
length, so fed from both ends it drops about 1.3% of 1.8 V (I*R/8) and fed
from one end 5.1% (I*R/2). The chip must feed the straps from both ends.
The sign-off IR check has ideal supplies along every met5 pin shape, so it
measures the met4 straps and met1 rails below them and leaves the drop
along the met5 straps out; the share that the chip level keeps is given in
the integration notes.

Clock tree
----------

The clock enters at the south edge centre. The three clock multiplexers,
their root buffers and the two divider flops are fixed
there before the tree is built, because the flow's tree builder and
detailed placer would otherwise move them towards their sinks. The
divider flops are clocked from the core root net, ahead of the root
buffers, so that the divided clocks start from the root and not from a
leaf of the core tree. A ``clkbuf_16`` beside the core multiplexer drives
that net, because the multiplexer, a logic cell, gave the divider flops'
clock pins 160 ps of slew at tt against 150 ps with its 50 fF load. The dividers are therefore about one tree insertion
earlier than every other register, by design.

Below each root buffer the tree is built level by level from the
registers up, by recursive bisection of each level's nodes at the median
along the longer side. A node stands where its clock pin is: an SRAM's
two clock pins lie on opposite edges, up to 370 um from its centre, and a
leaf placed at the centre was legalized outside the macro and routed
round it (run signoff_m_route). Leaf buffers (``clkbuf_16``) take up to
24 clock pins within 60 um (half perimeter). Four branch levels of
``clkbuf_16`` then take up to 8 nodes within 250 um, 6 within 600 um, 4
within 1,200 um and 4 within 3,000 um. Each top branch then has a root
buffer of its own, and the root buffers of a clock stand side by side at
the entry on its multiplexer's output, so that each drives one wire
across the die: one root buffer for 8 top branches drove 1.10 pF with
1.57 ns of slew, and the far branches saw 2.5 ns (run signoff_m_route).
Every buffer below the root buffers stands at the centre of the nodes it
drives, so every register sees the same number of levels. The root
buffers are the only repeaters, one stage each. The
root, trunk and branch nets route on met3 and met4 at double width and
spacing, except beside the macros; the nets that reach registers, macros
and clock gates keep the default rule, since they are short and the
double rule took their pin access (311 of the 452 violations that the
detailed route of run route_m left were on clock nets at those pins). The
tree builder's binary H-tree was tried first and needed nine buffers
after the multiplexer, at 4.4 to 5.5 ns (run cts_jk).

The 16 clock gates (``sdlclkp_4``) drive from 128 to 1,966 registers
each, spread over whole units. A gate that hangs at a leaf of its parent
tree grows a second tree under it, and the builder then delays every
ungated register to match, which is what the first layouts showed (runs
cts_j and signoff_full_i). Each gate is therefore copied once for every
leaf cluster of its registers, up to 12 clock pins within 60 um, and each
copy stands at its cluster's centre and drives it directly. The tree takes
the copies as leaves, level with the leaf buffers, so no register sees two
trees in series. The copies share the gate's enable and
test enable, so the gated registers behave as before.

Insertion delay at ss is budgeted by level, from the loads of the built
tree with placement parasitics (run cts_n, late arrival along the paths
of the latest registers):

=======================================================  ==========  =============
level                                                    load (pF)   ss (ns)
=======================================================  ==========  =============
clk_core port and multiplexer (mux2_4)                   0.01        0.36
clk_core delay buffers (2 ``clkbuf_2``, for balance)     0.08        0.84
root buffer, one wire to its top branch                  0.25-0.54   0.64-0.93
top branch, 4 nodes within 3,000 um                      0.08-0.38   0.54-0.96
branch, 4 nodes within 1,200 um                          0.12-0.14   0.40-0.58
branch, 6 nodes within 600 um                            0.09-0.16   0.36-0.45
branch, 8 nodes within 250 um                            0.05-0.07   0.29-0.39
leaf buffer or clock gate copy                           0.01-0.02   0.23-0.40
clk_core total (required 3.5)                                        4.1 to 4.7
divider flop (``sdfxtp_4``) and divided multiplexer                  1.40
clk_half total from the clk_core pin (required 4.0)                  4.2 to 4.7
=======================================================  ==========  =============

The budget does not meet the requirement. The top two levels carry the
clock from the south edge centre over up to 2.5 mm, about 1.9 ns at ss
for the far branches, and the divided clocks start 1.4 ns late behind
their divider, which clk_core then waits for in its delay buffers. Two
more levels that gathered the top branches into one buffer near the die
centre took 0.65 ns more (run cts_jk5). The insertion targets therefore
stay open (see the README). The root buffers' wires differ in length, so
the near top branches arrive up to 1 ns before the far ones, which is
most of the skew within clk_core at this step.

The slew at a register's clock pin must stay under 150 ps at tt. A
``clkbuf_16`` reaches 120 ps at tt into about 100 fF and a ``sdlclkp_4``
into about 40 fF. A clock pin takes about 1.8 fF and a leaf cluster's
wire about 0.7 fF per um of its half perimeter, so a leaf buffer may drive
24 pins within 60 um and a gate copy 12, and the leaf wire adds at most
30 ps.

Every register of a domain is driven through the same number of levels,
so skew within a domain comes from the differences in wire and load
between branches and is planned at 0.4 ns (0.6 ns required). The divided
clocks start behind the divider flop and their multiplexer, 1.3 ns at ss
with the smallest divider flop (run signoff_m_route). The divider output
drives 21 to 26 fF, where the strongest size of the cell is slightly
faster (0.75 against 0.80 ns at ss) and gives the multiplexer a 0.14 ns
slew instead of 0.32 ns, so the divider flops take that size. Whichever trees
then arrive earlier on average get delay buffers (``clkbuf_2``) after
their multiplexer, up to the latest tree's mean insertion delay, so that
the crossings see the same 0.4 ns. In clk_core they stand between the
root net and the root buffers, so that the divider flops keep the root
net.

The built tree is recorded in ``runs/`` (record "Clock tree"), with its
insertion, skew and slew against these budgets.

Timing budgets
--------------

* Setup uncertainty is 3% of each period (0.40, 0.80 and 1.60 ns) and hold
  uncertainty 50 ps; cells and nets carry 5% derates early and late, and
  the typical-only SRAMs 10%.
* The slew limit is 1.0 ns on every net. At 0.5 ns the slow corner asked
  for 27,000 repair buffers after placement. The SRAM address and mask
  pins are held to 0.5 ns, in the flow and at sign-off, by run-time copies
  of the SRAM Liberty that carry that limit in place of the kit's 0.04 ns.
* An SRAM read delivers data after the falling edge, about 7.3 ns into the
  13.333 ns cycle at the slow corner with the 10% derate, so its capture
  flop, with no logic in front, has about 5 ns of slack. These figures rest
  on the typical view and are estimates.
* After the port budgets, pin-to-register paths keep 6.2 ns (pass-through)
  to 27.7 ns (MAC ports).
* Every multiplier output is registered before it is summed, except the
  equalizer's newest-decision product, which is a selection among
  precomputed multiples of ``b[0]``.
* The FFT twiddle multipliers take their Booth digits from registers and
  register Re and Im as carry-save pairs, into which the tree of the
  common product is already merged. The carry-propagate add and the
  saturation follow in the next cycle, within the same pipeline latency.
* The engine's output bus (``eng_out_*``) comes from flip-flops, the head
  of its output queue among them. ``ola_stall`` takes two gates after
  them, and ``eng_adv`` two more after ``ola_stall`` and ``nd_src_valid``.
