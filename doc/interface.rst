Grackle-IER interface
=====================

This is what the block shows at its ports and registers. The arithmetic
behind the values is in the specification.

Ports
-----

Every output comes from a flip-flop, and every data and valid input goes
straight into one.

=====================  ====  =====  ========  ===============================================
port                   dir   width  clock     use
=====================  ====  =====  ========  ===============================================
clk_core               in    1                75 MHz core clock
div_sync               in    1      clk_core  phase pulse, every fourth cycle
rst_core_n             in    1                core domain reset, active low
rst_half_n             in    1                clk_half domain reset, active low
rst_qtr_n              in    1                clk_qtr domain reset, active low
smp0_data, smp1_data   in    32     clk_core  samples, I in 15:0, Q in 31:16
smp0_valid, smp1_valid in    1      clk_core  one sample per cycle at most
pt_in                  in    144    clk_core  payload bus, west edge
pt_out                 out   144    clk_core  payload bus, east edge, two cycles later
map_valid              in    1      clk_qtr   burst map entry offered
map_ready              out   1      clk_qtr   entry taken
map_data               in    34     clk_qtr   burst map entry
sym_valid              out   1      clk_qtr   soft symbol offered
sym_ready              in    1      clk_qtr   symbol taken
sym_data               out   36     clk_qtr   soft symbol
s_axi_awvalid          in    1      clk_half  AXI4-Lite write address
s_axi_awready          out   1      clk_half
s_axi_awaddr           in    12     clk_half
s_axi_wvalid           in    1      clk_half  write data
s_axi_wready           out   1      clk_half
s_axi_wdata            in    32     clk_half
s_axi_wstrb            in    4      clk_half
s_axi_bvalid           out   1      clk_half  write response
s_axi_bready           in    1      clk_half
s_axi_bresp            out   2      clk_half
s_axi_arvalid          in    1      clk_half  read address
s_axi_arready          out   1      clk_half
s_axi_araddr           in    12     clk_half
s_axi_rvalid           out   1      clk_half  read data
s_axi_rready           in    1      clk_half
s_axi_rdata            out   32     clk_half
s_axi_rresp            out   2      clk_half
irq                    out   1      clk_half  interrupt, active high, level
scan_clk               in    1                25 MHz shift clock
scan_mode              in    1                1 in shift mode
scan_en                in    1                1 while shifting
scan_in                in    8      scan_clk  chain inputs
scan_out               out   8      scan_clk  chain outputs
=====================  ====  =====  ========  ===============================================

The payload bus has no reset: ``pt_out`` equals ``pt_in`` delayed by two
``clk_core`` cycles.

Sample ports
~~~~~~~~~~~~

A sample is taken on every ``clk_core`` edge with its valid high. The first
sample of each symbol is on time. A channel's samples average at most
10.24 Msps (5.12 Msym/s). The block cannot refuse samples: those that
arrive while the core is in reset are dropped, and a sample that would
overwrite one not yet read sets the channel's overflow flag (the filtered
output is then undefined until the end of the first long gap that starts
after the overflow). The same holds for the samples of an estimation block
whose pass has started; that block is left out of the averages and
counted as skipped. The first sample taken after a core reset is the one
on the third ``clk_core`` edge after ``rst_core_n`` rises; it gets index 0.

Each reset pin, and the three together for a chip reset, must stay low for
at least eight ``clk_core`` cycles.

Burst map
~~~~~~~~~

========  ======  =========================================================
bits      field   meaning
========  ======  =========================================================
0         chan    channel
1         kind    0 burst, 1 quiet gap
17:2      start   index of the first sample of the interval
33:18     length  samples in the interval, at least 2; even for a burst
========  ======  =========================================================

An interval may be up to 65,535 samples long (65,534 for a burst);
positions inside it count from its start and are not compared as indices.

A channel's entries come in order of start and do not overlap. Samples
that no entry covers are idle. An entry must be taken at least one
``clk_core`` cycle before its first sample arrives, that is, its handshake
must come on an earlier ``clk_core`` edge than the one that takes that
sample. A later entry is dropped and counted in ``MAP_LATE``. A burst is at least
32 samples long and starts on a symbol. A gap of 256 samples or more
closes the filter stream and is used for estimation; a shorter gap is
filtered like idle time.

