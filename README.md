# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant r routed: the six column memories at the west and east edges, the input row under the framer, the met5 straps across the die and the blocked north corners empty](runs/images/routed_r_small.png)

## Targets and results

**Latest result.** Three ECO rounds on the routed database of variant `r` (runs `eco_r4`,
`eco_r6` and `eco_r8`, `runs/eco_r.rst`) gave variant `r_eco_eco_eco`. Its recorded full
sign-off run `signoff_r_eco3_rec` (`make signoff-run FLOW_VARIANT=r_eco_eco_eco
RECORD=--record`, configuration and pending list of commit `5e58afc`, figures in
`runs/signoff.csv`) read **SIGNOFF FAIL**: 28 checks pass, among them slack (setup and hold
met in func and shift at ss, tt and ff), clocks, antenna (0 nets), routing, drc and lvs, and
electrical fails on one pin, the port `pt_out[116]` at 1.033 ns against the 1 ns slew limit at
ss. That pin had no pending row when the run started; `signoff/pending` now lists it. The run
before it, `signoff_r_eco_eco_rec` on variant `r_eco_eco` (two rounds), read SIGNOFF OPEN with
only electrical open (30 slew pins at ss). The own clock report on `r_eco_eco`
(`make timing-reports`, run `timing_r_eco_eco`) reads mean insertion at ss of 4.37, 4.27 and
4.53 ns (still over 3.5 and 4.0) and skew at ss of 0.62 ns within clk_core (over 0.6), 0.48 ns
within clk_half and 0.53 ns from clk_core to clk_half. The design is not signed off. The table
below still gives the figures of variant `r` without the ECO (run `signoff_r_route`), and was
not brought up to these runs; hand-off views were not written from the ECO variants.


RTL freeze is declared at commit `9817781`. The figures come from variant `r`: the current
RTL (RTL of commit `762aed6`) with the flow of commit `1d075d7`, which later commits leave
unchanged up to the finish stage. Against variant `p` its flow puts a port buffer on
`scan_clk` at the clock root, gives the hold repair before global routing the shift-mode
budgets of the input ports, runs the slew repair after global routing in every case, and
bounds the detailed route at 20 passes with up to three antenna rounds after it. It was built
from synthesis on an empty build folder with 8 threads up to the detailed route and 10 for
the finish stage (run `rebuild_r`), and judged by the full sign-off run `signoff_r_route`
(`make signoff-run FLOW_VARIANT=r RECORD=--record SIGNOFF_OUT=build/signoff_r_route`, sign-off
configuration and pending list of commit `57adc02`, recorded in `runs/signoff.csv`) on the
routed database, without the ECO stage (see Status). The own clock and crossing reports
and the hand-off views use the parasitics of the trial run `signoff_r` on the same database.
Earlier figures of variant `p` are in `runs/signoff_p_route.rst`, of variant `n` in
`runs/signoff_n_route.rst`, of `m` in `runs/signoff_m_route.rst`, of `k` in
`runs/signoff_k_route.rst` and of `i` (the frozen RTL) in `runs/signoff_full.rst`.

