# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant r_eco_eco_eco_eco routed: the six column memories at the west and east edges, the two input memories in a row under the framer, the logic region between the columns, and the met5 straps across the die](runs/images/routed_r_eco4_small.png)

## Targets and results

The figures come from variant `r_eco_eco_eco_eco` and the full sign-off run
`signoff_r_eco4_rec` on it (`make signoff-run FLOW_VARIANT=r_eco_eco_eco_eco RECORD=--record
SIGNOFF_OUT=build/signoff_r_eco4_rec`, sign-off configuration and pending list of commit
`7afbb42`, main figures in `runs/signoff.csv`), which reads **SIGNOFF PASS**: 29 checks pass,
none fails, and frozen, rebuilt, levels, faults and record do not apply. The own clock and
crossing reports (`make timing-reports`, run `timing_r_eco4`), the scan shift (`scan_r_eco4`)
and the hand-off views (`make handoff`, run `handoff_r_eco4`) were run on the same database
with the parasitics of `signoff_r_eco4_par`, an extraction of it by the same sign-off command.

The variant is variant `r` (RTL of commit `762aed6`, RTL freeze at `9817781`, flow of commit
`1d075d7`, rebuilt from synthesis in run `rebuild_r`) after four rounds of the ECO stage on the
routed database, each on the extraction of the round before: `eco_r4` (ECO code of `36f3b07`),
`eco_r6` (`131c0d7`), `eco_r8` (`d35ddc2`) and `eco_r9` (`fce400f`); their records are in
`runs/eco_r.rst`. `make signoff` runs the same four rounds with the ECO code of HEAD, so a
clean rebuild does not give this layout bit for bit; that rebuild has not been run.

Sign-off passes, but the own clock report misses three of the requirements' targets:
insertion delay at ss, skew within clk_core at ss (by 0.009 ns) and the utilization. They
stand as the project's own rows in `signoff/pending`, and no release is declared (see Status).
Runs are listed in `runs/runs.csv`, with records in `runs/`, each with the commit it was built
from. Earlier figures: variant `r` without the ECO in `runs/signoff_r_route.rst`, `p` in
`runs/signoff_p_route.rst`, `n`, `m` and `k` in their records, and `i` (the frozen RTL) in
`runs/signoff_full.rst`.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | setup met at every corner in func (+0.151 ns at ss, in the spectral estimator) and shift (+2.241 ns at ss); hold met in func (+0.073 ns at ff) and shift (+0.063 ns at ff) | `signoff_r_eco4_rec`, slack; `runs/reports/worst_paths_r_eco4.rst` |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload`, `signoff_r_eco4_rec` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog, from the symbol port (`eq_symbol_cycles`); 3 at the equalizer input with the RTL-only probe; 3.02 as the busy-period mean | bench `workload`, `signoff_r_eco4_rec`, run record "Top-level testbench" |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_r_eco4_rec` |
| size | about 42,000 cells (corrected plan: about 120,000) | 118,770 cells at 6 taps; the size check passes | `signoff_r_eco4_rec` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (the specification's area and aspect goals pass); utilization 49.1% after routing, **missed** (46% +/- 1) | `signoff_r_eco4_rec`, `runs/reports/clocks_routed_r_eco4.rst` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | mean clock arrival at the registers with extracted parasitics, **missed at ss**: clk_core 4.346 (3.874 to 4.603), clk_half 4.200 (3.970 to 4.464), clk_qtr 4.530 (4.450 to 4.561) ns; at tt 2.358, 2.196, 2.365 ns (view sessions' mean arrival); at ff 1.580, 1.460, 1.573 ns | `timing_r_eco4`, `runs/reports/clocks_routed_r_eco4.rst`; tt from `handoff_r_eco4` |
| skew | 0.6 ns within a domain and at crossings | at ss within clk_core 0.609 ns (**missed**), clk_half 0.494, clk_qtr 0.111 ns; at the crossings at most 0.525 ns (clk_core to clk_half). At ff every figure within 0.255 ns. Own clock report at ss and ff only | `timing_r_eco4`, `runs/reports/clocks_routed_r_eco4.rst` |
| crossings | every path class between and within the three clocks timed, no multicycle | every class meets setup and hold at ss and ff (worst setup between clocks +1.166 ns clk_core to clk_half at ss, worst hold +0.398 ns clk_qtr to clk_core at ff); no multicycle path | `timing_r_eco4`, `runs/reports/crossings_routed_r_eco4.rst` |
| clock slew | 150 ps at register clock pins at tt | met (126.6 ps); port registers within 0.449 ns of the mean arrival at ss (0.5 ns limit) | `signoff_r_eco4_rec`, clocks |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing without overflow; detailed route to 0 violations, also after each ECO round; sign-off's routing check passes | `rebuild_r`, `eco_r9`, `signoff_r_eco4_rec` |
| DRC, LVS | clean | DRC by the kit's deck clean (metal density not checked); LVS clean | `signoff_r_eco4_rec` |
| antennas | none | 0 nets | `signoff_r_eco4_rec`, antenna |
| slew and capacitance | the kit's limits | 0 pins over at ss, tt and ff in both modes (worst 0.880 ns, an SRAM address pin at ss; two `pt_out` ports at 0.99 ns in an own session on the same extraction); capacitance and fanout within every limit | `signoff_r_eco4_rec`, electrical; `runs/eco_r.rst` |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained` and `exceptions` pass | `signoff_r_eco4_rec`, CI |
| static IR drop | 3% per rail | 0.21% (3.7 mV), with ideal supplies on every met5 pin shape | `signoff_r_eco4_rec` |
| power | (reported) | 196.5 mW (SRAMs 77.6 mW, clock 46.8 mW, leakage 0.12 mW) on the workload at tt | `signoff_r_eco4_rec` |
| scan | eight balanced chains | eight chains of 1,609 or 1,610 flops; a 1,650-bit pattern shifts through every chain of the final netlist (3,268 cycles, Icarus) | `make scan-shift FLOW_VARIANT=r_eco_eco_eco_eco` (`scan_r_eco4`) |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_r_eco4_rec`, CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_r_eco4_rec`, CI |
| logic checks | rtl, equiv, structure, gatesim | rtl, equiv, structure and gatesim (24 of 24) pass on the final netlist | `signoff_r_eco4_rec` |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, reports | all written; 12 of 12 timing views within tolerance of flat timing (2,136 port checks each); the check refused both wrong views | `handoff_r_eco4` |

