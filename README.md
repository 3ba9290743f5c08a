# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant w_eco routed (the present RTL after one ECO round): the six column memories at the west and east edges, the two input memories in a row under the framer, the logic region between the columns, and the met5 straps across the die](runs/images/routed_w_eco_small.png)

## Targets and results

The RTL is that of commit `2e69625`. Its last change drops a burst map entry that waits in the
port for a place once its channel's input comes within 16 samples of its start, so that a
channel whose input buffer has overflowed under a held `sym_ready` no longer holds the other
channel's entries past their first samples (run record `runs/map_overflow_defect.rst`). The
change before it (`d171965`, `runs/symbol_hold_defects.rst`) gives each channel's burst map queue
36 places, skips the update of a long gap that ends while its channel still holds an earlier gap
end, and counts a write at the engine's fetch address as an overflow only while the block being
fetched has unread samples. The earlier mends of that RTL line are in
`runs/map_update_defects.rst` and `runs/port_defects.rst`. The RTL, bench, coverage and mutant
figures below come from the sign-off command's checks on `2e69625` (run `signoff_rtl_c`,
`signoff run --only lock,design,bench,coverage,mutants`).

That RTL is laid out as variant `w`, built from synthesis (`make finish FLOW_VARIANT=w`) with
the flow of `ab02a8e`: the band above the input row and the strips under the column macros
blocked for global placement, the sample pin registers placed above the gap between the input
buffers, the port buffers of the pass-through bus placed with their stage flops, and a clock
buffer on the core root net. One ECO round on the routed database (`make eco FLOW_VARIANT=w`
on the parasitics of `signoff_w_part`) gives variant `w_eco`. The full sign-off run on `w_eco`
(`signoff_w_eco_rec`, `make signoff-run FLOW_VARIANT=w_eco RECORD=--record`) gives SIGNOFF
FAIL, so **the design is not signed off**: setup, slew and capacitance are not closed, and two nets
at SRAM pins break an antenna rule (see Status). Every figure of `w` and `w_eco` below is of the RTL of `2e69625` and
the scripts of that commit. The layout figures marked "previous layout" are those of variant
`r_eco_eco_eco_eco`, the layout of an earlier RTL (`762aed6`, four ECO rounds, full sign-off
run `signoff_r_eco4_rec` with SIGNOFF PASS, `runs/signoff_r_eco4_rec.rst`); they do not
describe the present design. Runs are listed in `runs/runs.csv`, with records in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog made by holding `sym_ready` low until the equalizer input FIFO is full (`eq_symbol_cycles`); 3.015 as the busy-period mean | bench `stall,eq_backlog`, `workload` |
| notch update | at most 2,500 core cycles | 2,268; the later of two updates whose gaps end together finishes within 2,420 +- 256 cycles of the gap end | bench `workload`, `gaps_together` |
| no input overflow at full rate | traffic within the requirements never overflows | every bench case; `gaps_crowded` (three one-block gaps of one channel while the other updates) leaves at most 378 of 512 samples unread; 390 random full-rate layouts without overflow, the worst at 449 | `signoff_rtl_c`, `runs/symbol_hold_defects.rst` |
| burst map entries taken in time | every entry of a MAC that follows the interface | MAP_LATE 0 with both channels at 10.24 Msps, 32-sample bursts back to back and long gaps, entries in the order of their first samples, with `sym_ready` held low up to 4,000 cycles, and with channel 0's 37th entry waiting in the port; with `sym_ready` held 8,976 cycles until channel 0 overflows, every channel 1 entry in time and only channel 0's entries dropped (MAP_LATE 12) | bench `map_order`, `map_symbol_hold`, `map_symbol_hold_long`, `map_queue_full`, `map_overflow_other` |
| coverage | 90% of lines and branches | 99.49% of lines, 99.03% of branches | `signoff_rtl_c` |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_rtl_c` |
| size | about 42,000 cells (corrected plan: about 126,000) | 125,962 cells after synthesis of variant `w` | `synth_w`, `signoff_w_eco_rec` |
| clock | 75 MHz at ss, 1.60 V, 100 C | **not met**: variant `w_eco`, setup -0.183 ns at ss in func on 12 endpoints (`u_clock_reset.u_core_sync.stage2` to `u_dfe/hold_sample[12]` DE), every hold check met (+0.016 ns in shift at ff ns); previous layout: setup +0.151 ns, hold +0.073 ns (func) and +0.063 ns (shift) at ff | `signoff_w_eco_rec`, `signoff_r_eco4_rec` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (1.296:1); variant `w` 48.8% after placement, `w_eco` 51.2% after the ECO, **missed** | `place_w`, `timing_w_eco` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | variant `w_eco`, **missed at ss**: 4.305, 4.292, 5.105 ns mean (latest 4.887, 4.690, 5.144); at ff 1.570, 1.501, 1.773 ns mean | `timing_w_eco` |
| skew | 0.6 ns within a domain and at crossings | variant `w_eco` at ss, **missed**: within clk_core 0.688 ns, clk_core to clk_qtr 1.092 ns, clk_half to clk_qtr 0.898 ns, clk_qtr to clk_core 0.957 ns, clk_qtr to clk_half 0.884 ns; within clk_half 0.540 ns and clk_qtr 0.062 ns met; every figure at ff met | `timing_w_eco` |
| routing, DRC, LVS, antennas | clean | variant `w_eco`: routing, DRC and LVS pass; **2 antenna nets** at SRAM pins (`mem_in1` addr0[6] on met4, `mem_resp` csb1 on met3) | `signoff_w_eco_rec` |
| slew and capacitance | the kit's limits, SRAM address and mask pins 0.5 ns | variant `w_eco`: **missed**, 58 slew pins at ss, 11 at tt and 2 at ff (worst 2.88 ns at ss, `u_dfe/eco_repeat_1_19573/A`), 2 capacitance pins at ss (ECO cells `split19746`, `hold19752`); SRAM address and mask pins met, the worst 0.475 ns at ss (`mem_in1` addr0[0]; a scratch STA read of the same extraction) | `signoff_w_eco_rec` |
| static IR drop, power | 3% per rail | variant `w_eco`: 0.21% with ideal supplies on every met5 pin shape (the drop along the straps is about 1.3% more, doc/integration.rst); 208.8 mW at tt | `signoff_w_eco_rec` |
| scan, hand-off views | eight balanced chains; views per mode and corner | variant `w_eco`: 8 chains of 1,941 to 1,942 flops, the shift simulation passes (3,932 cycles) and refuses a cut link and a missing lockup latch; hand-off views only of the previous layout (12 of 12 within tolerance) | `scan_w_eco`, `handoff_r_eco4` |

## Status

Closed:

* Specification, interface, unit interfaces and review tables (`doc/`), with the rules that a
  reader needed on resets, the burst map's lead, order and long intervals, the sample rate,
  register read-back, interrupts of sticky flags, the equalizer's step sizes for each
  constellation (a sweep of the reference model, `runs/eq_steps.txt`) and the drop along the
  met5 straps at the measured power.
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay in as
  listed misses).
* The RTL at full size with unit tests for every unit. Each channel's burst map queue holds
  36 entries of bursts and long gaps; an entry whose channel is full waits in the port without
  holding off the other channel, and always finds its place before its first sample while its
  channel's input buffer has not overflowed; after an overflow it leaves the port 16 samples
  ahead of its start, dropped, so it never holds the other channel's entries past their first
  samples. A long gap that ends while its channel holds an earlier gap end
  has its update skipped, so a channel's first filter block after a gap is read within the input
  buffer's time. Burst windows of up to 65,534 samples and any distance ahead work; a channel
  comes back after the first long gap that follows an overflow; an estimation block is either
  accumulated whole or dropped whole; the RTL simulates each clk_core to divided-clock crossing
  as the balanced trees do; the equalizer's input reads 16 samples ahead.
* The top-level testbench: 12 runs (cases chained in some), all passing on the RTL, with a
  case for each mended defect that fails on the RTL before its mend.

Open:

* The layout of the present RTL, variant `w` (RTL of `2e69625`, flow of `ab02a8e`, built from
  synthesis by `make finish FLOW_VARIANT=w`): 125,962 cells after synthesis; placed with a setup
  estimate of -0.02 ns at ss (`place_w`); utilization 48.8% after placement, over the floorplan
  check's 48% (`make ci` checks the 46.9% after global placement); globally routed without
  overflow with 1,560 hold buffers (`grt_w`); detailed-routed in 18 passes to 0 violations,
  with antenna rounds of 98, 7 and 3 nets (`final_w`). Before any ECO round (`signoff_w_part`,
  `signoff_w_full`) it reads setup -0.388 ns at ss on 24 endpoints, hold -0.174 ns in shift at
  tt, 668 slew pins at ss and 1 antenna net, and DRC, LVS, IR, power, clocks and gate-level
  simulation pass.
* One ECO round (`make eco FLOW_VARIANT=w`, `eco_w`) gives variant `w_eco`: 6 delay stages taken
  off the clock tree, 25 hold buffers in shift mode, 158 nets over a slew or capacitance limit
  mended, 282 cells added in func and 1,314 nets routed again to 0 violations; the ECO's own
  estimate left setup at -0.092 ns (RSZ-0062). The full sign-off run on it
  (`signoff_w_eco_rec`, recorded in `runs/signoff.csv`) gives SIGNOFF FAIL with these items open:
  setup -0.183 ns at ss on 12 endpoints; 58 slew pins at ss, 11 at tt and 2 at ff, all in the
  logic (the worst behind an ECO repeater in `u_dfe`); 2 capacitance pins at ss on ECO cells;
  and 2 antenna nets at SRAM pins. Every other check passes, DRC, LVS, IR, power, clocks,
  crossings, the comparisons with the synthesized netlist and with the RTL, and gate-level
  simulation among them. A second ECO round, on the parasitics of `signoff_w_eco_rec`, is the next step
  (`make eco FLOW_VARIANT=w_eco`); it has not been run. The hand-off views were not written for
  this layout.
* The sign-off command's `rtl` check (the final netlist against the RTL) passes on `w_eco`, with
  62 of 47,447 compare points resting on random cycles, but failed on `w` before the ECO
  (`signoff_w_full`): 519 of 14,428 registers were not proved, with channel 0's window queue
  registers (`slot[i][j]` in the RTL, `slot[n]` in the netlist) and `eblk_done` and `fblk_done`
  left without partners. Both netlists are proved equal to the same synthesized netlist
  (`equiv`). The cause of the difference was not found.
* Update wait: the bound of about 3,400 cycles from a gap end to its channel's first filter
  block, against the input buffer's 3,750, is a count of passes and has not been proved; the
  heaviest of 390 random full-rate layouts left 63 samples of margin.
* Burst map: a MAC that hands one channel's entries ahead of an entry of the other channel
  whose first sample comes earlier breaks the interface's order rule, and then more than 37
  entries of one channel hold the other channel's entry off.
* Insertion delay at ss, skew within clk_core and at the crossings with clk_qtr at ss, and
  utilization are missed on `w_eco` (the project's clock report, `timing_w_eco`); they stand in
  `signoff/pending` with those figures.
* Slew margin on the pass-through bus (previous layout): `pt_out[105]` and `pt_out[110]`
  read 0.99 ns at ss against 1 ns; the port buffers now stand with their stage flops.
* Weaknesses found and not mended (`runs/port_defects.rst`, `runs/symbol_hold_defects.rst`):
  an illegal burst entry that starts inside a long gap holds its channel's windows until the
  next long gap; after an overflow under a held `sym_ready`, the overflowed channel's entries
  that find no place are dropped 16 samples ahead of their starts, which can drop one entry that
  would still have found its place just in time (a hold of 6,333 cycles in the sweep of
  `runs/map_overflow_defect.rst`); the 16-sample drop point against the 64-sample bound rests on
  the interface's derivation and has no proof; the model does not simulate which
  gap ends are skipped, so the update cases accept any skip allowed within 4,300 cycles of an
  earlier gap end of the channel.
* Mutants: two survivors (the lock synchronizer's second stage without reset, `since_gap`
  without reset) are equivalent at the ports by reasoning that no tool has proved; a third
  (survivor 100, the equalizer's `accept` inverted in the logic of `last_ch`) changes only the
  order between channels, which the interface leaves free.
* Sign-off's gate-level simulation updates the divider flops in the same scheduling region as
  every other flop, so on a netlist the clk_core to divided-clock crossings are taken one
  cycle earlier than on the RTL and in silicon. The bench is built to pass with either timing.
  `gatesim` passes on the netlists of `w` and `w_eco`.
* The bench's runs take 63 to 77 s in sign-off's runs, with the machine's load, over the 40 s that the sign-off command notes as making
  gate-level simulation and mutants slow; `long_windows` alone takes 19 s, because a burst
  of 32,770 samples at 10.24 Msps needs about 240,000 core cycles.
* No release: `make signoff` from a clean checkout and `signoff run --release` have not been
  run.
* The design is one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, design review |
| `rtl/` | SystemVerilog, one module per file; `grackle_ier.sv` is the top |
| `model/` | bit-exact reference model (Python) |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and vectors (`tests/cases/`), unit tests (`tests/unit/`), floorplan check cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl (setup, floorplan, pins, power grid, scan, placement, clock) |
| `scripts/` | view copies for the flow, floorplan check, generators of ROM tables, reports |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off: only
`SIGNOFF PASS` signs a design off), Yosys with its built-in `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the sky130 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout and Python 3 with numpy
and pytest. `.ci/run` installs the Python packages and checks that the
tools are present. `make signoff` takes an estimated six to seven hours on 8 cores.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state simulation, the listed misses (`make test-misses`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage (`build/flow/`), one database saved per stage; `make grt` stops after global routing |
| `make signoff` | the flow to GDS, then four ECO rounds, each on the extraction of the round before, then on the last ECO variant `signoff run` in full, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views (several hours on 8 cores) |
| `make eco` | the ECO stage on the routed database of `FLOW_VARIANT`, written as variant `FLOW_VARIANT_eco` with its GDS: hold repair in shift mode at each corner, then slew, capacitance, setup and hold in func, the detailed route of the changed nets, antenna rounds and fill (see Status) |
| `make handoff` | GDS, LEF, netlist, SPEF of each corner, a timing view for each mode at ss, tt and ff, the constraints and the crossing and clock reports (`build/handoff/`), then `make check-views` |
| `make check-views`, `make test-check-views` | compare each timing view with flat timing of the routed block; show that the check refuses two wrong views |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `make test-misses` | runs each case of `tests/misses.txt` (legal traffic that the RTL does not yet handle) and fails if one of them passes |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