Runs are listed in `runs/runs.csv`, with records in `runs/`, each with the commit it was built
from.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | setup -0.160 ns at ss at 4 endpoints in the spectral estimator, met at tt and ff; functional hold met at ss, tt and ff (+0.075 ns at ff); shift-mode hold met at ss (+0.053 ns), -0.094 ns at tt and -0.129 ns at ff (4 and 16 endpoints, from `u_reg_port/thresh[5]` into the notch designer) | `signoff_r_route`, slack |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload`, `signoff_r_route` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog, from the symbol port (`eq_symbol_cycles`); 3 at the equalizer input with the RTL-only probe; 3.02 as the busy-period mean | bench `workload`, `signoff_r_route`, run record "Top-level testbench" |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_r_route` |
| size | about 42,000 cells (corrected plan: about 120,000) | 118,770 cells at 6 taps; the size check passes | `signoff_r_route` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (the specification's area and aspect goals); utilization 49.0% after routing | `signoff_r_route`, `runs/reports/clocks_routed_r.rst` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | mean clock arrival at the registers with extracted parasitics: clk_core 4.45 (3.91 to 5.04), clk_half 4.35 (4.02 to 4.76), clk_qtr 4.52 ns at ss; 1.61, 1.51, 1.57 ns at ff | `signoff_r` parasitics, `runs/reports/clocks_routed_r.rst` |
| skew | 0.6 ns within a domain and at crossings | at ss: within clk_core 0.94, clk_half 0.71, clk_qtr 0.11 ns; at crossings 0.96 ns clk_core to clk_half, the other pairs within 0.56 ns. At ff every figure is met (within 0.40 ns). Own clock report, ss and ff only | `signoff_r` parasitics, `runs/reports/clocks_routed_r.rst` |
| crossings | every path class between and within the three clocks timed, no multicycle | every class between the clocks meets setup and hold at ss and ff on the routed layout (worst setup between clocks +0.989 ns clk_core to clk_half at ss, worst hold +0.218 ns clk_half to clk_core at ff); within clk_core setup misses at ss (-0.160 ns) | `signoff_r` parasitics, `runs/reports/crossings_routed_r.rst` |
| clock slew | 150 ps at register clock pins at tt | met (127 ps); port registers within 0.5 ns of the mean arrival at tt and ff, but at ss three clk_core port registers lie further, `div_sync_q` 0.559 ns after the mean | `signoff_r_route`, clocks |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing without overflow; detailed route to 0 violations; sign-off's routing check passes | `rebuild_r`, `signoff_r_route` |
| DRC, LVS | clean | DRC by the kit's deck clean (metal density not checked); LVS clean | `signoff_r_route` |
| antennas | none | 4 nets after three antenna rounds after detailed routing, all on met3 at SRAM inputs of `mem_resp` and `mem_avg` | `signoff_r_route`, antenna |
| slew and capacitance | the kit's limits | 1,280 pins over 1 ns at ss (116 at tt, 48 at ff), the worst 7.86 ns on one net of the equalizer's tap 3; one register output over its capacitance limit at ss (390.5 fF of 341.5) | `signoff_r_route`, electrical |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained` and `exceptions` pass | `signoff_r_route`, CI |
| static IR drop | 3% per rail | 0.21% (3.7 mV), with ideal supplies on every met5 pin shape | `signoff_r_route` |
| power | (reported) | 196.1 mW (SRAMs 77.6 mW, clock 46.8 mW, leakage 0.12 mW) on the workload at tt | `signoff_r_route` |
| scan | eight balanced chains | eight chains of 1,609 or 1,610 flops; a 1,650-bit pattern shifts through every chain of the routed netlist of variant `r` (3,268 cycles, Icarus) | `make scan-shift FLOW_VARIANT=r` (`scan_r`) |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_r_route`, CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_r_route`, CI |
| logic checks | rtl, equiv, structure, gatesim | rtl, equiv, structure and gatesim (24 of 24) pass on the routed netlist | `signoff_r_route` |

## Status

The design is not signed off, and no release is declared, since only `SIGNOFF PASS` signs
the design off. The full sign-off run `signoff_r_route` of variant `r` reads SIGNOFF OPEN: 25 checks pass, and antenna, slack, clocks and electrical fail only on items that `signoff/pending` lists.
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
  without overflow at density 0.44), and no row piece without a tap.
* Routing, DRC and LVS: the detailed route reaches 0 violations, and sign-off's routing,
  drc and lvs checks pass on variant `r` (variant `p` left 5 router violations and 2 shorts).
* Functional hold at ss, tt and ff; setup at tt and ff.
* Shift-mode hold at the input ports: the hold repair before global routing now sees the
  shift-mode budgets (flow/shift_hold.tcl), and the misses at the sample inputs of variant
  `p` (-0.171 ns) are gone.
* `scan_clk` has a port buffer at the clock root; the SRAM output pin of variant `p` that
  was over its capacitance limit is within it.
* The clock distribution as specified: root multiplexers and root buffers fixed at the entry,
  every clock gate copied per leaf cluster, a tree built by script from the clock pins up,
  the top branches balanced in front of their root buffers, and the three trees balanced on
  their mean arrival; clock-pin slew at tt is met.
* Crossings: every class between the clocks meets setup and hold at ss and ff.
* The logic checks on the routed netlist: rtl, equiv, structure and gatesim (24 of 24). Synthesis feeds bit 0 of the
  equalizer's newest feedback level from a constant, because every level is odd; the four
  registers are listed as recoded with the reference's bit 0.
* Scan: eight chains stitched by location with lockup latches; the shift simulation passes
  on the routed netlist of variant `r` (run `scan_r`).
* Hand-off: `make handoff` writes the GDS, the LEF, a Liberty view for each mode at ss, tt
  and ff (each in a session of its own), the netlist, the SPEF of each corner, the SDC of each
  mode and the crossing and clock reports; `make check-views` compares every view with flat
  timing and is seen to fail on two wrong views. Integration notes are in
  `doc/integration.rst`. On variant `r` (run `handoff_r`, with the parasitics of `signoff_r`): 12 of 12 views within tolerance (2,136 port checks each), and the check refused both wrong views.

Open (each with its figure in `signoff/pending`):

* Setup at ss: -0.160 ns at 4 endpoints in one stage of the spectral estimator
  (`s3_square_b` to `s4_data`). Variant `p` met setup (+0.055 ns); variant `r`'s slew
  repair after global routing, which `p` skipped, changed the layout before the detailed
  route. The paths were not analysed further.
* Shift-mode hold at tt (-0.094 ns) and ff (-0.129 ns), between registers, from the
  register port's threshold into the notch designer, where the trees in shift mode arrive
  apart.
* The ECO stage, which repairs these, slew and capacitance on the routed database, has not
  given a layout that sign-off judged on variant `r`. Its runs found, one by one, that the
  flow's routed database holds tie cells within their padding (`eco_r1`), that its detailed
  route meets pins without access points (DRT-1231, `eco_r2`), and that calling the router
  again in the same session leaves 2,486 violations that do not fall (`eco_r3`). The ECO now
  frees tie cells for its placement and runs a step again in a new session, with the nets of
  such pins drawn again. So run, the ECO (`eco_r4`) routed to 0 violations with 2 antenna
  nets, and a sign-off run of part of the checks on it (`signoff_r_eco_part`: parasitics,
  slack, electrical, antenna; not recorded) read setup -0.017 ns at ss at one endpoint, hold
  met in func and shift at every corner, 131 slew pins at ss (the worst the chip select of
  `mem_in0`, behind a buffer of the ECO's own `repair_design`) and 2 antenna nets. Routing,
  DRC, LVS, clocks and the logic checks were not run on it, so it is not the judged layout
  (`runs/eco_r.rst`).
* Slew after routing: 1,280 pins over 1 ns at ss, the worst (7.86 ns) on one net of the
  equalizer's tap 3, where an `xnor2_1` that the global placer put far from its load drives
  a long wire, which `repair_design` leaves; one register output over its capacitance limit
  at ss.
* Antennas: 4 nets on met3 at SRAM inputs after three antenna rounds.
* Port skew at ss: three clk_core port registers lie more than 0.5 ns from the mean arrival,
  `div_sync_q` 0.559 ns after it; variant `p` met it. Not analysed further.
* Insertion delay misses 3.5 and 4.0 ns at ss (means 4.45, 4.35 and 4.52 ns); met at ff. The
  delay buffers in front of the early root buffers bring every top branch to the latest one.
* Skew misses 0.6 ns at ss within clk_core (0.94 ns) and clk_half (0.71 ns) and from clk_core
  to clk_half (0.96 ns); met at ff.
* The equalizer's rate figure comes from the symbol port, where a late symbol can look like
  a backlog; the probe at the equalizer input is built only outside sign-off, because the
  sign-off rules refuse references into the design.
* The flow's detailed-route stage sets no placement padding for tie cells, so its antenna
  repair can legalize cells beside them (13 conb_1 within their padding in variant `r`); the
  kit's deck found no npc.2 error from it in `signoff_r_route`.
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
| `make signoff` | the flow to GDS, the extraction of the routed layout, the ECO stage on it, then on the ECO's variant `signoff run` in full, the scan shift simulation, the four-state simulation, the crossing and clock reports, and the hand-off views. The figures above come from the routed variant without the ECO, judged by `make signoff-run`; `make finish FLOW_VARIANT=r NUM_CORES=8` rebuilds that layout |
| `make eco` | the ECO stage on the routed database of `FLOW_VARIANT`, written as variant `FLOW_VARIANT_eco` with its GDS: hold repair in shift mode at each corner, then slew, capacitance, setup and hold in func, the detailed route of the changed nets, antenna rounds and fill (see Status) |
| `make handoff` | GDS, LEF, netlist, SPEF of each corner, a timing view for each mode at ss, tt and ff, the constraints and the crossing and clock reports (`build/handoff/`), then `make check-views` |
| `make check-views`, `make test-check-views` | compare each timing view with flat timing of the routed block; show that the check refuses two wrong views |
| `make test-floorplan` | shows that the floorplan check fails on a bad floorplan |
| `make test-model`, `make test-units` | the model's tests and every unit's testbench |
| `python3 tests/gen_cases.py` | writes the bench's vectors from the model |
