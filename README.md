# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant k routed: the six column memories at the west and east edges, the input row under the framer, the met5 straps across the die, the blocked north corners empty, and the detailed route's remaining violations (white crosses) in the equalizer at the centre](runs/images/routed_k_small.png)

## Targets and results

RTL freeze is declared at commit `9817781`. The figures come from variant `k`, the current
RTL (the timing changes made after the freeze from the placed timing report, RTL of commit
`762aed6`) with the macro edges on the router's grid, a placement density of 0.50 and the own
clock tree with gate copies. It was rebuilt from a clean checkout on a new machine with the
flow of commit `fb15c4c`, the detailed route bounded at seven passes (run `route_kb`), and
judged by the full sign-off run `signoff_k_route` (`make signoff-run FLOW_VARIANT=k
RECORD=--record`, sign-off configuration of commit `d380afd`, recorded in
`runs/signoff.csv`). That run judged the routed database before the ECO stage. Earlier figures of variant `i` (the frozen RTL) are in `runs/signoff_full.rst`.

The flow has changed since that run (commit `87d33d6`, variant `m`): a placement density of
0.44 with the four channels between stacked memories blocked for global placement, a root
buffer for each top branch of clk_half, `repair_design` again after the clock tree (the
enables of the clock gate copies), and the test enable pins left out of the hold repair.
Variant `m` reached global routing without overflow, with 27 bins of 50 um over 65% density
for 73 (run `grt_m`, record "Variant m" in `runs/global_routing.rst`). The figures below are
not yet from variant `m`.