Each entry passes to its channel's queue in the ``clk_core`` cycle after
its handshake. A channel holds up to 36 entries of bursts and long gaps
together, each until its interval has left the equalizer input FIFO, and
at most four of them are long gaps that have not yet ended. An entry whose
own channel has no free place waits in the port until one frees, or until
its channel's input comes within 16 samples of its start. In the second
case it is dropped and counted in ``MAP_LATE``, and the port takes the next
entry. ``map_ready`` is low while the clk_qtr or the core domain is in
reset, and while the entry taken last waits (up to the clk_qtr edge after
it has entered its queue or been dropped). The other channel's queue never
holds an entry off.

While its channel's input buffer has not overflowed, an entry that waits
gets its place at least 64 samples before its start, so an entry taken in
time is never dropped. It waits only while its channel holds 36 entries or
four long gaps, all of which start before it. The oldest of 36 intervals
of at least 32 samples ends at least 1,120 samples before the waiting
entry starts. Until the channel's input buffer overflows, the equalizer
input FIFO output trails the channel's input by at most 1,056 samples,
however long ``sym_ready`` is held: 512 in the input buffer, a waiting
spectrum and an I block of 192 each, 128 FIFO words and the group delay of
32. The oldest of four long gaps ends before the second one starts. After
an overflow, and while ``sym_ready`` stays low, that bound no longer
holds, and the overflowed channel's entries that find no place are dropped
16 samples ahead of their starts.

An entry that waits also holds off the entries behind it, so the MAC must
hand the entries of both channels in the order in which their first
samples arrive at the pins. The block then takes every entry in time,
except the entries dropped as above. A waiting entry leaves the port at
least 16 samples of its own channel before its first sample, and so
before the first samples of the entries behind it, which leaves time for
the next handshake at any sample rate that the Sample ports allow. An
entry of a channel that has not overflowed is therefore never dropped
because of the other channel. Entries of one channel can still be handed
up to 32,767 samples ahead, and then wait in the port for their turn.

Soft symbols
~~~~~~~~~~~~

========  ======  =========================================================
bits      field   meaning
========  ======  =========================================================
15:0      i       soft symbol, real part, same scale as the samples
31:16     q       soft symbol, imaginary part
32        chan    channel
33        first   first symbol of its burst
34        last    last symbol of its burst
35        train   preamble symbol
========  ======  =========================================================

Each channel's symbols leave in order. The order between channels is
free. ``sym_valid`` falls only after a transfer, and ``sym_data`` is
stable while it waits. ``sym_ready`` only loads the two-entry output stage,
so a transfer can happen on every clk_qtr cycle.

Register port
~~~~~~~~~~~~~

AXI4-Lite with 32-bit data and 12-bit byte addresses. Address bits 1:0
are ignored, and ``s_axi_wstrb`` selects the bytes written. Address and
data of a write may come in either order; the block takes both before it
answers. One read and one write are served at a time, a write first when
both wait. Reads and writes of unmapped addresses answer OKAY, read 0 and
change nothing. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
are low while the clk_half domain is in reset. A read of the average
window while the core is in reset answers SLVERR with data 0.

Registers
---------

Bits outside the listed fields read 0 and ignore writes; ``PERF_CTRL``
reads 0. A field reads back as written, also where a larger or zero value
acts as a limit.

Global registers
~~~~~~~~~~~~~~~~

=======  ===========  ====  ==========  ==================================================
address  name         type  reset       fields
=======  ===========  ====  ==========  ==================================================
0x000    ID           RO    0x47494552
0x004    STATUS       RO    0           0 locked, 1 div_error, 2 resp_valid0,
                                        3 resp_valid1, 4 overflow0, 5 overflow1
0x008    IRQ_STATUS   W1C   0           0 update_done0, 1 update_done1,
                                        2 update_skipped0, 3 update_skipped1,
                                        4 overflow0, 5 overflow1, 6 div_error,
                                        7 map_late
0x00C    IRQ_ENABLE   RW    0           same bits; ``irq`` is the OR of enabled status bits
0x010    PERF_CTRL    WO                bit 0 written as 1 clears the PERF counters
0x014    PERF_BLOCKS  RO    0           filter blocks through the engine
0x018    PERF_FCYC    RO    0           cycles in which the pipeline advances with an F or I pass
0x01C    PERF_SYMS    RO    0           symbols from the equalizer
0x020    PERF_SCYC    RO    0           clk_half cycles with a symbol waiting or in the equalizer
0x024    MAP_LATE     RO    0           7:0 burst map entries dropped as late (saturating at 255)
=======  ===========  ====  ==========  ==================================================

