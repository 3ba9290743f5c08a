# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![layout of variant i after the clock tree](runs/images/columns_cts_small.png)

## Targets and results

RTL freeze is declared at commit `9817781`. The layout figures come from variant `i` of the
flow: the frozen RTL, the column floorplan of commit `2b7370e`, the clock
tree of the flow of `861ac08`, and routing with the settings of commit `f1a6d61`. Bench,
coverage and mutant figures are from `9817781`. Runs are listed in `runs/runs.csv`, with
records in `runs/`. Figures marked "est." rest on placement parasitics or on the SRAMs'
typical view.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | worst setup slack -10.2 ns after the tree (est.), in the equalizer's taps (clk_half); -5.2 ns in clk_core, on a path into `mem_avg` (est.) | `cts_i`, crossing report |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3.02 | bench `workload` |
| notch update | at most 2,500 core cycles | 2,240 (uncontended 1,547) | bench `workload` |
| size | about 42,000 cells | 122,389 cells, 1.08 mm2 at 6 taps | `synth_frozen` |
| outline | 1.3:1 at 46% | 3,079.24 x 2,369.12 um core, 45.8% after the tree | `cts_i`, clock report |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | clk_core 5.25 ns mean (6.04 ns latest), clk_half 5.29 ns, clk_qtr 5.23 ns at ss (est.) | `cts_i`, clock report |
| skew | 0.6 ns within a domain and at crossings | 0.94 ns within clk_core, 0.88 ns within clk_half, 0.05 ns within clk_qtr; at most 0.56 ns at crossings (est.) | `cts_i`, clock report |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing leaves 119 tracks of overflow at four macros' pin edges; detailed routing was stopped after nine iterations at 1,718 violations, still falling, with no GDS | `grt_i3`, `route_i` |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass after the tree; `placement` fails on 3 cells beside `mem_in0` more than 15 um from a tap | `signoff --early` on `cts_i` |
| static IR drop | 3% per rail | not run | |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff --only mutants` |

## Status

The design is not signed off. The column floorplan of variant `i` reached detailed routing,
which was stopped unfinished while its violations were still falling, so no GDS and no full
sign-off run exist yet.

Closed:

* Specification, interface, unit interfaces and the review table (`doc/`).
* The reference model, bit-exact at the ports (52 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit. The equalizer's area work
  (6,800 cells fewer at the same cycles and results) brings the synthesized size within
  the locked bar; the weighting's products are pipelined (13.4 ns to 7.7 ns without
  wires).
* RTL freeze at `9817781`: after it an RTL change needs a reason from a report, a review or
  a failing test.
* The top-level testbench: 12 runs, all passing; coverage and mutants pass and join CI.
  The three surviving mutants are shown unobservable at the ports in the bench's run record.
* Outline set from the measured placed area (3,079.24 x 2,369.12 um core in a 3,099.48 x
  2,390.88 um die). The six memories other than the input buffers stand in two columns
  along the core's west and east edges, so that the logic lies in one region: the plan's
  three full-width rows sent routes over the macros and global routing never converged
  (run record "Global routing").
* Scan: every flop is a scan flop, eight chains of 1,532 or 1,533 flops are stitched by
  location on the global placement with lockup latches, and the floorplan check traces
  them through repair buffers.
* Own checks, each seen to fail on a bad input: four-state simulation after reset
  (`make test-fourstate`, in CI), crossing report and clock report
  (`make timing-reports`), scan shift simulation (`make scan-shift`, `make test-scan`,
  about 18 minutes each, outside CI).

Open (each with its figure in `signoff/pending`):

* Timing. The equalizer's tap paths are about 37 ns against the 26.7 ns clk_half period at
  ss after the tree. The tap multipliers serve both the filter and the update slot, so a
  path through both exists that no slot uses. Pipelining inside the slot got the unit to
  -1.4 ns without wires but cost 19,000 cells, beyond the size bar, and was not taken (run
  record "Equalizer paths against clk_half"). The next step is a proof that the slots keep
  those paths apart, or separate update multipliers with the size that follows. clk_core
  misses by 5.2 ns on a path into `mem_avg` (estimated).
* The clock tree misses the insertion target (5.3 ns mean against 3.5 and 4.0 ns) and the
  skew target within clk_core and clk_half (0.94 and 0.88 ns against 0.6 ns). Each clock
  gate starts a second tree at a leaf of its parent tree (run record "Clock tree").
  Skew at every crossing is within 0.6 ns.
* Routing. Global routing of the column floorplan leaves 119 tracks of overflow, all in the
  gcells at the pin edges of four macros, and detailed routing was run on it (run record
  "Global routing"). Antennas are not repaired in this pass, because the repair's own
  incremental route stops on that overflow.
  Detailed routing fell from 110,073 violations after the first iteration to 1,718
  after nine, mostly met1 shorts and spacing, and was stopped unfinished (run record
  "Detailed routing of the column floorplan"). Three cells beside `mem_in0` stand more than
  15 um from a tap.
* Full sign-off. `signoff run` in full, in both modes at ss and ff, has not run on a routed
  layout; nor have IR drop, the hand-off views (`make signoff`, `make handoff`) and the scan
  shift simulation on the final netlist.
* The equalizer's measured rate is 3.02 clk_half cycles a symbol against 3.
* The locked size limit (`cells = 84000`) is twice the requirements' estimate of 42,000
  and is listed as a misstatement.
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
tools are present. `make signoff` takes several hours on 8 cores.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage (`build/flow/`), one database saved per stage |
| `make signoff` | the flow to GDS, `signoff run` in full, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views |
| `make handoff` | GDS, LEF, netlist, SPEF and a timing model for each mode and corner, with the constraints (`build/handoff/`) |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
