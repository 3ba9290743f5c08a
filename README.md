# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant v routed (the present RTL, before any ECO round): the six column memories at the west and east edges, the two input memories in a row under the framer, the logic region between the columns, and the met5 straps across the die](runs/images/routed_v_small.png)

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

That RTL has not been laid out to a routed database yet, so **the design is not signed off**.
Its layout, variant `v`, is built from synthesis (`make finish FLOW_VARIANT=v`) with the flow
of `ab02a8e`: the band above the input row and the strips under the column macros blocked for
global placement, the sample pin registers placed above the gap between the input buffers, the
port buffers of the pass-through bus placed with their stage flops, and a clock buffer on the
core root net. The state of that run is given under Status. Variant `u` is the same flow on the
RTL of `0c97fa5`, routed to measure the flow and the ECO stage. The layout figures marked
"previous layout" are those of variant `r_eco_eco_eco_eco`, the layout of an earlier RTL
(`762aed6`, four ECO rounds, full sign-off run `signoff_r_eco4_rec` with SIGNOFF PASS,
`runs/signoff_r_eco4_rec.rst`); they do not describe the present design. Runs are listed in
`runs/runs.csv`, with records in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog made by holding `sym_ready` low until the equalizer input FIFO is full (`eq_symbol_cycles`); 3.015 as the busy-period mean | bench `stall,eq_backlog`, `workload` |
| notch update | at most 2,500 core cycles | 2,268; the later of two updates whose gaps end together finishes within 2,420 +- 256 cycles of the gap end | bench `workload`, `gaps_together` |
| no input overflow at full rate | traffic within the requirements never overflows | every bench case; `gaps_crowded` (three one-block gaps of one channel while the other updates) leaves at most 378 of 512 samples unread; 390 random full-rate layouts without overflow, the worst at 449 | `signoff_rtl_c`, `runs/symbol_hold_defects.rst` |
| burst map entries taken in time | every entry of a MAC that follows the interface | MAP_LATE 0 with both channels at 10.24 Msps, 32-sample bursts back to back and long gaps, entries in the order of their first samples, with `sym_ready` held low up to 4,000 cycles, and with channel 0's 37th entry waiting in the port; with `sym_ready` held 8,976 cycles until channel 0 overflows, every channel 1 entry in time and only channel 0's entries dropped (MAP_LATE 12) | bench `map_order`, `map_symbol_hold`, `map_symbol_hold_long`, `map_queue_full`, `map_overflow_other` |
| coverage | 90% of lines and branches | 99.49% of lines, 99.03% of branches | `signoff_rtl_c` |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_rtl_c` |
| size | about 42,000 cells (corrected plan: about 126,000) | 125,733 cells after synthesis of variant `v` | `synth_v` |
| clock | 75 MHz at ss, 1.60 V, 100 C | **not met yet**: variant `v_eco` (present RTL, one ECO round), setup -0.264 ns at ss on 3 endpoints, every hold check met (+0.038 ns); previous layout: setup +0.151 ns, hold +0.073 ns (func) and +0.063 ns (shift) at ff | `signoff_v_eco_part`, `signoff_r_eco4_rec` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um; variant `v` 48.8% after placement, before the hold buffers (46.9% after global placement); previous layout 49.1% after routing, **missed** | `place_v`, `timing_r_eco4` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | previous layout, **missed at ss**: 4.346, 4.200, 4.530 ns mean; at ff 1.580, 1.460, 1.573 ns | `timing_r_eco4` |
| skew | 0.6 ns within a domain and at crossings | previous layout: within clk_core 0.609 ns at ss (**missed**), every other figure met | `timing_r_eco4` |
| routing, DRC, LVS, antennas | clean | variant `v_eco`: 0 violations in the router's check, no antenna net (DRC and LVS not run); previous layout: clean, 0 antenna nets | `eco_v`, `signoff_v_eco_part`, `signoff_r_eco4_rec` |
| slew and capacitance | the kit's limits, SRAM address and mask pins 0.5 ns | variant `v_eco`: **missed**, 123 slew pins at ss and 18 at tt (worst 2.434 ns at ss), 3 capacitance pins at ss; previous layout: 0 pins over | `signoff_v_eco_part`, `signoff_r_eco4_rec` |
| static IR drop, power | 3% per rail | previous layout: 0.21% with ideal supplies on every met5 pin shape (the drop along the straps is about 1.3% more, doc/integration.rst); 196.5 mW at tt | `signoff_r_eco4_rec` |
| scan, hand-off views | eight balanced chains; views per mode and corner | previous layout: shift simulation passes; 12 of 12 views within tolerance | `scan_r_eco4`, `handoff_r_eco4` |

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

* The layout of the present RTL, variant `v` (RTL of `d171965`, flow of `ab02a8e`, built from
  synthesis by `make finish FLOW_VARIANT=v`): 125,733 cells after synthesis; placed with a
  setup estimate of +0.06 ns at ss (`place_v`); utilization 48.8% after placement, over the
  floorplan check's 48% (46.9% after global placement, which `make ci` checks); globally routed
  without overflow with 1,409 hold buffers (`grt_v`); detailed-routed in 20 passes to one
  violation, a met4 spacing on a net at `mem_resp`, with 4 antenna nets left after three antenna
  rounds (`final_v`). A partial sign-off run before any ECO round (`signoff_v_part`, parasitics,
  slack, electrical and antenna) reads setup -0.584 ns at ss on 46 endpoints, hold -0.169 ns in
  shift at ff on 25 endpoints, 843 pins over the slew limit at ss and 4 antenna nets. One ECO
  round (`make eco FLOW_VARIANT=v` on that extraction, `eco_v`) gives variant `v_eco`: the func
  step's first try stopped on a pin without an access point (DRT-1231, `u_reg_port/preamble[459]`
  RESET_B), and the retry with that net's wire destroyed added 277 cells and routed 1,737 nets
  to 0 violations. A partial sign-off run on it (`signoff_v_eco_part`) reads setup -0.264 ns at ss
  on 3 endpoints (`u_weight_ola/s4_im[1]` to `reorder_w_data[18]`), every hold check met
  (+0.038 ns), 123 pins over the slew limit at ss and 18 at tt, 3 over a capacitance limit at ss,
  and no antenna net. DRC, LVS, power, IR, the clock checks, gate-level simulation, a second ECO
  round, the full sign-off run, the scan shift, the clock reports and the hand-off views of the
  present RTL are still to come (`make signoff`).
* Variant `u`, the same flow on the RTL of `0c97fa5`, was routed to measure the flow: before any
  ECO round (`signoff_u_part`) it reads setup -0.332 ns at ss on 14 endpoints, hold -0.099 ns in
  shift at ff, 656 slew pins at ss, 2 antenna nets at `mem_resp`, and the clock checks pass, so the
  `clkbuf_16` on the core root net mends the clock-pin slew of the earlier layouts. One ECO round
  (`make eco`, with its repeaters now kept off the macro halos) gives variant `u_eco`, which reads
  setup -0.056 ns at ss on 3 endpoints, every hold check met (+0.049 ns), 217 slew pins at ss and
  none at tt or ff, and no antenna net (`signoff_u_eco_part`). DRC, LVS, power, IR, the clock
  checks after the ECO and the full sign-off were not run on it.
* Update wait: the bound of about 3,400 cycles from a gap end to its channel's first filter
  block, against the input buffer's 3,750, is a count of passes and has not been proved; the
  heaviest of 390 random full-rate layouts left 63 samples of margin.
* Burst map: a MAC that hands one channel's entries ahead of an entry of the other channel
  whose first sample comes earlier breaks the interface's order rule, and then more than 37
  entries of one channel hold the other channel's entry off.
* Insertion delay at ss, skew within clk_core at ss (0.609 ns) and utilization (49.1%) were
  missed on the previous layout; they stand in `signoff/pending` with those figures.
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
  `gatesim` has not run on a netlist of the present RTL.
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
