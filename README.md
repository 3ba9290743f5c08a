# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant s routed (the present RTL, before any ECO round): the six column memories at the west and east edges, the two input memories in a row under the framer, the logic region between the columns, and the met5 straps across the die](runs/images/routed_s_small.png)

## Targets and results

The RTL changed at commit `2772a6c` (burst map queueing and lateness, burst windows of any
length and distance, estimation blocks overwritten or met by an update, the order of the
notch passes, the divided-clock model and the equalizer's read-ahead; run record
`runs/port_defects.rst`), and the SRAM address and mask pins are now held to 0.5 ns. The RTL,
bench, coverage and mutant figures below come from the sign-off command's checks on the RTL
of `9192e68`, run in the CI rehearsal of that commit; the full sign-off run `signoff_s_eco`
(commit `6eba47b`) passed the same checks again. That RTL was laid out again from synthesis
as variant `s` (`make finish FLOW_VARIANT=s NUM_CORES=12`, flow of `bed25b2`), judged by a
partial sign-off run before any ECO round (`signoff_s_part`), given one ECO round (variant
`s_eco`, ECO of `6eba47b`, runs `eco_s1` to `eco_s1d`) and judged by a full sign-off run on
that (`signoff_s_eco`, not recorded): **SIGNOFF FAIL**. A second round (variant `s_eco_eco`, run `eco_s2`) was judged only by a partial run (`signoff_s_eco2_part`). The layout has not been signed off. The
layout figures marked "previous layout" are those of variant `r_eco_eco_eco_eco`, the layout
of the previous RTL (RTL of `762aed6`, four ECO rounds, full sign-off run `signoff_r_eco4_rec`
with SIGNOFF PASS, `runs/signoff_r_eco4_rec.rst`); they do not describe the present design.
Runs are listed in `runs/runs.csv`, with records in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog made by holding `sym_ready` low until the equalizer input FIFO is full (`eq_symbol_cycles`); 3.016 as the busy-period mean | bench `stall,eq_backlog`, `workload` |
| notch update | at most 2,500 core cycles | 2,214; the later of two updates whose gaps end together finishes 2,421 cycles after the gap end (2,913 before the change) | bench `workload`, `gaps_together` |
| coverage | 90% of lines and branches | 99.48% of lines, 99.01% of branches | CI rehearsal of `9192e68` |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | CI rehearsal of `9192e68` |
| size | about 42,000 cells (corrected plan: about 120,000) | 120,884 cells after synthesis of variant `s`; the size check passes | `synth_s`, `signoff_s_eco` |
| SRAM address and mask pins | 0.5 ns | variant `s_eco`: no address or mask pin over 0.5 ns at any corner; before the ECO two were over (0.518 and 0.508 ns at ss) | `signoff_s_eco`, `signoff_s_part` |
| global routing | without overflow | variant `s`: none, 2 antenna nets left after the repair | `grt_s5` |
| routed layout of the present RTL, before ECO | sign-off | detailed route to 0 violations; setup -3.269 ns at ss (83 endpoints), hold down to -0.118 ns (shift, ff), 820 pins over the slew limit at ss, 1 antenna net | `route_s`, `signoff_s_part` |
| routed layout of the present RTL, one ECO round (`s_eco`) | sign-off | **SIGNOFF FAIL**. Pass: size, placement, macros, grid, power (209.3 mW at tt), IR (0.21% with ideal supplies on the met5 pins), parasitics, routing, DRC (0), LVS, crossings, gatesim, the RTL and logic checks, every hold check (worst +0.020 ns, shift at ff); utilization 50.2%; mean clock arrival at ss 4.290, 4.263 and 4.623 ns. The record check fails, since `runs/signoff.csv` holds the figures of the previous layout. Miss: **setup -7.717 ns at ss** (100 endpoints; the round's gate clones of `u_bf1ii`, legalized up to 1.4 mm from their nets, made it worse than before the round), **194 pins over the slew limit at ss** and 9 over a capacitance limit (worst 5.818 ns, on the clone's net), **2 antenna nets**, **clock-pin slew 160.16 ps at tt** on `u_clock_reset.qtr_q` against 150 ps | `eco_s1d`, `signoff_s_eco` |
| routed layout of the present RTL, two ECO rounds (`s_eco_eco`) | sign-off | partial run (parasitics, placement, antenna, slack, electrical, clocks; routing stopped unfinished): placement passes, **0 antenna nets**, every hold check met; **setup -2.628 ns at ss** (42 endpoints, `u_bf1i/out_pos[5]` to `u_bf1ii/out_data[3]`), **491 pins over the slew limit at ss** and 21 over a capacitance limit (worst 9.143 ns at antenna diodes; load-split buffers of the setup repair among the worst capacitance pins), **clock-pin slew 162.09 ps at tt** on `qtr_q`; DRC, LVS, power and IR not run on it | `eco_s2`, `signoff_s_eco2_part` |
| clock | 75 MHz at ss, 1.60 V, 100 C | previous layout: setup +0.151 ns at ss, hold +0.073 ns (func) and +0.063 ns (shift) at ff | `signoff_r_eco4_rec` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um; previous layout 49.1% after routing, **missed** | `signoff_r_eco4_rec`, `timing_r_eco4` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | previous layout, **missed at ss**: 4.346, 4.200, 4.530 ns mean; at ff 1.580, 1.460, 1.573 ns | `timing_r_eco4` |
| skew | 0.6 ns within a domain and at crossings | previous layout: within clk_core 0.609 ns at ss (**missed**), every other figure met | `timing_r_eco4` |
| routing, DRC, LVS, antennas | clean | previous layout: clean, 0 antenna nets | `signoff_r_eco4_rec` |
| slew and capacitance | the kit's limits | previous layout: 0 pins over (SRAM address pins were then judged at 1.0 ns; worst 0.880 ns) | `signoff_r_eco4_rec` |
| static IR drop, power | 3% per rail | previous layout: 0.21% with ideal supplies on every met5 pin shape (the drop along the straps is about 1.3% more, doc/integration.rst); 196.5 mW at tt | `signoff_r_eco4_rec` |
| scan, hand-off views | eight balanced chains; views per mode and corner | previous layout: shift simulation passes; 12 of 12 views within tolerance | `scan_r_eco4`, `handoff_r_eco4` |

