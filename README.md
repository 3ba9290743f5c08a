# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant p routed: the six column memories at the west and east edges, the input row under the framer, the met5 straps across the die, the blocked north corners empty, and the spots that the detailed route left (white crosses)](runs/images/routed_p_small.png)

## Targets and results

RTL freeze is declared at commit `9817781`. The figures come from variant `p`: the current
RTL (RTL of commit `762aed6`) with the flow of commit `fe7a714`, which commits since then
leave unchanged up to the detailed route and finish: the memory columns and input row,
placement density 0.44 with the channels between stacked memories blocked for global
placement, rows without a tap dropped, the own clock tree built from the clock pins with a
root buffer for each top branch, delay buffers in front of the early root buffers
(`GRACKLE_BRANCH_BALANCE = 1`) and delay buffers that balance the three trees, leaf clock nets
on the default rule, setup repaired with a 0.25 ns margin, `repair_design` again on the global
route's parasitics, and the detailed route bounded at seven passes with one antenna round
after it. It was built from synthesis with 8 threads up to the tree and 14 threads from
global routing on (run `rebuild_p`), and judged by the full sign-off run `signoff_p_route`
(`make signoff-run FLOW_VARIANT=p RECORD=--record`, sign-off configuration of commit
`e09c144`, recorded in `runs/signoff.csv`) on the routed database, without the ECO stage.
The ECO stage was run twice on this layout and made it worse: the second run left 197 clock
nets open (runs `eco_p1`, `eco_p2`, sign-off run `signoff_p_eco`, `runs/eco_p.rst`).
Earlier figures of variant `n` are in `runs/signoff_n_route.rst`, of variant `m` in
`runs/signoff_m_route.rst`, of variant `k` in `runs/signoff_k_route.rst` and of variant `i`
(the frozen RTL) in `runs/signoff_full.rst`.