The overflow flags and ``div_error`` are sticky until the chip reset (the
overflow flags until a core reset). ``IRQ_STATUS`` bits are set when the
matching event or flag occurs and cleared by writing 1. Bits 4 to 6 are set
when their flag rises; a flag that is already set sets nothing. Counters in the
core that change while the core is in reset raise no interrupt.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` has its registers at ``0x100 + 0x40*c``.

======  ============  ====  ==========  ===================================================
offset  name          type  reset       fields
======  ============  ====  ==========  ===================================================
0x00    THRESH        RW    0x680       7:0 ``T``, a bin stands out when ``16*A[k] > F*T``;
                                        11:8 guard ``g``, bins notched each side of it
0x04    MIN_COUNT     RW    0x04        7:0 estimation blocks needed for an update (0 acts as 1)
0x08    EQ_CFG        RW    0x00100CE0  1:0 constellation (0 QPSK, 1 16-QAM, 2 64-QAM,
                                        3 256-QAM), 8:4 ``MU_FF`` shift, 14:10 ``MU_FB``
                                        shift, 21:16 preamble length in symbols (above
                                        32 acts as 32)
0x0C    EQ_SCALE      RW    0x0800      15:0 level spacing ``D``; ``D`` = 0 gives the
                                        decision +-(S-1) by the sign of ``y``
0x10    EST_STATUS    RO    0           7:0 block count, 15:8 estimation blocks skipped
                                        since the last core reset (saturating)
0x14    UPD_COUNT     RO    0           15:0 updates done, 31:16 updates skipped, either
                                        with the block count below ``MIN_COUNT`` at
                                        the gap end or for a gap that ends while the
                                        channel still holds an earlier one
0x18    UPD_CYCLES    RO    0           15:0 cycles of the last update from the last
                                        word of its last estimation block, 31:16 from
                                        its gap end, each to its last response write
                                        (saturating)
0x1C    NOTCHED       RO    0           8:0 bins notched by the last update
======  ============  ====  ==========  ===================================================

Preamble store
~~~~~~~~~~~~~~

Channel ``c`` has 32 preamble symbols at ``0x200 + 0x80*c + 4*n``, each
RW with reset 0: bits 3:0 hold the I level code and bits 7:4 the Q level
code. Code ``v`` stands for level ``2*v - (S-1)``, where ``S`` is the
constellation's number of levels a side; only the low log2(S) bits of a
code are used.

Average window
~~~~~~~~~~~~~~

``0x800 + 4*(256*c + k)`` reads ``mem_avg`` word ``256*c + k`` (RO). A
read that meets a pending estimator or tap write of the same word waits
until that write is done (at most seven core cycles) and returns the new
value. While an update runs, words 0 to 64 of
its channel hold the windowed taps. A word not written since power-up or
the last core reset reads its old contents.

Requests that meet
------------------

Where two requests meet on one register, word or port, the outcome is
fixed as below. Nothing else in the block is shared between the AXI port
and the hardware.

==========================================  ===========================================
meeting                                     outcome
==========================================  ===========================================
AXI write and AXI read waiting together     the write is served first
write of a register and read of the same    the read returns the written value
register, back to back
W1C of an ``IRQ_STATUS`` bit in the cycle   the bit stays set (the event wins)
its event occurs
``PERF_CTRL`` clear in the cycle a PERF     the counter reads 0 afterwards (the clear
counter counts                              wins)
read of an average word with an estimator   the read waits until the write is in the
or tap write of it pending                  macro and returns the new value
read of the average window while the core   SLVERR, data 0
is in reset, or when it enters reset
during the read
write of THRESH or MIN_COUNT while an       the new value is used from the next
update runs                                 decision; an update that has passed its
                                            floor passes keeps its values
write of EQ_CFG or EQ_SCALE while a burst   each field is used from some symbol of
of its channel runs                         that burst on; which symbol is free
write of a preamble word while its          the new code is used from some later
channel trains                              symbol of the burst
map entry taken in the ``clk_qtr`` cycle    the entry is dropped with the input register
in which the core reset asserts
two channels' symbols ready together        either may leave first; each channel's
                                            symbols keep their order
==========================================  ===========================================