## Status

The RTL of commit `2772a6c` passes every RTL check that the project runs: the sign-off
command's design, bench (12 runs, now with a case for each mended defect), coverage and mutant
checks, every unit test and the four-state simulation. The mended defects, their causes and
the cases that show them are in `runs/port_defects.rst`. The layout of that RTL is routed and
has had two ECO rounds, but is not closed: setup, slew and one clock-pin slew miss
(see the first open items).

No release is declared, and the design is not signed off: only a sign-off run of the layout of
the present RTL can do that, after the ECO rounds that `make signoff` runs (an estimated six to
seven hours on 8 cores, from the times of the runs of variant `r`).

Closed:

* Specification, interface, unit interfaces and review tables (`doc/`), with the rules that a
  reader needed on resets, the burst map's lead and long intervals, the sample rate,
  register read-back, interrupts of sticky flags, the equalizer's step sizes for each
  constellation (a sweep of the reference model, `runs/eq_steps.txt`) and the drop along the
  met5 straps at the measured power.
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay in as
  listed misses).
* The RTL at full size with unit tests for every unit. Burst map entries are judged late at
  their handshake (an entry whose handshake comes at least one clk_core cycle before its first
  sample is in time) and queued per channel at once, 16 entries of bursts and long gaps a
  channel; burst windows of up to 65,534 samples and any distance ahead work; a channel comes
  back after the first long gap that follows an overflow; an estimation block is either
  accumulated whole or dropped whole; the second of two updates whose gaps end together
  finishes 2,421 cycles after the gap end; the RTL simulates each clk_core to divided-clock
  crossing as the balanced trees do; the equalizer's input reads 16 samples ahead.
* The top-level testbench: 12 runs (cases chained in some), all passing on the RTL; coverage
  99.48% of lines and 99.01% of branches; mutants 29 of 30 and 18 of 20.
* The SRAM address and mask pins are held to 0.5 ns by the flow and by sign-off (run-time
  Liberty copies with that limit); the placement of variant `s` holds them to 0.484 ns at ss.

Open:

* The layout of the present RTL. Variant `s` is built from synthesis with the flow of
  `bed25b2`: global routing without overflow (`grt_s5`), detailed route to 0 violations and
  1 antenna net (`route_s`, 62 minutes at 12 threads). Before any ECO round
  (`signoff_s_part`) it had setup -3.269 ns at ss, hold misses down to -0.118 ns, 820 slew
  pins over at ss and 1 antenna net; variant `r` stood at -0.160 ns and 1,280 slew pins at
  the same point. The worst paths run from `u_bf1i/out_pos` through `u_bf1ii`'s butterfly,
  whose cells lie far apart (wire buffers driving 300 to 600 fF on the path), and their
  launch comes from `clock_root_core_3`, whose root buffer drives 600 fF at 0.78 ns of slew.