Runs are listed in `runs/runs.csv`, with records in `runs/`, each with the commit it was built
from.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | setup met in func at every corner (+0.055 ns at ss); functional hold met at ss, tt and ff (+0.008 ns at ff); in shift mode hold -0.156 ns at ss, -0.171 at tt, -0.145 at ff (31 to 68 endpoints, the worst from the input ports `smp0_data[13]` and `smp1_valid` into the sample framer) | `signoff_p_route`, slack |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload`, `signoff_p_route` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog, from the symbol port (`eq_symbol_cycles`); 3 at the equalizer input with the RTL-only probe; 3.02 as the busy-period mean | bench `workload`, `signoff_p_route`, run record "Top-level testbench" |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_p_route` |
| size | about 42,000 cells (corrected plan: about 120,000) | 118,770 cells at 6 taps; the size check passes | `signoff_p_route` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (the specification's area and aspect goals); utilization 49.0% after routing | `signoff_p_route`, `runs/reports/clocks_routed_p.rst` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | mean clock arrival at the registers with extracted parasitics: clk_core 4.41 (3.91 to 4.84), clk_half 4.32 (3.99 to 4.78), clk_qtr 4.50 ns at ss; 1.60, 1.51, 1.56 ns at ff | `signoff_p_par` parasitics, `runs/reports/clocks_routed_p.rst` |
| skew | 0.6 ns within a domain and at crossings | at ss: within clk_core 0.85, clk_half 0.73, clk_qtr 0.11 ns; at crossings 0.78 ns clk_core to clk_half, the other pairs within 0.56 ns. At ff every figure is met (within 0.33 ns). Own clock report, ss and ff only | `signoff_p_par` parasitics, `runs/reports/clocks_routed_p.rst` |
| crossings | every path class between and within the three clocks timed, no multicycle | every class between and within the clocks meets setup and hold at ss and ff on the routed layout (worst setup between clocks +1.18 ns clk_core to clk_half at ss, worst hold +0.264 ns into clk_core at ff) | `signoff_p_par` parasitics, `runs/reports/crossings_routed_p.rst` |
| clock slew | 150 ps at register clock pins at tt | met (124 ps); the clocks check passes every item, port registers within 0.5 ns of the mean arrival in func | `signoff_p_route`, clocks |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing without overflow; the detailed route, bounded at seven passes, left 55 violations by its own count; sign-off's routing check: 5 violations of the router's checker: 2 met1 spacing, 1 met4 spacing and 2 met2 shorts in the equalizer, one of them with the tree net `clock_core_branch4_7_out` | `rebuild_p`, `signoff_p_route` |
| DRC, LVS | clean | DRC by the kit's deck: 4 violations (3 met1 spacing in the equalizer's tap 0, 1 met4 spacing at `resp_wr_data[3]`; metal density not checked); LVS: 2 shorts in the equalizer's tap 4, one with the tree net `clock_core_branch4_7_out`, no open | `signoff_p_route` |
| antennas | none | 7 nets after the antenna round after detailed routing, two on SRAM address pins of `mem_resp` | `signoff_p_route`, antenna |
| slew and capacitance | the kit's limits | 1,108 pins over 1 ns at ss (98 at tt, 44 at ff), the worst 7.98 ns on one net of the equalizer's tap 3; one SRAM output pin over its capacitance limit (28.45 fF of 27.56) | `signoff_p_route`, electrical |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained` and `exceptions` pass | `signoff_p_route`, CI |
| static IR drop | 3% per rail | 0.21% (3.7 mV), with ideal supplies on every met5 pin shape | `signoff_p_route` |
| power | (reported) | 195.8 mW (SRAMs 77.6 mW, clock 46.8 mW, leakage 0.12 mW) on the workload at tt | `signoff_p_route` |
| scan | eight balanced chains | eight chains of 1,609 or 1,610 flops; a 1,650-bit pattern shifts through every chain of the routed netlist of variant `p` (3,268 cycles, Icarus), as it did for variant `n` and the ECO netlist of `p` | `make scan-shift FLOW_VARIANT=p` (`scan_p`) |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_p_route`, CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_p_route`, CI |
| logic checks | rtl, equiv, structure, gatesim | rtl, equiv, structure and gatesim (24 of 24) pass on the routed netlist | `signoff_p_route` |

## Status

The design is not signed off, and no release is declared, since only `SIGNOFF PASS` signs
the design off. The full sign-off run `signoff_p_route` of variant `p` reads SIGNOFF FAIL: 22 checks pass; antenna, slack and electrical are open under their pending rows; routing, lvs and drc fail on the detailed route's leftovers (5 router violations, 2 shorts, 4 spacing errors by the kit's deck), for which the pending list had no rows when the run started; and clocks, which passes every item of its own, fails only on its pending row, written for variant `n` and now removed.
Every miss stands in `signoff/pending` with its figure.

Closed:

* Specification, interface, unit interfaces and four review tables (`doc/`), the third and
  fourth on the floorplan and the clock distribution (C1 to C12, D1 to D11).
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit; RTL freeze at `9817781`.
* The top-level testbench: 12 runs, all passing on the RTL and, by `gatesim`, on the routed
  netlist. Coverage and mutants pass and join CI.
* The floorplan: memories in two columns and an input row, every macro's top edge on the
  router's grid, the channels between stacked memories kept free of logic (global routing
  without overflow at density 0.44), and no row piece without a tap (placement passes, and
  the early check at global placement in CI).
* Setup at every corner, and functional hold at ss, tt and ff, on the routed layout of
  variant `p`.
* The clock distribution as specified: root multiplexers and root buffers fixed at the entry,
  every clock gate copied per leaf cluster, a tree built by script from the clock pins up,
  the top branches balanced in front of their root buffers, and the three trees balanced on
  their mean arrival. The clocks check passes every item: clock-pin slew at tt, and port
  registers within 0.5 ns of the mean arrival in func (variant `n` missed at 0.63 ns).
* Crossings: every class between and within the clocks meets setup and hold at ss and ff.
* The logic checks on the routed netlist: rtl, equiv, structure and gatesim (24 of 24). Synthesis feeds bit 0 of the
  equalizer's newest feedback level from a constant, because every level is odd; the four
  registers are listed as recoded with the reference's bit 0.
* Scan: eight chains stitched by location with lockup latches; the shift simulation passes
  on the routed netlist of variant `p` (run `scan_p`).
* Hand-off: `make handoff` writes the GDS, the LEF, a Liberty view for each mode at ss, tt
  and ff (each in a session of its own), the netlist, the SPEF of each corner, the SDC of each
  mode and the crossing and clock reports; `make check-views` compares every view with flat
  timing and is seen to fail on two wrong views. Integration notes are in
  `doc/integration.rst`. On variant `p` (run `handoff_p`, with the parasitics of `signoff_p_par`): 12 of 12 views within tolerance (2,136 port checks each), and the check refused both wrong views.

Open (each with its figure in `signoff/pending`):

* Shift-mode hold: -0.156 ns at ss, -0.171 at tt and -0.145 at ff, at 31 to 68 endpoints,
  from the input ports `smp0_data[13]` and `smp1_valid` into the sample framer. The port
  budgets count from the mean clock arrival, and the capture registers' clocks arrive about
  0.5 ns after it; the hold repair before global routing sees the shift-mode ports only
  through the functional constraints.
* The ECO stage, which was to repair these, does not work on this layout. Its shift step,
  one corner to a session, repaired the shift-mode hold in its own view, but its detailed
  route reworks much of the block and leaves tree nets on the double-width rule in two
  pieces: sign-off found 197 of them open, with LVS opens, DRC minimum-area errors and wrong
  timing (run `signoff_p_eco`, `runs/eco_p.rst`), and a run without the antenna rounds left
  213 open (run `eco_p0`). `make signoff` therefore judges the routed database without it.
  The ECO now takes the double-width rule off before its route: in a trial of that (run
  `eco_p4`) the route reached 0 violations, but 34 tree nets were still open by the flow's
  extraction, so the ECO stays out of `make signoff`.
* Slew after routing: 1,108 pins over 1 ns at ss, the worst (7.98 ns) on one net of the
  equalizer's tap 3, one `xnor2_1` driving one load over 231 fF of detoured wire; one SRAM
  output pin over its capacitance limit; `scan_clk` meets the clock multiplexers with no
  buffer between. Antennas: 7 nets.
* Routing: the detailed route, bounded at seven passes, leaves 5 violations by sign-off's check, two of them met2 shorts that LVS finds too, one with a tree net.
* Insertion delay misses 3.5 and 4.0 ns at ss (4.41, 4.32 and 4.50 ns); met at ff. The delay
  buffers in front of the early root buffers bring every top branch to the latest one, so
  the mean insertion grew by about 0.4 ns against variant `n` (3.97, 4.01, 4.26 ns).
* Skew misses 0.6 ns at ss within clk_core (0.85 ns) and clk_half (0.73 ns) and from clk_core
  to clk_half (0.78 ns); met at ff.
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
| `make signoff` | the flow to GDS, `signoff run` in full on the routed database, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views; the ECO stage is left out (see Status). With `FLOW_VARIANT=p` and the thread counts of run `rebuild_p` (8 up to the tree, 14 after it) it rebuilds the layout of the figures above |
| `make eco` | the ECO stage on the routed database of `FLOW_VARIANT`, written as variant `FLOW_VARIANT_eco` with its GDS; it leaves tree nets open (see Status) |
| `make handoff` | GDS, LEF, netlist, SPEF of each corner, a timing view for each mode at ss, tt and ff, the constraints and the crossing and clock reports (`build/handoff/`), then `make check-views` |
| `make check-views`, `make test-check-views` | compare each timing view with flat timing of the routed block; show that the check refuses two wrong views |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
