Placed timing at the slow corner
================================

After the tree of variant ``i`` (run ``cts_i``, frozen RTL ``9817781``),
1,586 register endpoints missed setup at ss in functional mode, with the
worst at -10.18 ns in clk_half and -5.18 ns in clk_core. We read the worst
path of every failing register group (54 groups) with its cells, fanout,
slew and clock arrivals, and found four causes.

* The equalizer's tap multipliers served the filter and the update slot,
  so a path ran from the slot channel register through the coefficient
  adder, the multiplier, the update adder and the LMS step into the
  product registers (about 37 ns). The sum, slicer and error paths of the
  second slot missed by 5 to 8 ns, partly through channel-select
  registers with 27 to 40 loads.
* The engine's output queue head was decoded from its read pointer
  through 4:1 multiplexers, went through ``weight_ola`` and back, and
  reached the estimator and about ten levels of the notch designer's
  control before ``mem_avg``'s read select (-5.18 ns).
* The FFT twiddle products recoded ``tw_re`` and added the full product
  in one cycle (about 16 ns of logic against 13.3 ns).
* The placement stage repaired setup on the worst tenth of the endpoints
  for five passes and stopped. A full repair of the same database, with
  the equalizer's endpoints left out, took clk_core from -5.18 to -0.58 ns
  in 270 s (run ``repair_cts_i``).

Changes
-------

* Equalizer. The feedforward LMS update is delayed by one symbol of the
  channel (specification, section "Equalizer"). The update product is
  registered raw, its step is formed in the next cycle and held per
  channel, and it is added after the channel's next filter product, so
  nothing but the Booth row selection lies in front of a tap multiplier.
  The feedback units take levels and coefficients when the symbol is
  accepted, and the slicer and error work on the sum tree's carry-save
  rows. The model, its vectors and a model test that fails on the
  undelayed update changed with it.
* Engine and estimator. The output queue head, the pass type and the
  buffer count are registers. The estimator registers the engine bus, and
  ``mem_avg``'s read select and address come from flip-flops, with one more
  cycle of read latency for the designer.
* FFT twiddle. Booth digits are decoded a cycle early, and the product
  cycle ends in carry-save pairs for the real and imaginary part, which
  the existing output cycle adds. The latency is unchanged.
* Framer and drain. The drain registers the head channel's window and its
  pop, the window queue's slot enables depend on count and pop only, and
  the gap queue and the skip count lose their compares.
* Flow. Setup is repaired over every violating endpoint after placement,
  and twice after the tree, before and after hold repair, with scan_en
  held low (see below).

Results
-------

Both runs are timed at ss_100C_1v60 with the functional SDC, propagated
clocks and placement parasitics, on the database after the tree.

==========================================  ==============  ==============
figure                                      ``cts_i``       ``cts_j``
==========================================  ==============  ==============
clk_core worst setup slack (ns)             -5.18           -0.38
clk_half worst setup slack (ns)             -10.18          +2.55
clk_qtr worst setup slack (ns)              +4.78           +4.58
total negative slack (ns)                   -5,922          -0.38
failing endpoints                           1,586           1
shift mode worst setup slack (ns)           (not run)       +2.47
cells after synthesis                       121,738         118,778
==========================================  ==============  ==============

The one miss left is a 32-bit average in the estimator::

    Startpoint: u_spectral_estimator/block_words[15]$_DFFE_PN0P_
    Endpoint: u_spectral_estimator/block_mean[55]$_DFFE_PP_
      5.53  clock network delay (propagated)
     17.65  data arrival time
     17.27  data required time
     -0.38  slack (VIOLATED)

The placed picture and the placement-stage congestion (RUDY) of
``cts_j`` are ``images/placed_j_small.png`` and
``images/congestion_j_small.png``.

Global routing
--------------

The first global-routing stage of variant ``j`` (run ``grt_j1``) repaired
setup with scan_en free, as the flow's SDC leaves it for hold repair. It
found 6,770 setup misses, nearly all at scan enable pins against the
clk_core period, and sped up the scan enable tree. Hold misses within the
0.15 ns margin then rose from 2,699 (``grt_i``) to 6,986, and hold repair
ended at -0.74 ns. The setup repair now runs with scan_en held low, and
the rerun is ``grt_j2``: one setup endpoint repaired, 2,418 hold buffers,
and 133 tracks of overflow at the pin edges of the column memories, as in
``grt_i``.

Timed with the functional SDC and placement parasitics on ``grt_j2``'s
database, hold passes at ff (+0.09 ns) and ss (+0.37 ns), and shift mode
passes setup (+2.43 ns). One setup miss appeared, -1.42 ns from the
notch designer's done count (clk_core) into the register port's ``irq``
(clk_half). The hold repair put seven delay cells of about 1.2 ns each on
it::

    u_spectral_estimator/u_notch_designer/upd_done_cnt[10]$_DFFE_PN0P_/Q  19.06
    u_reg_port/hold15865/X (sky130_fd_sc_hd__dlygate4sd3_1)               20.30
    ...
    u_reg_port/hold16175/X (sky130_fd_sc_hd__dlygate4sd3_1)               29.45
    u_reg_port/irq$_DFF_PN0_/D                                            31.57
    data required time                                                    30.15

The crossing from clk_core into clk_half had real hold misses before
repair (-0.45 ns at ss into ``done_copy``), but not of that size. The
flow repairs hold with both corners loaded, where a divided clock takes
the slow corner's latency up to its divider at the fast corner too, so it
sees larger misses than sign-off does one corner at a time. That run is
``grt_j2``. The stage now runs a second setup repair after hold repair,
which removed nine buffers and resized 17 cells (run ``grt_j``).

=====================================  ============  ============
figure at the global-routing stage     ``grt_j2``    ``grt_j``
=====================================  ============  ============
func setup at ss (ns)                  -1.42         +0.03
func hold at ff (ns)                   +0.09         +0.09
func hold at ss (ns)                   +0.37         +0.37
shift setup at ss (ns)                 +2.43         +2.43
shift hold at ff (ns)                  -0.20         -0.20
overflow (tracks)                      133           126
=====================================  ============  ============

Each figure is from one openroad session with one corner's Liberty, the
sign-off SDC of the mode and placement parasitics. Shift mode misses hold
at ff by up to 0.20 ns at 458 endpoints: the symbol and map port outputs,
``scan_out[7]``, and the window queue's data inputs, whose launch and
capture registers sit on different trees that scan_clk drives alike.

Not done
--------

* Detailed routing, extraction and the sign-off run on variant ``j``.
  The routed figures in the README still come from variant ``i``. The
  overflow at the memories' pin edges is still there, so the route was
  not started.
* The shift-mode hold misses at ff are not repaired; the flow repairs hold
  against the functional clocks only.
* Hold before repair shows the divider flops on the clock root against
  tree flops: -3.77 ns at ss from ``qtr_q`` into ``div_sync_q``'s scan
  input, and -3.55 ns into ``div_error``.
* The unit figures that guided the RTL changes come from unit synthesis
  without wires. Each change passed its unit tests, the top-level bench,
  coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``
  on the merged RTL).