* One ECO round (`s_eco`) took four tries (`eco_s1` to `eco_s1d`, `runs/runs.csv`): the
  legalization left resized cells on their neighbours, because the routed database holds
  5,275 cells as FIRM, which the detailed placement does not move; these are now released.
  The round then cut the slew pins from 820 to 194, removed every hold miss and brought the
  SRAM address pins under 0.5 ns, but setup went from -3.269 to **-7.717 ns**: the setup
  repair cloned 19 gates of `u_bf1ii`, and the legalization, which found no room beside
  their drivers, put three `mux2_2` clones 1,365 to 1,395 um from a pin of their nets. The
  net of `u_bf1ii/u_butterfly/_1767_` (an `o21ai_0`, now driving one of those clones over
  110 fF) reads 5.818 ns of slew and 5.02 ns of delay at ss. The ECO's setup repair no
  longer clones (`6eba47b`). A second round with that change (`eco_s2`, variant
  `s_eco_eco`) reached -2.14 ns in its repair estimate and -2.89 ns after the legalization;
  in it the slow-net pass's repeaters were again moved more than 10 um, many from places
  over the top SRAMs, where the straight line from a driver to its loads crosses the macros,
  so the cause fix is to place those repeaters beside the macros (not made). A partial
  sign-off run on it (`signoff_s_eco2_part`) reads setup -2.628 ns at ss, every hold check
  met, 0 antenna nets, but 491 slew pins at ss (worst 9.143 ns), more than after the first
  round; the repair's load-split buffers (`split20660`, 498.7 fF) are among the worst
  capacitance pins. DRC, LVS, power and IR have not been run on `s_eco_eco`, and its
  routing check was stopped unfinished.
* The clock pin of `u_clock_reset.qtr_q` reads 160.16 ps of slew at tt on `s_eco` and
  162.09 ps on `s_eco_eco` against 150 ps (144.7 ps before the rounds); sign-off's clocks
  check failed on it in `signoff_s_eco`, and it now has a pending row. Its cause has not
  been read.
* Insertion delay at ss, skew within clk_core at ss (0.609 ns) and utilization (49.1%) were
  missed on the previous layout; they stand in `signoff/pending` with those figures until
  variant `s` is measured.
* Slew margin on the pass-through bus (previous layout): `pt_out[105]` and `pt_out[110]`
  read 0.99 ns at ss against 1 ns; placing the output buffers at the east edge is the cause
  fix, not made.
* Weaknesses found while mending and not mended (`runs/port_defects.rst`): `hit_fetch` can set
  the overflow flag without an overwrite at very low or paused input rates (found by reading
  the RTL, not reproduced); an illegal burst entry that starts inside a long gap holds its
  channel's windows until the next long gap; a `sym_ready` stall that stops just short of an
  overflow can leave the 16-entry queue full, so that entries wait for `map_ready`.
* Mutants: two survivors (the lock synchronizer's second stage without reset, `since_gap`
  without reset) are equivalent at the ports by reasoning that no tool has proved; a third
  changes only the order between channels, which the interface leaves free.
* Sign-off's gate-level simulation updates the divider flops in the same scheduling region as
  every other flop, so on a netlist the clk_core to divided-clock crossings are taken one
  cycle earlier than on the RTL and in silicon. The bench is built to pass with either timing,
  which was shown on the RTL with the old clock model; `gatesim` has not run on a netlist of
  the present RTL.
* The bench's runs take about 57 s, over the 40 s that the sign-off command notes as making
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
| `make ci` | the test command: model and unit tests, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage (`build/flow/`), one database saved per stage; `make grt` stops after global routing |
| `make signoff` | the flow to GDS, then four ECO rounds, each on the extraction of the round before, then on the last ECO variant `signoff run` in full, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views (several hours on 8 cores) |
| `make eco` | the ECO stage on the routed database of `FLOW_VARIANT`, written as variant `FLOW_VARIANT_eco` with its GDS: hold repair in shift mode at each corner, then slew, capacitance, setup and hold in func, the detailed route of the changed nets, antenna rounds and fill (see Status) |
| `make handoff` | GDS, LEF, netlist, SPEF of each corner, a timing view for each mode at ss, tt and ff, the constraints and the crossing and clock reports (`build/handoff/`), then `make check-views` |
| `make check-views`, `make test-check-views` | compare each timing view with flat timing of the routed block; show that the check refuses two wrong views |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