Runs are listed in `runs/runs.csv`, with records in `runs/`, each with the commit it was built
from.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | setup -2.88 ns at ss in func, in the FFT pipeline (243 of 30,559 endpoints); functional hold met at ss, tt and ff; shift-mode hold -0.15 ns at ss, -0.12 ns at ff (9 to 24 endpoints) | `signoff_k_route`, slack |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload`, `signoff_k_route` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog, from the symbol port (`eq_symbol_cycles`); 3 at the equalizer input with the RTL-only probe; 3.02 as the busy-period mean | bench `workload`, `signoff_k_route`, run record "Top-level testbench" |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_k_route` |
| size | about 42,000 cells (corrected plan: about 120,000) | 118,778 cells at 6 taps; the size check passes | `synth_j`, `signoff_k_route` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (the specification's area and aspect goals) | `signoff_k_route` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | mean clock arrival at the registers on port paths with extracted parasitics: clk_core 4.09, clk_half 4.61, clk_qtr 4.00 ns at ss; 2.24, 2.45, 2.12 ns at tt; 1.46, 1.59, 1.39 ns at ff | `signoff_k_route`, clocks; `cts_k` |
| skew | 0.6 ns within a domain and at crossings | at ss: worst pair 0.80 ns within clk_core (a register into mem_dly1's clock), 0.52 within clk_half, 0.11 within clk_qtr; up to 1.01 ns at crossings (clk_core to clk_half); at ff every figure within 0.6 ns (own clock report, extracted parasitics, ss and ff only). Sign-off's port-skew items fail only at the divider flop on the root, which is there by design and is now listed | `signoff_k_route` parasitics, `runs/reports/clocks_routed_k.rst` |
| crossings | every path class between and within the three clocks timed, no multicycle | every class between clocks meets setup and hold at ss and ff on the routed layout (worst setup +0.24 ns clk_core to clk_half at ss, worst hold +0.30 ns clk_half to clk_core at ff); within clk_core and clk_half setup misses as in the clock row | `signoff_k_route` parasitics, `runs/reports/crossings_routed_k.rst` |
| clock slew | 150 ps at register clock pins at tt | passes (sign-off's clock check): worst 129 ps | `signoff_k_route`, clocks |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing without overflow; detailed route bounded at seven passes, 1,232 violations left in two spots of the equalizer; sign-off's checker counts 912 rule violations (met1 377 shorts and 355 spacing, met2 108 and 58) and 211 shorts in the trace of the wires | `route_kb`, `signoff_k_route` |
| DRC, LVS | clean | DRC 293 violations of the kit's deck (m1.2 245, m2.2 36, ct.2 5, m1.1 4, three others), all from the route's leftovers; LVS 62 shorts and one open | `signoff_k_route` |
| antennas | none | 157 nets after detailed routing (1,507 before the repair after global routing) | `signoff_k_route`, antenna |
| slew and capacitance | the kit's limits | 15,881 pins over 1 ns at ss, the worst at the enables of the equalizer's clock gate copies; 57 over capacitance | `signoff_k_route`, electrical |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained` and `exceptions` pass | `signoff_k_route`, CI |
| static IR drop | 3% per rail | 0.21% (3.7 mV), with ideal supplies on every met5 pin shape | `signoff_k_route` |
| power | (reported) | 191.1 mW on the workload at tt (SRAMs 77.6 mW, clock 44.1 mW, leakage 0.12 mW) | `signoff_k_route` |
| scan | eight balanced chains | eight chains of 1,609 or 1,610 flops; a 1,650-bit pattern shifts through every chain of the routed netlist of variant `k` (3,268 cycles, Icarus) | `make scan-shift FLOW_VARIANT=k` (`scan_k`) |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_k_route`, CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_k_route`, CI |
| logic checks | rtl, equiv, structure, gatesim | rtl, equiv, structure and gatesim (24 of 24) pass on the routed netlist | `signoff_k_route` |

## Status

The design is not signed off, and no release is declared, since only `SIGNOFF PASS` signs
the design off. Variant `k` carries the current RTL to a routed layout and a GDS. The full
sign-off run `signoff_k_route` reads SIGNOFF FAIL: 21 checks pass (rtl, equiv, gatesim,
crossings, grid, macros, ir, power, goals and the rest), and routing, antenna, drc, lvs,
slack, clocks, electrical and placement fail. Placement failed outside the pending list,
because its row (one cell without a tap) was written after the run; the others were
listed. Every miss stands in `signoff/pending` with its figure.

Closed:

* Specification, interface, unit interfaces and three review tables (`doc/`), the third on
  the floorplan and the clock distribution (C1 to C12).
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit; RTL freeze at `9817781`.
* The top-level testbench: 12 runs, all passing on the RTL and, by `gatesim`, on the routed
  netlist of variant `k` from three random starts and all ones (24 of 24). Coverage and
  mutants pass and join CI.
* The floorplan: memories in two columns and an input row, every macro's top edge on the
  router's grid (global routing without overflow).
* The clock distribution as specified: root multiplexers and root buffers fixed at the entry,
  every clock gate copied per leaf cluster, and a tree built by script from the registers up.
  Clock-pin slew at tt passes the sign-off clock check on the routed layout.
* The logic checks on the routed netlist: rtl, equiv, structure and gatesim. Synthesis feeds
  bit 0 of the equalizer's newest feedback level from a constant, because every level is
  odd; the four registers are listed as recoded with the reference's bit 0 (runs
  `signoff_rtl_krtl`, `signoff_rtl_krtl_place`, `signoff_k_route`).
* Scan: eight chains stitched by location with lockup latches; the shift simulation passes
  on the routed netlist of variant `k`.
* Hand-off: `make handoff` writes the GDS, the LEF, a Liberty view for each mode at ss, tt
  and ff, the netlist, the SPEF of each corner, the SDC of each mode and the crossing and
  clock reports; `make check-views` compares every view with flat timing and is seen to fail
  on two wrong views (run record "Hand-off views of variant i"). Integration notes are in
  `doc/integration.rst`. The delivered views are still those of variant `i`.

Open (each with its figure in `signoff/pending`):

* Detailed routing: the route of variant `k` is bounded at seven passes and leaves 1,232
  violations, nearly all in two spots of the equalizer where the cells fill up to 79% of the
  rows. The DRC and LVS misses follow from these violations (run record "Detailed routing of
  the column floorplan"). Variant `m` (density 0.44, memory channels blocked) is the next
  layout to judge.
* At global placement of variant `m`, two cells lie in row pieces of 4 um beside the input
  memories that get no tap (`signoff run --early`, listed in `signoff/pending`).
* Setup at ss: -2.88 ns in the FFT pipeline between the first two butterflies.
* The enables of the equalizer's clock gate copies are unbuffered in variant `k` (26 ns slew
  at ss); variant `m` repairs them after the tree.
* Shift-mode hold after routing: -0.15 ns at 9 to 24 endpoints.
* The ECO stage (`make eco FLOW_VARIANT=k`) ran on the routed database. Its shift step
  repaired shift-mode hold at ff in its own view (-0.14 to +0.05 ns, 19 buffers). Its func
  step ended its repairs at -4.39 ns setup (the clock-gating checks of the gate copies) and
  -0.37 ns hold in its own two-corner view, and was stopped in its incremental global route
  to leave the machine to the sign-off run; no ECO database exists.
* Insertion delay misses 3.5 and 4.0 ns at ss: mean 4.09, 4.61 and 4.00 ns (clk_core,
  clk_half, clk_qtr) on the routed layout; met at ff. Skew misses 0.6 ns at ss within
  clk_core (0.80 ns) and at four crossings (up to 1.01 ns); met at ff. The own reports
  ran at ss and ff; tt is not in them.
* One cell in a short row beside `mem_in0` has no tap (placement, and the LVS open).
* The equalizer's rate figure comes from the symbol port, where a late symbol can look like
  a backlog; the probe at the equalizer input is built only outside sign-off, because the
  sign-off rules refuse references into the design.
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
| `make signoff` | the flow to GDS, the ECO stage, `signoff run` in full on the ECO's variant, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views |
| `make eco` | the ECO stage on the routed database of `FLOW_VARIANT`, written as variant `FLOW_VARIANT_eco` with its GDS |
| `make handoff` | GDS, LEF, netlist, SPEF of each corner, a timing view for each mode at ss, tt and ff, the constraints and the crossing and clock reports (`build/handoff/`), then `make check-views` |
| `make check-views`, `make test-check-views` | compare each timing view with flat timing of the routed block; show that the check refuses two wrong views |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
