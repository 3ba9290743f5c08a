# Grackle-IER

Grackle-IER is a two-channel frequency-domain ingress-excision receiver for
the upstream SC-QAM channels of a remote-PHY node. It measures each
channel's spectrum in quiet gaps, notches the bins that stand above the
noise floor with a windowed 65-tap linear-phase response, filters bursts by
overlap-add with a shared 256-point FFT engine, and equalizes them with a
decision-feedback equalizer trained on each preamble. It also carries the
node's 144-bit downstream payload bus through two registers. It is one flat
block, `grackle_ier`, in sky130hd at 75 MHz, with eight SRAM macros.

![variant m routed: the six column memories at the west and east edges, the input row under the framer, the met5 straps across the die, the blocked north corners empty, and the detailed route's remaining violations (white crosses), most of them in the equalizer east of the centre](runs/images/routed_m_small.png)

## Targets and results

RTL freeze is declared at commit `9817781`. The figures come from variant `m`: the current
RTL (the timing changes made after the freeze from the placed timing report, RTL of commit
`762aed6`), with the flow of commit `87d33d6`: a placement density of 0.44, the four channels
between stacked memories blocked for global placement, the own clock tree with gate copies and
a root buffer for each top branch of clk_half, `repair_design` again after the tree, and the
detailed route bounded at seven passes (runs `cts_m`, `grt_m`, `route_m`). The layout was
judged by the full sign-off run `signoff_m_route` (`make signoff-run FLOW_VARIANT=m
RECORD=--record`, sign-off configuration of commit `6e36f9a`, recorded in `runs/signoff.csv`),
on the routed database before the ECO stage, which was not run on it. Earlier figures of
variant `k` are in `runs/signoff_k_route.rst`, and of variant `i` (the frozen RTL) in
`runs/signoff_full.rst`.

Runs are listed in `runs/runs.csv`, with records in `runs/`, each with the commit it was built
from.

| target | required | measured | run |
|---|---|---|---|
| clock | 75 MHz at ss, 1.60 V, 100 C | setup -0.40 ns at ss in func (15 of 30,763 endpoints, the worst in the spectral estimator); hold -0.35 ns at ss, -0.33 at tt, -0.19 at ff in func and shift (11 to 50 endpoints), the worst into `mem_in0`'s pins behind a late clock branch, and in shift also into the notch designer's `minimum` and `threshold` | `signoff_m_route`, slack |
| FFT engine | a filter block every 512 core cycles | 512 | bench `workload`, `signoff_m_route` |
| equalizer | a symbol every 3 clk_half cycles | 3 in a backlog, from the symbol port (`eq_symbol_cycles`); 3 at the equalizer input with the RTL-only probe; 3.02 as the busy-period mean | bench `workload`, `signoff_m_route`, run record "Top-level testbench" |
| notch update | at most 2,500 core cycles | 2,244 (uncontended 1,549) | bench `workload`, `signoff_m_route` |
| size | about 42,000 cells (corrected plan: about 120,000) | 118,770 cells at 6 taps; the size check passes | `signoff_m_route` |
| outline | 1.3:1 at 46% | die 3,099.48 x 2,390.88 um (the specification's area and aspect goals); utilization 48.9% after routing | `signoff_m_route`, `runs/reports/clocks_routed_m.rst` |
| insertion delay | clk_core 3.5 ns, divided 4.0 ns | mean clock arrival at the registers with extracted parasitics: clk_core 4.44 (3.83 to 5.70), clk_half 4.18, clk_qtr 4.23 ns at ss; 1.56, 1.47, 1.48 ns at ff | `signoff_m_route` parasitics, `runs/reports/clocks_routed_m.rst` |
| skew | 0.6 ns within a domain and at crossings | every crossing between clocks within 0.6 ns at ss and ff (worst 0.52 ns, clk_core to clk_half at ss); within clk_half 0.45 and clk_qtr 0.09 ns at ss; within clk_core -2.15 ns at ss (-0.79 at ff), from one late branch into the input row (`mem_in0`'s clock pins). Own clock report, ss and ff only | `signoff_m_route` parasitics, `runs/reports/clocks_routed_m.rst` |
| crossings | every path class between and within the three clocks timed, no multicycle | every class between clocks meets setup and hold at ss and ff on the routed layout (worst setup +0.58 ns clk_core to clk_half at ss, worst hold +0.25 ns clk_half to clk_core at ff); within clk_half and clk_qtr met; within clk_core the misses of the clock row | `signoff_m_route` parasitics, `runs/reports/crossings_routed_m.rst` |
| clock slew | 150 ps at register clock pins at tt | not judged in this run: the clocks check stopped on a [[timing.offset]] name that matched no register (now a pattern, not yet run); 129 ps in `signoff_k_route` | `signoff_m_route`, clocks |
| routing | met1 to met4, supply met4 and met5 at 180 um | global routing without overflow; detailed route bounded at seven passes, 452 violations left, 109 of them in one 100 um square of the equalizer; sign-off's checker counts 321 rule violations (met1 155 shorts and 118 spacing, met2 26 and 16, met3 4, met4 2) and 101 shorts in the trace of the wires | `route_m`, `signoff_m_route` |
| DRC, LVS | clean | DRC 101 violations of the kit's deck (m1.2 91, m2.2 7, m4.2 2, m3.2 1), all from the route's leftovers; LVS 25 shorts and one open (the n-well of two cells without a tap) | `signoff_m_route` |
| antennas | none | 129 nets after detailed routing (10 after the repair after global routing) | `signoff_m_route`, antenna |
| slew and capacitance | the kit's limits | 2,680 pins over 1 ns at ss (122 at tt, 53 at ff), the worst 6.7 ns; 12 pins over capacitance at ss, the clk_core root buffer among them | `signoff_m_route`, electrical |
| port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained` and `exceptions` pass | `signoff_m_route`, CI |
| static IR drop | 3% per rail | 0.21% (3.7 mV), with ideal supplies on every met5 pin shape | `signoff_m_route` |
| power | (reported) | 195.9 mW (SRAMs 77.6 mW, clock 46.9 mW, leakage 0.12 mW) on the workload at tt | `signoff_m_route` |
| scan | eight balanced chains | eight chains of 1,609 or 1,610 flops; a 1,650-bit pattern shifts through every chain of the routed netlist of variant `m` (3,268 cycles, Icarus) | `make scan-shift FLOW_VARIANT=m` (`scan_m`) |
| coverage | 90% of lines and branches | 99.37% of lines, 98.87% of branches | `signoff_m_route`, CI |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 18 of 20 in control logic | `signoff_m_route`, CI |
| logic checks | rtl, equiv, structure, gatesim | rtl, equiv, structure and gatesim (24 of 24) pass on the routed netlist | `signoff_m_route` |

## Status

The design is not signed off, and no release is declared, since only `SIGNOFF PASS` signs
the design off. The full sign-off run `signoff_m_route` of variant `m` reads SIGNOFF OPEN: 21 checks pass (rtl, equiv, gatesim, crossings, grid, macros, ir, power, goals and the rest), and every check that fails (placement, routing, antenna, drc, lvs, slack, clocks, electrical) is on the pending list.
Every miss stands in `signoff/pending` with its figure.

Closed:

* Specification, interface, unit interfaces and three review tables (`doc/`), the third on
  the floorplan and the clock distribution (C1 to C12).
* The reference model, bit-exact at the ports (53 tests pass; 4 expected failures stay
  in as listed misses).
* The whole RTL at full size, with unit tests for every unit; RTL freeze at `9817781`.
* The top-level testbench: 12 runs, all passing on the RTL and, by `gatesim`, on the routed
  netlist of variant `m` from three random starts and all ones (24 of 24). Coverage and
  mutants pass and join CI.
* The floorplan: memories in two columns and an input row, every macro's top edge on the
  router's grid, the channels between stacked memories kept free of logic (global routing
  without overflow at density 0.44).
* The clock distribution as specified: root multiplexers and root buffers fixed at the entry,
  every clock gate copied per leaf cluster, and a tree built by script from the registers up.
  The divided clocks now arrive with clk_core (clk_half 4.18 ns against 4.44 at ss), and every
  crossing between clocks is within the 0.6 ns skew target at ss and ff.
* Crossings: every class between clocks meets setup and hold at ss and ff.
* The logic checks on the routed netlist: rtl, equiv, structure and gatesim. Synthesis feeds
  bit 0 of the equalizer's newest feedback level from a constant, because every level is
  odd; the four registers are listed as recoded with the reference's bit 0.
* Scan: eight chains stitched by location with lockup latches; the shift simulation passes
  on the routed netlist of variant `m`.
* Hand-off: `make handoff` writes the GDS, the LEF, a Liberty view for each mode at ss, tt
  and ff, the netlist, the SPEF of each corner, the SDC of each mode and the crossing and
  clock reports; `make check-views` compares every view with flat timing and is seen to fail
  on two wrong views (run record "Hand-off views of variant i"). Integration notes are in
  `doc/integration.rst`. The delivered views are still those of variant `i`.

Open (each with its figure in `signoff/pending`):

* Timing: setup -0.40 ns at ss at 15 endpoints, the worst in the spectral estimator; hold
  -0.35 ns at ss, worst into `mem_in0`, and in shift mode also into the notch designer. The clock branch that reaches the input row runs through four levels of 250 to
  310 fF across sparse ground and arrives about 2 ns after the others (6.42 ns at ss); the
  tree script bounds its groups by span, not by load. The same branch gives the within-clk_core
  skew miss.
* Insertion delay misses 3.5 and 4.0 ns at ss (4.44, 4.18 and 4.23 ns); met at ff. The clk_core
  root buffer drives 1.10 pF over twelve top branches (1.57 ns slew at ss). Splitting that root
  took 0.57 ns off clk_core at the tree step, but left clk_half 0.88 ns behind it and the hold
  repair unable to mend 7,290 endpoints (run `grt_ma1`); the split needs the half tree
  shortened with it.
* Detailed routing: the route is bounded at seven passes and leaves 452 violations, most in
  the equalizer around (1900, 1000) um. The DRC and LVS misses follow from them.
* Slew after routing: 2,680 pins over 1 ns at ss, the worst at antenna diodes and the
  equalizer's adder trees; antennas: 129 nets after detailed routing. The ECO stage, which
  repairs both on the routed database, was not run on variant `m`; on variant `k` its func
  step did not end within 50 minutes in its incremental global route.
* Placement: two cells in a 4 um row piece between the north corner's step and `mem_in0`
  have no tap (placement, and the LVS open); at global placement two cells lie in such pieces
  beside both input memories (`signoff run --early`). The floorplan is to drop these pieces.
* The clocks check of `signoff_m_route` stopped on its own configuration: the offset entry
  for the divider flop named the register without the suffix that synthesis gives it. The
  name is now a pattern; the check has not been run with it.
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
