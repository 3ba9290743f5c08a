# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![placed layout](runs/images/placed_small.png)

## Targets and results

Figures come from commit `cbb909f` unless the run names another; later commits change
only documents, tests and checks, not the RTL or the flow settings. Runs are
listed in `runs/runs.csv`, with records in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | not yet measured on a repaired placement; no-wire estimates: -0.84 ns in clk_core (before the equalizer's last rework), +1.44 ns in the equalizer at 6 taps | `runs/logic_sta.rst` |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3.02 | bench `workload` |
| notch update | at most 2,500 core cycles | 2,240 (uncontended 1,547) | bench `workload` |
| buffers with both gaps ending together | no sample lost | channel 1 peaks at 349 of 512 samples | bench `r4_gaps` |
| size | about 42,000 cells | 128,568 cells, 1.12 mm2 at 6 taps | `synth_final`, `runs/first_synthesis.rst` |
| outline | 1.3:1 at 46% | 2,655 x 2,043 um core, 59.3% at the plan's outline | `gp_final` |
| layers | signals met1 to met4, supply met4 and met5 at 180 um | held by the floorplan check | `gp_final` |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass | `signoff --early` |
| insertion delay, skew | 3.5, 4.0, 0.6 ns | no clock tree yet | |
| static IR drop | 3% per rail | not run; the met5 straps alone drop about 0.7% by hand | |

## Status

The design is not signed off. What stands:

* Specification, interface, unit interfaces and the review table (`doc/`).
* The reference model, bit-exact at the ports, and its tests (52 pass; 4
  expected failures stay in as listed misses).
* The whole RTL at full size, with unit tests for every unit.
* The top-level testbench, written from the specification: 12 runs, all
  passing, about 35 s together; 27 of 30 mutants over all modules are
  caught and 16 of 20 in control logic (seven survivors are listed in
  `runs/bench.rst`).
* Constraints for both modes; `signoff --early` passes on the placed
  database.
* The flow through global placement on the designed floorplan, with the
  CI checks.

Open (each with its figure in `signoff/pending`):

* Timing after placement. `repair_design` on the placed netlist did not
  finish within an hour, so there are no repaired placed timing figures;
  the slow-corner estimate without wires is -0.84 ns.
* Size: 128,568 cells and 1.12 mm2 against about 42,000 and 0.50 mm2, at
  the smallest tap count. The equalizer alone is 72,000 cells: its three
  Booth multipliers a tap keep one symbol every three cycles, training
  included, where one multiplier a tap (about 29,800 cells at 8 taps)
  needed 12 cycles after each training symbol and let the input buffers
  overrun.
* Utilization at the plan's outline is 59.3%, above 46%; until the outline
  is set at RTL freeze the floorplan check holds it only to a placeable
  62%.
* Cell positions on the global placement (clock reach, keep-outs,
  pass-through channel) are reported but not judged until the placement
  is legal.
* The equalizer's measured rate is 3.02 clk_half cycles a symbol.
* Not started: scan stitching, clock tree, routing, GDS, the full
  sign-off run, the crossing report, coverage, the four-state simulation
  and the insertion and skew script. The design is one level, so flat
  timing across a hierarchy does not apply.
* The locked size limit (`cells = 84000`) is twice the requirements'
  estimate of 42,000 and is listed as a misstatement.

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
tools are present.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make place` | synthesis, floorplan, power grid and placement (`build/flow/`) |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