## Status

The recorded full sign-off run `signoff_r_eco4_rec` of variant `r_eco_eco_eco_eco` reads
**SIGNOFF PASS**. The project's own clock report on the same layout misses the requirements'
insertion delay at ss, skew within clk_core at ss and the utilization target; these are listed
in `signoff/pending` as the project's own rows, so the design does not meet every target of
the requirements. No release is declared: release 1.0 calls for one `make signoff` from a
clean checkout of the release commit, which rebuilds the flow and the four ECO rounds (an estimated six
to seven hours on 8 cores, from the times of runs `rebuild_r`, `eco_r4` to `eco_r9` and
`signoff_r_eco4_rec`), and that has not been run. `signoff run --release` has not
been run either.

Closed:

* Specification, interface, unit interfaces and four review tables (`doc/`), the third and
  fourth on the floorplan and the clock distribution (C1 to C12, D1 to D11).
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit; RTL freeze at `9817781`.
* The top-level testbench: 12 runs, all passing on the RTL and, by `gatesim`, on the final
  netlist. Coverage and mutants pass and join CI.
* The floorplan: memories in two columns and an input row, every macro's top edge on the
  router's grid, the channels between stacked memories kept free of logic (global routing
  without overflow at density 0.44), and no row piece without a tap.
* Routing, DRC, LVS and antennas: the detailed route reaches 0 violations, each ECO round
  routes to 0, and sign-off's routing, drc, lvs and antenna checks pass.
* Timing: setup and hold in func and shift at ss, tt and ff on the extracted parasitics of
  the final layout, after four ECO rounds (shift-mode hold repair at each corner, top-branch
  balance of the clock trees, slow-net mending, setup and hold repair).
* Slew, capacitance and fanout within every limit at every corner in both modes.
* Port skew: every port register within 0.5 ns of its domain's mean arrival at ss.
* The clock distribution as specified: root multiplexers and root buffers fixed at the entry,
  every clock gate copied per leaf cluster, a tree built by script from the clock pins up,
  the top branches balanced in front of their root buffers and again on the extracted
  parasitics by the ECO; clock-pin slew at tt is met.
* Crossings: every class between the clocks meets setup and hold at ss and ff, with no
  multicycle path.
* The logic checks on the final netlist: rtl, equiv, structure and gatesim (24 of 24).
  Synthesis feeds bit 0 of the equalizer's newest feedback level from a constant, because
  every level is odd; the four registers are listed as recoded with the reference's bit 0.
* Scan: eight chains stitched by location with lockup latches; the shift simulation passes
  on the final netlist (run `scan_r_eco4`).
* Hand-off: `make handoff` writes the GDS, the LEF, a Liberty view for each mode at ss, tt
  and ff (each in a session of its own), the netlist, the SPEF of each corner, the SDC of each
  mode and the crossing and clock reports; `make check-views` compares every view with flat
  timing and is seen to fail on two wrong views. On the final layout (run `handoff_r_eco4`)
  12 of 12 views are within tolerance. Integration notes are in `doc/integration.rst`.

Open (each with its figure in `signoff/pending`):

* Insertion delay misses 3.5 and 4.0 ns at ss: means 4.346, 4.200 and 4.530 ns, latest
  registers 4.603, 4.464 and 4.561 ns; met at ff. The delay stages in front of the early root
  buffers bring every top branch to the latest one, and the ECO's balance step only takes
  stages off late branches.
* Skew within clk_core at ss: 0.609 ns against 0.6 ns, from `u_core_sync.stage2` (on the
  branch of `clock_root_core`, 0.124 ns after the earliest large branch in the balance step
  of `eco_r9`, under its threshold of 0.6 of a stage) to `u_weight_ola/reorder_w_en`; met at ff.
* Utilization 49.1% against 46% +/- 1: the outline is held by the specification's die area
  goal, and the cells grew past the 1.36 mm2 planned at RTL freeze through the clock tree,
  hold and slew repair and the ECO.
* Slew margin on the pass-through bus: `pt_out[105]` and `pt_out[110]` read 0.99 ns at ss
  against the 1 ns limit in an own session on the final extraction. Their output flops stand
  about 1.4 mm from the east edge, the wires run side by side, and each ECO round's route
  moved an unmended neighbour by up to 0.08 ns. Placing the output buffers at the east edge
  is the cause fix; it was not made.
* The recorded layout came from ECO rounds run at four commits; `make signoff` from a clean
  checkout (flow and four rounds with HEAD's code) has not been run, so no release.
* The equalizer's rate figure comes from the symbol port, where a late symbol can look like
  a backlog; the probe at the equalizer input is built only outside sign-off, because the
  sign-off rules refuse references into the design.
* The flow's detailed-route stage sets no placement padding for tie cells, so its antenna
  repair can legalize cells beside them (13 conb_1 within their padding in variant `r`); the
  kit's deck found no npc.2 error from it.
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
