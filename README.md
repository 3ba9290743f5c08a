# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![routed layout of variant i: the six column memories, the input row under the framer, cells and fillers in grey](runs/images/routed_i_small.png)

## Targets and results

RTL freeze is declared at commit `9817781`. Two layouts stand behind the figures.

* Variant `j` is the current RTL, with the timing changes made after the freeze from the
  placed timing report (RTL of commit `762aed6`), on the column floorplan of commit `2b7370e`
  and the flow of commit `8d4ba4a`. It has been taken through the clock tree and global
  routing (runs `cts_j` and `grt_j`, run record "Placed timing at the slow corner"). Placed timing, size and the
  clock tree's figures before routing come from it, and bench, coverage and mutant figures
  from `signoff_int` and `signoff_mut` on the same RTL.
* Variant `i` is the frozen RTL, built with the flow of commit `a035789` (detailed route
  bounded at five iterations) and judged by the full sign-off run `signoff_full_i` on the
  repository at commit `74b1097` (run record "Full sign-off run"). Routed, DRC, LVS, IR
  drop, power and every other sign-off figure come from it, until variant `j` is routed.

Runs are listed in `runs/runs.csv`, with records in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| clock, placed | 75 MHz at ss, 1.60 V, 100 C, within about 5% of each period before routing | after the tree at ss: worst setup slack -0.38 ns in clk_core (one endpoint), +2.55 ns in clk_half, +4.58 ns in clk_qtr; shift mode +2.47 ns. After global routing and repair: setup +0.03 ns at ss, hold +0.09 ns at ff; shift-mode hold -0.20 ns at ff | `cts_j`, `grt_j` |
| clock, routed | 75 MHz at ss, 1.60 V, 100 C | frozen RTL: worst setup slack -12.35 ns at ss in the equalizer's taps (clk_half), 1,818 of 27,492 endpoints; hold -0.165 ns at ss and -0.133 ns at ff at `mem_reorder`'s write data | `signoff_full_i`, slack |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload` |
| equalizer | a symbol every 3 clk_half cycles | 3.02: three cycles a symbol and one start cycle for each busy period | bench `workload`, `signoff_int` |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_int` |
| size | about 42,000 cells | 118,778 cells at 6 taps (frozen RTL 122,389) | `synth_j`, `signoff_size_j` |
| outline | 1.3:1 at 46% | 3,079.24 x 2,369.12 um core | `cts_i`, clock report |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | at ss 5.01, 5.24 and 5.18 ns mean (clk_core, clk_half, clk_qtr); at ff 1.85 ns. Variant `j` after the tree, placement parasitics: 4.96, 5.37 and 4.93 ns at ss | `signoff_full_i` parasitics, clock report; `cts_j` |
| skew | 0.6 ns within a domain and at crossings | at ss 1.26 ns within clk_core and 0.76 ns within clk_half, 0.05 ns within clk_qtr; within 0.6 ns at ff and at every crossing. Variant `j` after the tree: 1.77 ns within clk_core at ss, between `mem_in0`'s read clock and an engine register | `signoff_full_i` parasitics, clock report; `cts_j` |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing leaves 119 tracks of overflow at four macros' pin edges (126 in variant `j`, run `grt_j`); the detailed route, bounded at five iterations, leaves 3,960 violations in the dense equalizer; LVS finds 142 shorts and no opens | `grt_i3`, `route_i3`, `signoff_full_i` |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass; `electrical` fails (9,770 pins over the slew limit at ss) | `signoff_full_i` |
| static IR drop | 3% per rail | 0.21% on VDD, 0.20% on VSS, with ideal supplies on every met5 pin shape | `signoff_full_i` |
| power | (reported) | 167.3 mW on the workload at tt, 77.6 mW of it in the SRAMs | `signoff_full_i` |
| scan | eight balanced chains | eight chains of 1,532 or 1,533 flops; a pattern shifts through every chain of the final netlist | `make scan-shift` on `route_i3` |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_int`, `signoff_mut` |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_mut` |

## Status

