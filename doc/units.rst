Unit interfaces
===============

The top level, ``grackle_ier``, only wires the units together. This note
gives the meaning and timing of every net between units, so that each
unit can be built and tested alone. Channel-indexed nets are packed
arrays with channel 0 in the low slice.

Clocks and resets
-----------------

``clock_reset`` gives ``core_clk``, ``half_clk`` and ``qtr_clk`` and the
three domain resets ``core_rst_n``, ``half_rst_n`` and ``qtr_rst_n``.
Each domain reset is asserted and released on its own clock edge, except
at a chip reset. Every flip-flop with a reset uses its own domain's reset
as an asynchronous clear. A unit that needs to know that another domain
is in reset samples that domain's reset as ordinary data. Every reset pin
is held low for at least eight ``clk_core`` cycles, so each domain sees
every other domain's reset for at least one of its own edges.

Data and flop-only blocks such as the FFT delay registers have no reset.

Framer to engine
----------------

============  =========  ====================================================
net           from       meaning
============  =========  ====================================================
in_rd_en      engine     port 1 of ``mem_in[c]``: enable and address, taken at
in_rd_addr               a rising edge
in_rd_data    framer     macro output, valid after the falling edge that
                         follows, captured by the engine at the next rising
                         edge with no logic in between
fblk_valid    framer     a filter block is ready; ``fblk_addr`` is the
fblk_addr                ``mem_in`` address of its first sample,
fblk_count               ``fblk_count`` its new samples (192, or 0 to 191
fblk_close               for a close block), ``fblk_close`` marks a close
fblk_first               block and ``fblk_first`` is its first sample's index
fblk_take     engine     one-cycle pulse: the F pass of the head block starts
fblk_done     engine     one-cycle pulse: that pass has read all its samples
eblk_valid    framer     an estimation block (256 samples from ``eblk_addr``)
eblk_addr                waits; a newer one replaces it and counts as skipped
eblk_take     engine     one-cycle pulse: its E pass starts
eblk_done     engine     one-cycle pulse: its E pass has read all its samples
============  =========  ====================================================

The framer keeps up to four filter blocks a channel. Between ``gap_end[c]``
and ``upd_resolved[c]`` it shows no filter block of ``c`` whose samples
come after that gap, so the first block after the gap waits for the
update.

Engine output bus
-----------------

``eng_adv`` is high in every cycle in which the pipeline moves. A word
that enters in advancing cycle ``a`` leaves in advancing cycle
``a + FFT_LATENCY``. The pipeline has no reset, so the engine keeps its
own record of which output words are valid. In such a
cycle, with ``eng_out_valid`` high, the output word ``eng_out_data`` at
position ``eng_out_pos`` of a pass of kind ``eng_out_type`` (the
``PASS_*`` codes) and channel ``eng_out_ch`` leaves the pipeline. For F
and I passes ``eng_out_m``, ``eng_out_close`` and ``eng_out_first`` repeat
the block's count, close flag and first index. Flush passes never show
``eng_out_valid``. A consumer acts only on cycles with both ``eng_adv``
and ``eng_out_valid`` high, and moves its own pipeline on ``eng_adv``.

=============  ===========  =================================================
net            from         meaning
=============  ===========  =================================================
spec_rd_en     engine       read of bin ``spec_rd_k`` of the waiting spectrum,
spec_rd_k                   taken at a rising edge; ``weight_ola`` maps the bin
                            to its address and gives these reads priority on
                            port 1 of ``mem_reorder``
spec_rd_data   weight_ola   macro output, timed as ``in_rd_data``
ola_stall      weight_ola   the engine must not advance in this cycle; it is
                            a function of flip-flops only
e_pending      engine       an E block of the channel waits in the framer or
                            its pass is still in the pipeline
fclose_done    engine       one-cycle pulse: the last F output word of a close
                            block of the channel has left the pipeline
=============  ===========  =================================================

Notch designer and engine
-------------------------

The designer raises ``nd_pass_req`` with ``nd_pass_type`` (``PASS_NI`` or
``PASS_NF``) and ``nd_pass_ch``, and holds them until the engine answers
with ``nd_pass_start``, a pulse in the cycle the pass's first word enters
the pipeline. From that cycle on the engine takes one source word
(``nd_src_take``) in each advancing cycle of the pass, 256 in all; the
designer shows a valid ``nd_src_data`` with ``nd_src_valid`` whenever the
pass needs one. It raises the request when the first word is ready or,
for the pass after a running NI pass, while that pass runs; the engine
then stalls until the first word comes. A missing word stalls the engine.

The designer writes ``mem_resp`` through ``resp_wr_en``, ``resp_wr_addr``
and ``resp_wr_data`` (port 0, taken at a rising edge) and drives the
response-valid flags ``resp_valid``. It starts the decision of an update
after ``gap_end[c]`` once ``e_pending[c]`` is low, and an NF pass of
``c`` only after ``fclose_done[c]`` has been seen since the last update.
``upd_resolved[c]`` pulses when the update is done or skipped.

Register port
-------------

Configuration nets (``thresh``, ``min_count``, ``eq_cfg``, ``eq_scale``)
come from ``clk_half`` registers and are read directly in the other
domains. Status nets from the core are counters or levels; the register
port raises an interrupt when a counter changes, except while the core is
in reset and in the cycle after. ``perf_clear`` is high for one
``clk_half`` cycle.

The average window is read with a four-phase handshake: the register port
raises ``avg_rd_req`` with ``avg_rd_addr`` and holds it; the estimator
answers ``avg_rd_ack`` with ``avg_rd_data`` held stable; the port drops
the request and the estimator drops the acknowledge. ``pre_ch`` and
``pre_idx`` select a preamble symbol, and ``pre_code`` returns its level
codes in the same cycle.

Equalizer input and symbol FIFOs
--------------------------------

The equalizer input FIFO's write and read sides (``eqf_w_*``,
``eqf_r_*``), the symbol FIFO's (``symf_w_*``, ``symf_r_*``) and the symbol
port's output (``sym_*``) are valid/ready pairs with a data word. A word
moves at a rising edge of its side's clock with both valid and ready high.

``xfer_fifo`` joins two domains of one root. Its storage and write
pointer are on the write clock and its read pointer on the read clock,
and the pointers are compared across as single-cycle paths. While the
reader is in reset, the writer's words are taken and dropped; while the
writer is in reset, the reader sees it empty.

The equalizer input word is ``{last, first, chan, q[15:0], i[15:0]}``.
Only burst samples enter it, one sample a word, and the two channels'
samples may interleave at any point, even inside a symbol.