The design is not signed off. Placed timing at ss now comes within 0.38 ns of the clk_core
period and meets clk_half and clk_qtr (run `cts_j`). A full sign-off run in both modes at
ss, tt and ff has run on the routed layout of variant `i`, built from the frozen RTL before
the timing changes, and every miss stands in `signoff/pending` with its figure. That layout
is a first pass: its detailed route was stopped at five iterations, so routing, DRC (922
violations of the kit's deck) and LVS (142 shorts) fail on what it left.

Closed:

* Specification, interface, unit interfaces and the review table (`doc/`).
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit.
* RTL freeze at `9817781`: after it an RTL change needs a reason from a report, a review or
  a failing test.
* The top-level testbench: 12 runs, all passing on the RTL; coverage and mutants pass and
  join CI. Three faults of the bench that only random start states show (a falling edge
  counted at time 0, and the power-up content of `mem_avg` taken as 0 in two places) are
  fixed (run record "Gate-level bench and the netlist checks before routing"). With them the
  bench passes on the synthesized and the final netlist from three random starts and all
  ones (`gatesim`, 24 of 24, run `signoff_gatesim_i`; the full run had 16 of 24 before the
  last fix).
* Outline set from the measured placed area, the memories in two columns along the core's
  west and east edges and the input buffers in one row under the framer.
* Scan: eight chains stitched by location with lockup latches; the scan shift simulation
  passes on the final netlist.
* The layout to GDS, with fill on the kit's fill layers, tap cells in the short rows beside
  `mem_in0`, and a full sign-off run (`make signoff` runs all of it from a clean checkout).
* Placed timing within about 5% of each period at ss with scan flops, clock gates, derates
  and uncertainty: -0.38 ns in clk_core at one endpoint, +2.55 ns in clk_half, +4.58 ns
  in clk_qtr, +2.47 ns in shift mode (run `cts_j`). The equalizer's feedforward update is
  delayed by one symbol, so that no slot uses both sides of a tap multiplier, and the
  engine, estimator, twiddle and drain paths start from registers (run record "Placed
  timing at the slow corner"). The flow repairs setup over every violating endpoint.
* Own checks, each seen to fail on a bad input: four-state simulation after reset
  (`make test-fourstate`, in CI), crossing report and clock report
  (`make timing-reports`), scan shift simulation (`make scan-shift`, `make test-scan`,
  about 18 minutes each, outside CI).

Open (each with its figure in `signoff/pending`):

* Routed timing. Variant `j` is not routed yet, so the sign-off slack row still holds the
  frozen RTL's -12.35 ns at ss in the equalizer's taps (variant `i`). After global
  routing, variant `j` meets setup at ss and functional hold at ff and ss, with placement
  parasitics, but misses shift-mode hold at ff by up to 0.20 ns at 458 endpoints, which the
  flow's repair against the functional clocks does not see (run `grt_j`). Global routing
  leaves 126 tracks of overflow at the column memories' pin edges, so the detailed route
  was not started.
* Routing. The detailed route was bounded at five iterations and leaves 3,960 violations,
  nearly all in the equalizer's region, where cells stand at 70 to 76% of the row area
  (run record "Detailed routing of the column floorplan"); twelve iterations had reached 884,
  each slower than the last. The routing, DRC and LVS checks fail on what it left. Antennas
  are not repaired (886 nets). Global routing leaves 119 tracks at four macros' pin edges.
* Slew and capacitance at ss (9,770 pins), and clock slew at tt: repair was not rerun after
  routing.
* The clock tree misses the insertion target at ss (5.0 to 5.2 ns against 3.5 and 4.0 ns)
  and the skew target within clk_core and clk_half; the port registers' clock arrivals
  spread by up to 4.65 ns (`clocks`).
* The rtl check pairs the wrong elements of one-bit arrays, whose bits synthesis numbers the
  other way. Packed declarations passed it on a fresh synthesis (run `rtl_names`) and are
  now in the RTL; the check has not yet run on a final netlist of variant `j`.
* The equalizer's measured rate is 3.02 clk_half cycles a symbol against 3. A symbol is
  accepted in the cycle after its second sample arrives, so each busy period counts one
  cycle more than three a symbol. Taking the sample straight from the input FIFO removes it,
  but lengthens the path from the FIFO's clk_core registers from 7.4 to 12.3 ns in the unit
  netlist, too much for one core cycle, so it was not taken.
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
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow by stage (`build/flow/`), one database saved per stage; `make grt` stops after global routing |
| `make signoff` | the flow to GDS, `signoff run` in full, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views |
| `make handoff` | GDS, LEF, netlist, SPEF and a timing model for each mode and corner, with the constraints (`build/handoff/`) |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
