run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_noabc,873941d,synthesis,,,,,,1409921,258097,"SYNTH_ARGS -noabc, ABC_AREA 1, no adder map; first equalizer"
synth_stock,e9441b3,synthesis,,,,,,1081423,103934,"stock ABC speed script; first equalizer"
gp_noabc,6fdbe24,global placement,-70.2,-960586,0.04,,,1394364,256952,"before buffering; utilization 64.6%; floorplan check fails"
synth_speed,6fdbe24,synthesis,,,,,,899214,96720,"stock ABC speed script; rebuilt equalizer (8 taps)"
synth_area,6fdbe24,synthesis,,,,,,850126,131765,"ABC area script; rebuilt equalizer (8 taps)"
synth_final,cbb909f,synthesis,,,,,,1124219,128568,"ABC speed script; equalizer with three multipliers a tap, FF_TAPS 6"
gp_final,cbb909f,global placement,,,,,,1222314,,"utilization 59.3% after scan replacement; before buffering, so no slack is quoted"
synth_frozen,83abc0f,synthesis,,,,,,1083967,122389,"equalizer area work merged; size check passes (122,389 of 126,000)"
place_base,before 72cf16e,detailed placement,,,,,,,,"plan's outline, slew limit 0.5 ns: 27,380 repair buffers; detailed placement failed on 2,642 cells (partial blockage)"
place_b,before 72cf16e,detailed placement,,,,,,1328040,129790,"plan's outline, slew limit 1.0 ns, 9,112 repair buffers; check failed on 7,457 taps under the corner blockages; utilization 62.1%"
gp_c50,before 72cf16e,global placement,,,,,,,,"frozen outline at density 0.50: no convergence, overflow 0.32 after 4,990 iterations"
place_c,72cf16e,placement,-13.93,,0.11,,,1288239,124017,"frozen outline, density 0.60; utilization 45.8%; ideal clocks"
cts_c,861ac08,clock tree,,,,,,1312465,125063,"mean insertion at ss: core 6.30 ns, half 6.97 ns, qtr 5.81 ns; utilization 46.2%"
grt_c,996f697,global routing,-14.56,,-3.19,60271,,,128110,"hold repair added 3,052 buffers; no convergence after 180 extra iterations; overflow in 20,000 reported gcells, 17,494 of them over macros; slack from the crossing report after the tree"
grt_d,996f697 + south band 500 um,global routing,-12.98,,0.05,5445,,1334768,,"trial, not committed: macro rows 200 um north; no tree, hold buffers or clock rule; 4,124 of 4,565 congested gcells over macros; slack after placement"
grt_e,55d2821,global routing,-9.06,,,6286,,,,"500 um south band and a 1,000 um corridor; hold repair 2,847 buffers (RSZ-0064); overflow 6,286 after 25 iterations, 7,000 to 8,400 in the second round, stopped; mostly over mem_tail and mem_dly1; slack after placement"
place_i,2b7370e,placement,-9.91,,0.04,98,,,,"macros in two columns along the core's sides, input row under the framer; overflow of a 10-iteration global route without the tree"
cts_i,2b7370e,clock tree,-10.18,,,,,,,"mean insertion at ss: core 5.50 ns, half 5.57 ns, qtr 5.21 ns; skew 0.94 ns in clk_core, 0.88 ns in clk_half (clock report); slack from the crossing report"
grt_i1,2b7370e,global routing,,,,23021,,,,"double rule on every clock net: 200 tracks of overflow in each gcell along a macro edge that a clock net crosses; stopped after 15 iterations"
grt_i,2b7370e,global routing,,,,127,,,,"107 clock nets beside macros on the default rule; 127 tracks after 30 iterations, all at the pin edges of four macros; hold repair 2,208 buffers (RSZ-0064)"
grt_i2,352b56f,global routing,,,,141,,,,"50 iterations with -allow_congestion and met2 at 0.25: 85 tracks after 20, 141 after 50; the flow's incremental route after power recovery then stopped the stage (GRT-0116)"
grt_i3,34eefb0,global routing,,,,119,,,,"25 iterations; incremental routes may leave overflow; 119 tracks left at the pin edges of mem_tail, mem_resp, mem_dly0 and mem_avg, usage 23.6%; the antenna repair's own incremental route then stopped the stage (GRT-0232) after 2,051 diodes"
route_i,f1a6d61,detailed routing,,,,119,1718,,,"stopped after 9 of at most 64 iterations (110 minutes, 14 threads): 110,073 violations after iteration 0, 1,718 after iteration 8, mostly met1 spacing and shorts; no routed database"
route_i2,9e50eb8,detailed routing,,,,119,884,,,"at most 20 iterations, 12 threads; counts as route_i to iteration 8, then 1,471, 1,093 and 884 after iteration 11, each iteration slower (19 min for the 11th); stopped in iteration 12, no routed database"
signoff_x_logic,9e50eb8,sign-off logic checks before routing,,,,,,,121730,"netlist of grt_i3: size, crossings, equiv pass; structure fails on 3 constant outputs and 15 unread inputs (listed since); rtl finds 19 registers differing; gatesim 0 of 24 (bench counted a falling edge at time 0)"
synth_names,bf73aa6,synthesis,,,,,,,,"branch rtl-names: three arrays declared packed, for the rtl check; not taken into the layout of this pass"
rtl_names,bf73aa6,sign-off rtl check,,,,,,,,"rtl check on synth_names with the preamble reference's bit 0 listed as recoded: 7 of 7 items pass (574 of 37,588 points on random runs)"
route_i3,a035789,detailed routing,,,,119,3960,,,"at most 5 (iterations 0 to 5), 14 threads, 75 min: 3,960 violations (met1 spacing 1,710, shorts 1,550; met2 665); 5.89 m of wire, 1.05 million vias; taps in two short rows, fill, GDS"
signoff_full_i,74b1097,full sign-off,-12.345,-7246,-0.133,119,922,1301300,,"variant i routed (route_i3), DRC column from the kit deck: lock, design, bench, coverage, mutants, size, structure, crossings, equiv, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions pass; rtl, gatesim (16 of 24), routing, antenna (886 nets), lvs (142 shorts), slack, clocks, electrical fail"
signoff_gatesim_i,7c6992a,sign-off gatesim,,,,,,,,"bench, coverage, mutants and gatesim again on variant i with the fixed vectors: gatesim 24 of 24"
cts_ia,2294861,clock tree,,,,,,,,"variant i's placement, CTS_ARGS with -balance_levels: the option is obsolete (CTS-0132) and the tree is the same as cts_i; mean insertion at ss 5.25 ns clk_core (4.46 to 6.04), 5.29 ns clk_half"
cts_ib,2294861,clock tree,,,,,,,,"clusters of 30 within 100 um, 250 um between buffers, clkbuf_8 and clkbuf_16 only: mean insertion at ss 5.46 ns clk_core (4.76 to 6.18), no better"
cts_ic,2294861,clock tree,,,,,,,,"-no_insertion_delay: the gated trees are no longer balanced against the register tree, insertion at ss 3.97 to 7.81 ns in clk_core; the default balancing (56 delay buffers, 1.6 ns ahead of the register tree) stays"
repair_cts_i,2294861,clock tree,-0.58,-8.7,,,,,,"setup repair of cts_i over every violating endpoint (repair_tns 100) with equalizer endpoints left out, 270 s at 4 threads: clk_core from -5.18 to -0.58 ns, 988 endpoints to 25; the flow's repair had stopped at the worst tenth after five passes"
synth_j,762aed6,synthesis,,,,,,1119939,118778,"the placed-timing RTL changes merged: delayed feedforward update in the equalizer, engine and estimator bus registers, twiddle products in carry-save pairs, drain windows registered; size check passes (run signoff_size_j)"
signoff_int,762aed6,sign-off bench checks,,,,,,,,"lock, design, bench, coverage and mutants pass on the merged RTL: eq_symbol_cycles 3.02, notch_update_cycles 2,244, fft_block_cycles 512; lines 99.37%, branches 98.87%; mutants 29 of 30, control 17 of 20 (new survivor in ola_drain's long-window term)"
place_j,762aed6,placement,0.08,,0.03,,,1329993,127117,"setup repair over every violating endpoint (one left before repair, 47 s); ideal clocks"
cts_j,762aed6,clock tree,-0.38,-0.38,,,,1354311,128206,"functional SDC at ss with propagated clocks: one endpoint misses (estimator block_mean), clk_half +2.55 ns, clk_qtr +4.58 ns; shift mode +2.47 ns; mean insertion at ss 4.96 ns clk_core, 5.37 clk_half, 4.93 clk_qtr; skew 1.77 ns in clk_core (clock report)"
grt_j1,762aed6,global routing,,,,129,,,,"setup repair after the tree with scan_en free: 6,770 misses at scan enable pins against clk_core, and hold repair then faced 6,986 endpoints and ended at -0.74 ns with 5 buffers (RSZ-0064); superseded by grt_j"
grt_j2,8cba4d0,global routing,-1.42,-1.42,0.09,133,,1378496,130624,"setup repair with scan_en held low (1 endpoint), hold repair 2,418 buffers (RSZ-0064 at -0.14 ns in the flow's view); functional SDC with placement parasitics: hold +0.09 ns at ff and +0.37 at ss; one setup miss from clk_core into clk_half's irq register, behind seven hold delay cells; overflow at the pin edges of the column memories; superseded by grt_j"
signoff_mut,a578d15,sign-off bench checks,,,,,,,,"axi_meet ends channel 0 with a 40,000-sample burst cut by the end of the run: the drain's long-window mutant is caught; mutants 29 of 30, control 18 of 20; bench and coverage pass with unchanged figures"
grt_j,8d4ba4a,global routing,0.03,0.00,0.09,126,,1378481,130618,"grt_j2 with a second setup repair after hold repair (61 endpoints in the flow's two-corner view, 9 buffers removed): functional SDC with placement parasitics, setup +0.03 ns at ss (irq +0.38 ns), hold +0.09 ns at ff and +0.37 ns at ss; shift mode setup +2.43 ns, hold -0.20 ns at ff (output ports and the window queue, 458 endpoints)"
grt_jg,83633c1,global routing,,,,139,,,,"trial, not taken: met2 adjustment 0 within 7 um of every memory's top and bottom edge (set_global_routing_region_adjustment); overflow 139 (met2 95), no better than grt_j's 126, and the router reported met2's resource as 93.7 million tracks, so the command did not act as intended"
grtx,83633c1,global routing,,,,0,,,,"global route alone on grt_j's database with every macro's top edge moved onto the router's 6.9 um grid: overflow 0 (33 at 0.4 um above a grid line, 199 at 3.4 um, 126 as placed at 0.9 to 1.2 um)"
cts_jk,0f7be07,clock tree,,,,,,,,"trial on place_j: tree builder with clock gates copied per leaf cluster, on the root nets only; root buffers left free and moved by the builder (core multiplexer 0.92 ns); mean insertion at ss 5.17 ns clk_core, 5.98 clk_half"
cts_jk2,0f7be07,clock tree,-1.37,,,,,,,"trial on place_j: builder, root buffers fixed, copies moved beside the leaf buffers: mean insertion at ss 4.53 / 4.45 / 4.37 ns, clk_core up to 5.50 ns"
cts_jk3,0f7be07,clock tree,-1.60,,,,,,,"trial on place_j: as cts_jk2 with the copies left under their leaf buffers: 4.44 / 4.46 / 4.37 ns"
cts_jk4,0f7be07,clock tree,-0.47,,,,,,,"trial on place_j: own tree (leaves of 24 pins in 60 um, branches 8/250, 6/600, 4/1200, 4/3000 um): 4.22 / 4.61 / 4.08 ns mean, clk_core 3.5 to 4.86 ns"
cts_jk5,0f7be07,clock tree,,,,,,,,"trial on place_j: cts_jk4 with two more levels gathering the top into one buffer: 4.88 / 4.96 / 4.72 ns mean; not taken"
place_k,cf5d0b6,placement,0.11,,0.04,,,,,"macro top edges on the router grid, density 0.50; detailed placement needed a displacement of 800 x 400 um for cells left in the blocked corners; ideal clocks"
cts_k,3e375ac,clock tree,-4.39,-712.01,,,,,,"own tree with gate copies (676 in clk_core, 1,102 in clk_half): mean insertion at ss 4.33 / 4.89 / 4.21 ns, clk_core 3.5 to 4.79; the -4.39 ns is the clock-gating check at copies of one gate whose enable drives 145 copies unbuffered; equivalence passes on this netlist"
views_i,8db4fb7,hand-off views,,,,,,,,"make handoff on variant i with signoff_full_i parasitics: six timing views (func and shift at ss, tt and ff, 128 to 191 s a session), LEF, netlist, SPEF, SDC and reports; view check passes on all six, inputs within 0.003 ns and outputs within 0.065 ns (pt_out at ss) of flat timing; the ff view against ss flat timing and an edited ss view are refused"
grt_k1,cf5d0b6,global routing,,,,23,,,,"met1 adjustment 0.45: 23 tracks of horizontal overflow in the channel between mem_dly0 and mem_dly1, where the placer put butterfly logic; the antenna repair's incremental route then stopped the stage (GRT-0232 after 4,896 diodes)"
grt_k,b245289,global routing,0.06,0.00,0.06,0,,,,"met1 adjustment 0.30: no overflow; local density peak 79.2%, 73 bins over 65%; antenna repair 1,507 violations to 13 nets; one corner a session with placement parasitics: func setup +0.06 ns at ss, hold +0.06 ns at ff; shift hold -0.22 ns at ff (533 framer gap-queue inputs, output ports)"
route_k,b245289,detailed routing,,,,,330,,,"from grt_k at 12 threads, no iteration bound: 131,665 violations after iteration 0 (22 min), 73,963 after 1, 70,192 after 2, 3,577 after 4, 1,589 after 5, 461 after 8, 417 after 9, 330 after 10 (8 to 10 min each, 20% fewer each); stopped at iteration 11, two hours in, without a database; 275 of the 330 on met1, 155 in the equalizer around (1800, 900) um and 71 around (1300, 600) um"
signoff_logic_k,b245289,sign-off logic checks,,,,,,,118778,"rtl, structure, equiv, gatesim and size on variant k's netlist after global routing: size, structure, equiv and gatesim (24 of 24) pass; rtl finds 4 of 12,989 registers that differ (history_re and history_im bits 0 and 20 in the equalizer's feedback)"
signoff_goals_k,b245289,sign-off bench and goals,,,,,,,,"bench passes (15 of 15); the three throughput goals pass (512, 3, 2,244); the outline goals need a layout run"
signoff_place_k,b245289,sign-off placement checks,,,,,,,,"on grt_k's database: macros and crossings pass; grid fails on 33,252 supply pins of the antenna diodes on no net (the repair hook now runs global_connect); placement fails on 7 cells beside mem_in0 without a tap, which the flow's tap ECO adds only before fill; power and ir need a routed database"
grt_k2,ca3a5e0,global routing,,,,,,,,"trial, not taken: variant k with one site of padding either side of every equalizer cell (set_placement_padding, which only the detailed placer applies): local density before routing peak 80.4%, 99th percentile 73.5%, 67 bins over 65%, against grt_k's 79.2%, 72.7% and 73; stopped during global routing"
grt_k4,fb15c4c,global routing,,,,,,,,"trial, not taken: variant k with routability-driven global placement (GPL_ROUTABILITY_DRIVEN=1) from the same floorplan: local density before routing peak 89.6% at (1500, 200) um, 99th percentile 72.8%, 61 bins over 65%, against grt_k's 79.2%, 72.7% and 73; stopped in global routing, once the density was known"
signoff_rtl_krtl_before,fb15c4c,sign-off logic checks,,,,,,,,"rtl on variant k's floorplan netlist before the change: 4 of 12,989 registers differ (history_re and history_im bits 0 and 20); the netlist feeds them !clear & (shift ? 1 : Q), since bit 0 of every decision and of the reference is 1, while the RTL reads the reference's bit 0, which synthesis removed"
signoff_rtl_krtl_place,4b51c2a,sign-off logic checks,,,,,,,,"rtl on variant k's placed netlist with the four bits listed as recoded: ports, outputs, registers (12,929 of 12,989 proved, the rest on 64 random runs without a difference), clocks, resets and macros pass; the only failure was the pending row that no longer covered a miss, since removed"
grt_k5,4b51c2a,placement,,,,,,,,"trial, not taken: variant k's global placement with -overflow 0.05 for 0.10: density after global placement peak 84.9%, 99th percentile 56.1%, 3 bins over 65%, against 84.2%, 56.3% and 3; stopped after global placement"
grt_k6,4b51c2a,global routing,,,,,,,,"trial, not taken: variant k's placement spread again after repair_design (global_placement -skip_initial_place at density 0.50): 99th percentile 65.1% to 56.8% and 14 bins over 65% to 1 before detailed placement, but 73.6% and 43 bins (peak 91.1%) before routing, against grt_k's 72.7% and 71; 2,751 hold buffers in the repair before routing; stopped in global routing"
grt_k7,4b51c2a,global routing,-0.05,,,45,,,,"trial, not taken: variant k at a target density of 0.44 for 0.50: local density before routing peak 89.1% at (500, 1400) um, 99th percentile 66.8%, 24 bins over 65% (grt_k: 79.3%, 72.7%, 71); repair before routing ended at -0.05 ns in the flow's two-corner view (grt_k: -0.44); 45 tracks of overflow where the FFT twiddle multiplier u_tw2 spread into the channel beside mem_dly0"
route_kb,fb15c4c,detailed routing,,,,,1232,,,"variant k rebuilt from a clean checkout, routed from its global route with the route bounded at passes 0 to 6 (12 threads, trials beside it): 131,642, 73,912, 70,429, 14,880, 3,795, 1,836 and 1,232 violations, 2 h 41 min; 698 spacing and 529 shorts, 950 on met1, in the equalizer at (1300, 600) and (1800, 1000) um; 157 antenna nets after routing; the tap ECO found two short rows beside mem_in0 without a free site (three cells)"
eco_k,d380afd,ECO,,,,,,,,"make eco FLOW_VARIANT=k on route_kb's database: the func step first stopped on STA-0102 (no corners defined, fixed in 6023dcc); rerun: shift step, hold in shift at ff -0.14 to +0.05 ns with 19 buffers (111 cells, 360 nets rerouted); func step repairs ended at setup -4.39 ns (clock-gating checks at the gate copies) and hold -0.37 ns in its own two-corner view (254 cells, 5,948 nets to route); stopped in its incremental global route to leave the machine to the sign-off run; no ECO database"
signoff_k_route,d380afd,sign-off,-2.881,-281.2,-0.147,,293,,,"full sign-off on route_kb's database before the ECO, -j 6, 92 min beside the ECO: SIGNOFF FAIL, 21 checks pass (rtl, equiv, gatesim 24/24, crossings, grid, goals, ir 0.21%, power 191.1 mW among them); fail: slack (setup -2.881 ns at ss in the FFT pipeline, 243 endpoints; shift hold -0.147 ns at ss), electrical (15,881 slew pins at ss, worst 26 ns at the gate copies' enables), clocks (port skew at the divider flop only; clock-pin slew 129 ps at tt passes), antenna (157 nets), drc (293), lvs (62 shorts, 1 open), routing (912 rule violations, 211 trace shorts), placement (one cell without a tap, no pending row at the time)"
scan_k,916a076,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=k on the routed netlist before the ECO: trace of 8 chains of 1,609 or 1,610 flops with their lockup latches, and a 1,650-bit pattern through every chain in 3,268 cycles (Icarus, 16 min): pass"
clocks_k,916a076,clock and crossing reports,,,,,,,,"make clocks and make crossings on routed variant k with the parasitics of signoff_k_route, ss and ff: insertion 4.09 / 4.61 / 4.00 ns at ss (missed), met at ff; skew 0.80 ns within clk_core and up to 1.01 ns at four crossings at ss (missed), met at ff; every class between clocks meets setup and hold at ss and ff; both make targets exit non-zero on the misses, as they must"
grt_ma1,efc4b8e,global routing,,,,,,,,"trial, stopped: variant k's placement with the tree's top level split between a west and an east root buffer in every domain, and repair_design (slew and capacitance margin 20%) after the tree: mean insertion at the tree step 3.76 / 4.64 / 3.79 ns at ss (cts_k: 4.33 / 4.89 / 4.21), but clk_half 0.88 ns behind clk_core; hold repair found 7,290 endpoints and inserted 11 buffers; stopped in its global route"
grt_ma2,efc4b8e,global routing,,,,,,,,"trial, stopped: as grt_ma1 with clk_core's root whole and a root buffer for each of clk_half's five top branches: 4.33 / 4.58 / 4.21 ns at ss at the tree step, clk_half 0.25 ns behind clk_core; hold repair 7,333 endpoints, 62 buffers, worst at scan flops' SCE pins, which the buffered scan enable tree had made fast; stopped"
grt_ma,87d33d6,global routing,0.023,,,11,,,,"trial, not taken: variant k's placement (density 0.50, no channel blockages) with the tree of grt_ma2 and the SCE pins left out of the hold repair: hold repair 1,907 endpoints, 1,927 buffers, worst -0.48 ns with the 0.15 ns margin at a scan data pin; local density peak 81.6%, 84 bins over 65%; 11 tracks of overflow in 2 gcells, so the antenna repair was skipped (929 nets)"
grt_m1,efc4b8e,global routing,0.013,,,0,,,,"variant m, first try: density 0.44, channel blockages with their rows cut, the tree of grt_ma2, repair_design after the tree, SCE pins out of the hold repair: mean insertion 4.45 / 4.58 / 4.23 ns at ss at the tree step; hold repair 2,203 endpoints, 2,358 buffers; no overflow; local density peak 88.5% at (750, 1650) um, 99th percentile 70.1%, 29 bins over 65%; the antenna repair stopped the stage: three diodes beside macro pins in the channels found no row within reach (DPL-0036)"
cts_m,87d33d6,clock tree,,,,,,,,"variant m: density 0.44 with the memory-column channels blocked for global placement (placement setup +0.03 ns, hold +0.05 ns in the flow's view); own tree with a root buffer for each of clk_half's four top branches: mean insertion at ss with placement parasitics 4.51 / 4.57 / 4.41 ns (cts_k: 4.33 / 4.89 / 4.21), clk_half 0.06 ns behind clk_core; 830 gate copies in clk_core, 1,152 in clk_half"
grt_m,87d33d6,global routing,0.009,,,0,,,,"variant m: repair_design after the tree (2,806 resized, 376 buffers), setup +0.009 ns, hold repair 1,966 endpoints and 1,910 buffers (worst -0.21 ns with the 0.15 ns margin, at one scan data pin); no overflow; local density peak 91.0% at (750, 1650) um beside mem_in0, 99th percentile 69.3%, 27 of 1,362 bins over 65% (grt_k: 73); antenna repair 1,985 violations to 10 nets (jumpers and 7,316 diodes); 28 min at 8 threads"
route_m,87d33d6,detailed routing,,,,,452,,,"variant m routed from grt_m, bounded at passes 0 to 6, 14 threads: 126,605, 66,987, 61,976, 11,395, 2,179, 797 and 452 violations, 1 h 38 min; 109 of them in one 100 um square at (1900, 1000) um in the equalizer; the tap ECO placed 9 taps beside mem_in0 and left one row with two cells and no free site"
signoff_m_route,87d33d6,sign-off,-0.400,-2.48,-0.349,,101,1508200,144708,"full sign-off on route_m's database before the ECO (not run), -j 10, 101 min, configuration of 6e36f9a: SIGNOFF OPEN, 21 checks pass (rtl, equiv, gatesim 24/24, crossings, grid, goals, ir 0.21%, power 195.9 mW among them); open: slack (setup -0.400 ns at ss, 15 endpoints; hold -0.349 ns at ss into mem_in0 behind a late clock branch), electrical (2,680 slew pins at ss, worst 6.7 ns; 12 capacitance), clocks (the offset entry matched no register; now a pattern), antenna (129 nets), drc (101), lvs (25 shorts, 1 open), routing (321 rule violations, 101 trace shorts), placement (two cells without a tap beside mem_in0)"
scan_m,87d33d6,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=m on the routed netlist, beside signoff_m_route: trace of 8 chains of 1,609 or 1,610 flops with their lockup latches, and a 1,650-bit pattern through every chain in 3,268 cycles (Icarus, 22 min): pass"
clocks_m,87d33d6,clock and crossing reports,,,,,,,,"make clocks and make crossings on routed variant m with the parasitics of signoff_m_route, ss and ff: insertion 4.44 / 4.18 / 4.23 ns at ss (missed), met at ff; every crossing skew within 0.6 ns at ss and ff (worst 0.52 ns); within clk_core -2.15 ns at ss from the input-row branch into mem_in0 (missed); every class between clocks meets setup and hold at ss and ff; both exit non-zero on the misses"
signoff_m_clocks,8c3c216,sign-off (clocks alone),,,,,,,,"signoff --only clocks on routed variant m with the [[timing.offset]] entry as a pattern: the check now runs (it matched the divider flop), 13 of 16 items pass; port skew fails: port registers up to 1.24 ns from the mean arrival at ss in func (17 of 364, limit 0.5), 0.72 ns at tt (2), and 1.79 ns in shift at ss (10 of 636, limit 1.2), the latest at u_fft_engine/u_pipeline.u_bf1i/delay_line[512] on the late input-row branch; 30 min"
early_n,8c3c216,sign-off (early),,,,,,,,"signoff --early on variant n's global placement with flow/tapcell.tcl (row pieces under 14 um dropped with -row_min_width, and 4 rows left without a tap removed): placement passes with nothing under the pending row early/grackle_ier:placement:taps, which is removed"
cts_n1,8c3c216,clock tree,,,,,,,,"variant n: leaf and branch nodes at their clock pins, one root buffer per top branch for clk_core too (8) and clk_half (6), divider flops at sdfxtp_4; before balancing the mean insertion at ss with placement parasitics was 3.63 / 4.77 / 3.27 ns (cts_m: 4.51 / 4.57 / 3.27); one pass of delay buffers left clk_core at 4.30 and clk_half at 4.77, because clk_core's first delay buffer also unloads the multiplexer that clocks the dividers; not taken"
cts_n2,8c3c216,clock tree,,,,,,,,"variant n with balancing rounds that took each tree's first buffer's change for the step: clk_qtr's first buffer made it 0.21 ns earlier, the rounds then added 27 buffers to clk_qtr, 20 to clk_core and 16 to clk_half, and every tree came to 7.2 ns; not taken"
cts_n,8c3c216,clock tree,,,,,,,,"variant n, balancing with the first buffer alone and whole measured steps after it: 2 delay buffers in clk_core (between its multiplexer and root buffers), none in clk_half, 9 in clk_qtr; mean insertion at ss with placement parasitics 4.30 / 4.36 / 4.35 ns (cts_m: 4.51 / 4.57 / 4.41)"
grt_n,e2c8dad,global routing,0.258,,-0.113,0,,,,"variant n from cts_n: setup repaired with 0.25 ns margin (+0.258 ns in the flow's view), hold 1,816 endpoints and 1,573 buffers (-0.113 ns against the 0.15 ns margin); leaf clock nets on the default rule (3,299), double rule on 366; no overflow; local density peak 88.0% at (750, 1650) um, 27 of 1,374 bins over 65%; repair_design on global-route parasitics: 2,139 slew and 32 capacitance violations, 1,977 resized, 162 buffers; antenna repair 1,663 violations to 9 nets (9,357 diodes); 40 min at 8 threads"
cts_o,e2c8dad,clock tree,,,,,,,,"trial on variant n's placement with delay buffers in front of the early root buffers (flow/clock.tcl with GRACKLE_BRANCH_BALANCE=1 in the environment of the tree step; the switch was committed after the trial, with the trial's code): top branch means 3.26-4.29 to 4.11-4.27 ns in clk_core and 4.03-4.70 to 4.61-4.73 in clk_half, 49 buffers; own clock report with placement parasitics: clk_core 4.52 (3.96-4.95), spread 0.98 (cts_n 1.61), clk_half spread 0.67 (0.97), worst crossing skew 0.76 (0.77); not routed"
route_n,e2c8dad,detailed routing,,,,,27,,,"variant n routed from grt_n, bounded at passes 0 to 6, 14 threads: 88,877, 50,745, 46,887, 5,545, 316, 77 and 27 violations (route_m: 452); one antenna round after it (110 nets, 257 diodes) and its route, again 27, 19 antenna nets left; 24 of the 27 in one 4 um knot at (1851, 1046) um in u_dfe/g_tap[3].u_tap/u_step_im, none on a clock net; the tap ECO added no tap; 1 h 26 min"
signoff_n_route,e2c8dad,sign-off,-0.032,-0.040,-0.139,,0,1513349,143982,"full sign-off on route_n's database before the ECO (not run), -j 10, 97 min: SIGNOFF FAIL, 21 checks pass; placement, routing, drc and lvs pass every item and fail only on their stale pending rows (now removed): router's checker 0 (321), DRC 0 (101), LVS clean; open: antenna 19 nets (129), slack (setup -0.032 ns at ss at 2 endpoints, functional hold met, shift hold -0.14 ns at tt from smp0_data[15], output hold -0.013 ns at ff), clocks (port skew 0.63 ns at ss, 164 of 364 port registers; clock slew at tt 126 ps met), electrical (1,025 slew pins at ss, capacitance met); power 195.9 mW, IR 0.21%"
scan_n,e2c8dad,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=n on the routed netlist, beside signoff_n_route: 8 chains of 1,609 or 1,610 flops with 2 lockup latches, a 1,650-bit pattern through every chain in 3,268 cycles (Icarus, 22 min): pass"
clocks_n,e2c8dad,clock and crossing reports,,,,,,,,"make clocks and make crossings on routed variant n with the parasitics of signoff_n_route: insertion at ss 3.97 (3.39-4.75) / 4.01 / 4.26 ns (missed), 1.46 / 1.40 / 1.48 at ff; skew at ss within clk_core 0.98, clk_half 0.81, clk_qtr 0.10, crossings 0.70 to 0.75 ns (missed), all met at ff; SRAM clock pins 3.61 to 4.68 ns at ss; every class between clocks meets setup and hold at ss and ff, the within-clk_core setup miss -0.032 ns"
handoff_n,e2c8dad,hand-off views,,,,,,,,"make handoff FLOW_VARIANT=n SIGNOFF_OUT=build/signoff_n_route: GDS, LEF, netlist, SPEF at three corners, six timing views, SDC, crossing and clock reports; check-views: 12 of 12 comparisons within tolerance (2,136 port checks each); test-check-views refuses the ff view at ss and the edited view; 14 min"
cts_p,fe7a714,clock tree,,,,,,,,"variant p, the flow of variant n with the top-branch balance on (GRACKLE_BRANCH_BALANCE = 1), rebuilt from synthesis (place 8 threads, 34 min with synthesis): top branch means at ss with placement parasitics from 3.26-4.29 to 4.11-4.27 ns in clk_core (37 delay buffers) and 4.03-4.70 to 4.61-4.73 ns in clk_half (12), then 1 delay buffer in clk_core and 10 in clk_qtr; mean insertion 4.58 / 4.54 / 4.51 ns (cts_n 4.30 / 4.36 / 4.35)"
grt_p,fe7a714,global routing,,,,0,,,,"variant p from cts_p, 14 threads, 90 min (grt_n: 40 min at 8 threads, without a CI rehearsal beside it): repair_design before the repairs 2,946 slew and 78 capacitance violations (2,795 resized, 397 buffers); setup repair from -0.645 ns at 24 endpoints to +0.026 ns in the repair table; hold repair 1,797 endpoints, 1,507 buffers, table from -3.670 ns (at the scan data pin of u_clock_reset.u_core_sync.stage1) to -0.244 ns at a scan data pin in the equalizer, not all within the 0.15 ns margin (RSZ-0064; grt_n ended at -0.113); no overflow, wirelength 9.03 m; local density peak 88.0%, 27 of 1,372 bins over 65% (as grt_n); repair_design on global-route parasitics 2,143 slew and 35 capacitance violations, 164 buffers; antenna repair 9,021 diodes, 6 nets left (grt_n: 9)"
route_p,fe7a714,detailed routing,,,,,55,,,"variant p routed from grt_p, bounded at passes 0 to 6, 14 threads: 88,310, 49,695, 46,351, 5,948, 613, 115 and 50 violations (route_n: 27); one antenna round after it (184 diodes) and its route, 3,266 to 55; 7 antenna nets left by the router's check (route_n: 19); 97 min; finished to the GDS (6_report); not judged by sign-off, the ECO stage not run"
rebuild_p,67a41dd,flow to GDS,,,,0,55,,,"variant p rebuilt from synthesis on a new machine with an empty build folder (flow of fe7a714, unchanged since): synthesis and placement 16 min at 8 threads, tree 5 min, global route 39 min at 14 threads, detailed route 36 min at 14 threads, finish 5 min; every figure equals the first build (cts_p, grt_p, route_p): mean insertion 4.58 / 4.54 / 4.51 ns at the tree step, hold table end -0.244 ns, 6 antenna nets after global routing, 55 router violations and 7 antenna nets after the detailed route"
cts_q,67a41dd,clock tree,,,,,,,,"variant q: variant p's placement with the top-branch balance off (make cts GRACKLE_BRANCH_BALANCE=0), that is the tree of variant n: mean insertion 4.30 / 4.36 / 4.35 ns at ss with placement parasitics, as cts_n"
grt_q,67a41dd,global routing,,,-0.113,0,,,,"variant q at 7 threads: 1,816 hold endpoints, 9 antenna nets, as grt_n; 20 min; its detailed route was stopped in its second pass once signoff_p_pre showed that variant p passes the port skew that variant n misses; not taken"
signoff_p_pre,67a41dd,sign-off (parasitics; slack clocks electrical antenna routing),0.055,,-0.171,,5,,,"signoff --only parasitics (8 min), then --only slack,clocks,electrical,antenna,routing on routed variant p before the ECO: clocks passes every item, port skew within 0.5 ns in func (variant n: 0.63), clock-pin slew 124 ps at tt; it reads FAIL only on the stale pending row; setup +0.055 ns at ss, functional hold met (+0.008 ns at ff); shift hold -0.156 ns at ss (31 endpoints), -0.171 at tt (51), -0.145 at ff (68), from smp0_data[13] and smp1_valid into the sample framer; slew 1,108 pins over 1 ns at ss (98 at tt, 44 at ff), the worst 7.98 ns on u_dfe/g_tap[3].u_tap/u_tree_im/_1109_ (one xnor2_1 driving one load over 231 fF of detoured wire); capacitance 1 pin (mem_in0 dout1[11], 28.45 fF of 27.56); scan_clk without a port buffer; 7 antenna nets; router checker 5 (2 met1 spacing, 1 met4 spacing, 2 met2 shorts)"
eco_p1,67a41dd,ECO,,,,,,,,"make eco FLOW_VARIANT=p with the parasitics of signoff_p_par, 8 threads: the shift step (three corners in one session, constraints read before the parasitics) saw -0.08 ns and added 82 buffers; the func step resized 71 cells for slew, added 98 hold buffers and routed 502 nets, 6,119 to 6 violations in seven passes (15 min); 77 antenna nets after it; repair_antennas -iterations 3 stopped with GRT-0232 (congestion in its incremental global route); failed, no database"
eco_p2,e09c144,ECO,,,,,9,,,"make eco FLOW_VARIANT=p ECO_THREADS=14 with the parasitics of signoff_p_par: shift step one corner to a session, parasitics read before the constraints: ss -0.16 ns (38 buffers), tt -0.04 (19), ff -0.03 (44), each to +0.05 ns in its own view; func step: clkbuf_8 at scan_clk, 147 slew and 2 capacitance violations (71 cells resized), 37 hold endpoints (42 buffers), setup on 38 endpoints; 57 cells added, 392 nets to route; detailed route 6,054 to 7 violations, antenna rounds 75 nets (590 diodes), 16 (170), 7, 4 left, 9 router violations; 40 min; judged by signoff_p_eco"
signoff_p_eco,e09c144,sign-off,-0.382,,-0.463,,,,,"full sign-off on the ECO variant p_eco, -j 12, 42 min: SIGNOFF FAIL, 21 checks pass; 197 tree nets on the double-width rule are open (routing: each in two pieces, 175 met3 and 199 met4 minimum-area violations on them; lvs: 197 opens and 3 shorts; drc: the same minimum-area errors and 2 met3 spacing; parasitics fails on the 197 nets), and the timing on them is wrong: setup -0.382 ns at ss, functional hold -0.079 ns at tt, shift hold -0.463 ns at ss, port skew 0.75 ns; slew 411 pins over at ss (the 7.94 ns net unchanged), the SRAM output pin still over its capacitance limit; antennas 4 nets; its figures went to runs/signoff.csv and were replaced there by signoff_p_route's; see runs/eco_p.rst"
scan_p_eco,e09c144,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=p_eco on the ECO netlist: 8 chains of 1,609 or 1,610 flops, 1,650-bit pattern in 3,268 cycles: pass"
eco_p0,e09c144,ECO (trial),,,,,7,,,"make eco FLOW_VARIANT=p ECO_VARIANT=p_eco0 ECO_ANTENNA_ROUNDS=0, 6 threads, to learn whether the route alone breaks the tree nets: detailed route 6,054 to 7 violations; scripts/spef_opens.py on the flow's extraction finds 213 nets open, all tree nets on the double-width rule, the 197 of signoff_p_eco among them (0 in variant p); so the ECO's detailed route, not its antenna rounds, breaks them; not judged by sign-off"
scan_p,e09c144,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=p on the routed netlist of variant p: 8 chains of 1,609 or 1,610 flops, 1,650-bit pattern in 3,268 cycles (Icarus, 12 min): pass"
signoff_p_route_killed,e09c144,sign-off,,,,,,,,"first full sign-off run on variant p, -j 8, beside the sign-off run of p_eco and an ECO trial: stopped after 13 minutes when the kernel's out-of-memory killer ended one of its Python processes (15 GB); 12 checks had passed and antenna was open; run again as signoff_p_route"
handoff_p,e09c144,hand-off views,,,,,,,,"make handoff FLOW_VARIANT=p SIGNOFF_OUT=build/signoff_p_par VIEW_JOBS=2: GDS, LEF, netlist, SPEF at three corners, six timing views (each in a session of its own), SDC, crossing and clock reports; check-views: 12 of 12 comparisons within tolerance (2,136 port checks each); test-check-views refuses the ff view at ss and the edited view; 13 min"
clocks_p,e09c144,clock and crossing reports,,,,,,,,"make clocks and make crossings on routed variant p with the parasitics of signoff_p_par: insertion at ss 4.41 (3.91-4.84) / 4.32 / 4.50 ns (missed), 1.60 / 1.51 / 1.56 at ff; skew at ss within clk_core 0.85, clk_half 0.73, clk_qtr 0.11, clk_core to clk_half 0.78 ns (missed), other pairs within 0.56, all met at ff; every class between and within the clocks meets setup and hold at ss and ff (worst between clocks: setup +1.18 ns, hold +0.264 ns)"
eco_p3,e09c144,ECO (trial),,,,,0,,,"the func step of the ECO alone, from eco_p0's shift-step database, with the double-width rule taken off every net (415) before the detailed route (flow/eco.tcl as committed after this run), 10 threads: detailed route to 0 violations; antenna rounds 66 nets, 17 nets; stopped in the second round's route by a memory watch that ends the trial when free memory falls under 5 GB, beside the sign-off run signoff_p_route (4 GB free); no database, so whether the tree nets stay whole was not checked"
signoff_p_route,e09c144,sign-off,0.055,,-0.171,,5,1511900,118770,"full sign-off on routed variant p without the ECO, -j 10, 48 min: SIGNOFF FAIL, 22 checks pass; clocks passes every item (port skew within 0.5 ns in func; signoff_n_route 0.63) and fails only on its stale pending row (removed); setup +0.055 ns at ss, functional hold met; open: shift hold -0.156 / -0.171 / -0.145 ns at ss / tt / ff, slew 1,108 pins at ss (worst 7.98 ns), one SRAM output pin over its capacitance limit, scan_clk without port buffer, 7 antenna nets; fail without rows at the run's start: routing 5 (2 met1 and 1 met4 spacing, 2 met2 shorts), lvs 2 shorts (one with clock_core_branch4_7_out), drc 4 (m1.2 3, m4.2 1); power 195.8 mW, IR 0.21%, goals 7 of 7, gatesim 24 of 24, rtl and equiv pass; see runs/signoff_p_route.rst"
eco_p4,e09c144,ECO (trial),,,,,0,,,"as eco_p3 with one antenna round, nothing beside it but a CI rehearsal, 10 threads, 29 min: detailed route 2,563 (with the rule on: 6,054) to 0 violations, 66 antenna nets, 17 after the round; scripts/spef_opens.py on the flow's extraction finds 34 tree nets in two pieces (eco_p0: 213); taking the double-width rule off reduces the breakage and does not cure it; not judged by sign-off"
eco_p5,dc0ed72,ECO (trial),,,,,0,,,"the func step of the ECO alone, from eco_p0's shift-step database, with the parasitics of signoff_p_par: the wires of the 415 double-width tree nets destroyed before the detailed route, the rule kept, 7 threads, one antenna round: route 4,763 to 0 violations; antenna 67 nets, 16 after the round; scripts/spef_opens.py on the flow's extraction: no net in pieces (eco_p4: 34); 33 min with the report"
signoff_p_eco5,dc0ed72,sign-off,0.024,,0.052,,0,1515234,118770,"full sign-off on eco_p5, -j 7, 45 min, not recorded: SIGNOFF FAIL, 24 checks pass; slack met in func and shift at ss, tt and ff (shift hold +0.202 / +0.124 / +0.052 ns) and drc clean, both failing only on their stale pending rows; routing 177 shorts and lvs 4 shorts, all with the finish stage's metal fill that the ECO routed across; antenna 16 nets; slew 434 / 98 / 44 pins at ss / tt / ff (worst 7.98 ns, tap 3), the SRAM output pin over its capacitance limit; power 196.0 mW, IR 0.21%; see runs/eco_p.rst"
eco_p6,2a219a7,ECO,,,,,,,,"the whole ECO with fill removed and drawn again and buf_8 beside slow nets, 8 threads: shift steps end normally; func step buffers 65 nets, adds 284 cells, reroutes 830 nets to 0 violations; first antenna round 139 nets, then its detailed route stops with DRT-0352 (guides marked congested by the repair's incremental global route); no layout; see runs/eco_p.rst"
rebuild_r,3b59261,flow to GDS,,,,0,0,,,"variant r rebuilt from synthesis on a new machine with an empty build folder, flow of 1d075d7, which later commits leave unchanged up to the finish stage (RTL unchanged since 762aed6): scan_clk port buffer at the clock root, hold repair before global routing with the shift-mode port budgets (219 inputs lowered by the shift-mode mean offset, 0.463 ns at ss), slew repair after global routing always run (1,975 resized, 169 buffers), detailed route bounded at 20 passes with up to three antenna rounds; 8 threads up to global routing, 10 for the finish stage: synthesis and placement 15 min, tree 5 min, global route 38 min (1,627 hold buffers), detailed route 84 min to 0 violations (antenna rounds 98, 18 and 7 nets; 4 left by the router's check), finish 5 min"
signoff_r_par,3b59261,extraction,,,,,,,,"signoff run --only parasitics -D variant=r at 8 jobs, 8 min: the SPEF of ss, tt and ff that the ECO and the own reports read"
signoff_r,3b59261,sign-off,-0.160,,-0.129,,0,1513600,118770,"full sign-off trial on routed variant r, -j 7 beside the ECO, 43 min, not recorded: SIGNOFF FAIL, 23 checks pass; routing, drc and lvs clean and failing only on their stale pending rows; clocks fails on port skew at ss (div_sync_q 0.559 ns off the mean, 3 of 364 port registers over 0.5 ns; variant p met it); open: setup -0.160 ns at ss (4 endpoints), shift hold -0.094 / -0.129 ns at tt / ff (ss met), slew 1,280 / 116 / 48 pins, one register output over its capacitance limit, 4 antenna nets; power 196.1 mW, IR 0.21%"
eco_r1,3b59261,ECO,,,,,,,,"the whole ECO on routed variant r with the parasitics of signoff_r_par: the first shift step stopped at check_placement, 13 conb_1 cells of the routed database within their padding; tie cells are now left free for the ECO's detailed placement (2645ea7)"
eco_r2,2645ea7,ECO,,,,,,,,"the whole ECO: shift steps end normally (36, 0 and 10 cells added at ss, tt and ff); func step buffers 69 nets over a slew or capacitance limit, adds 156 cells, reroutes 678 nets; its detailed route stopped in pass 0 with DRT-1231, a RESET_B pin of u_reg_port without access point"
eco_r3,dba946e,ECO,,,,,2486,,,"the func step alone from eco_r2's shift-step database, with the same-session retry of the detailed route after DRT-1231 (two nets' wires destroyed, two retries): the route then ran 20 passes and stayed at 2,486 violations from pass 2 on (1,653 shorts, 824 spacing, many with VDD and VSS); stopped in its first antenna round; the retry now runs in a new session (36f3b07)"
scan_r,3076301,scan shift,,,,,,,,"make scan-shift FLOW_VARIANT=r on the routed netlist of variant r: trace PASS, 8 chains of 1,609 to 1,610 flops with the two lockup latches; simulation PASS, 3,268 cycles of a 1,650-bit pattern (Icarus, 13 min)"
clocks_r,3076301,clock report,,,,,,,,"make timing-reports FLOW_VARIANT=r SIGNOFF_OUT=build/signoff_r on the routed database of variant r: clock report FAIL (mean insertion at ss 4.447, 4.348, 4.521 ns against 3.5 and 4.0; max clk_core 5.042 ns; skew at ss 0.941 ns in clk_core, 0.706 in clk_half, 0.956 clk_core to clk_half; utilization 49.0% against 46 +/- 1; met at ff); crossing report FAIL only on clk_core to clk_core setup at ss (-0.160 ns), every class between clocks met; both refuse their bad cases; runs/reports/clocks_routed_r.rst, crossings_routed_r.rst"
handoff_r,3076301,hand-off views,,,,,,,,"make handoff FLOW_VARIANT=r SIGNOFF_OUT=build/signoff_r HANDOFF=build/handoff_r: GDS, LEF, netlist, SPEF at ss, tt and ff, Liberty views for func and shift at each corner (one session each, 3 at a time, 3 min each), SDC, crossing and clock reports; check-views: 12 of 12 views within 0.010 ns at inputs and 0.100 ns at outputs of flat timing (2,136 port checks each); the ff view against ss timing and an edited ss view refused; 9 min"
signoff_r_route_oom,57adc02,sign-off,-0.160,,-0.129,,0,,118770,"first recorded full sign-off of routed variant r, -j 7, beside the ECO trial eco_r4 and a CI rehearsal, 52 min: SIGNOFF FAIL only on routing, whose rule pass lost one tile to the kernel's out-of-memory killer (openroad of 15 GB, exit -9); every other figure as signoff_r; run again on its own as signoff_r_route"
eco_r4,36f3b07,ECO,,,,,0,,,"the func step from eco_r2's shift-step database in a new session, with the nets of the two pins that had no access point in eco_r2 and eco_r3 drawn again (eco_no_access.txt, written from their logs): 69 nets buffered, 12 + 24 cells resized for setup, 65 hold buffers, 156 cells added, 678 nets rerouted; detailed route 5,691 to 0 violations in 5 passes; antenna rounds 21, 10 and 2 nets (476, 144 and 41 diodes), each routed to 0; 2 antenna nets by the router's check; fill, report and GDS; 56 min with the report"
crossings_r_eco,36f3b07,crossing report,0.189,,0.071,,,,,"make crossings FLOW_VARIANT=r_eco with the flow's own extraction 6_final.spef read at ss and ff (not sign-off's): PASS, every class timed, no negative slack (clk_core to clk_core setup +0.189 ns at ss, hold +0.071 ns at ff); runs/reports/crossings_routed_r_eco.rst"
signoff_r_eco_part,57adc02,sign-off (part),-0.017,,0.051,,,,,"signoff run --only parasitics,slack,electrical,antenna -D variant=r_eco at 2 jobs beside signoff_r_route, 10 min, not recorded: setup -0.017 ns at ss at 1 endpoint (r: -0.160 at 4), met at tt and ff; hold met in func and shift at ss, tt and ff (shift ff +0.051; r: -0.129); slew 131 / 20 / 2 pins (r: 1,280 / 116 / 48), worst mem_in0 csb0 3.36 ns behind the ECO's buffer wire19129 at 135.9 fF; 2 antenna nets (r: 4); routing, drc, lvs, clocks and logic checks not run; see runs/eco_r.rst"
signoff_r_route,57adc02,sign-off,-0.160,,-0.129,,0,1513600,118770,"full sign-off on routed variant r without the ECO, -j 9, 42 min, recorded: SIGNOFF OPEN, 25 checks pass (routing, drc and lvs among them); open under their pending rows: slack (setup -0.160 ns at ss at 4 endpoints, shift hold -0.094 / -0.129 ns at tt / ff), electrical (slew 1,280 / 116 / 48 pins, one register output over its capacitance limit), clocks (port skew 0.559 ns at ss, div_sync_q), antenna (4 nets); power 196.1 mW, IR 0.21%; see runs/signoff_r_route.rst"
signoff_r_eco,1e7e923,sign-off,-0.017,,0.051,,0,1518107,118770,"full sign-off on variant r_eco (the ECO eco_r4 on routed r), make signoff-run FLOW_VARIANT=r_eco SIGNOFF_OUT=build/signoff_r_eco SIGNOFF_JOBS=9, 27 min, not recorded: SIGNOFF OPEN, 26 checks pass (routing, drc, lvs, rtl, equiv, structure, gatesim among them); open: slack (setup -0.017 ns at ss at 1 endpoint; hold met in func and shift at every corner, +0.051 ns shift ff), electrical (slew 131 / 20 / 2 pins, worst mem_in0 csb0 3.36 ns behind the ECO's buffer wire19129, 135.9 fF of 81.5), clocks (port skew 0.548 ns at ss, smp_data_q[21] early at 3.904 against the mean 4.452 ns), antenna (2 nets); power 196.2 mW, IR 0.21%"
eco_r5,7f58db3,ECO,,,,,,,,"second ECO round on r_eco with the parasitics of signoff_r_eco_part and the slow nets mended by where their loads lie: shift steps added nothing, the func step mended 64 nets (2 drivers sized up, 125 buffers) and added 166 cells; stopped by hand in its first detailed-route pass, to add the branch balance step before it (eco_r6)"
eco_r6,131c0d7,ECO,,,,,0,,,"second ECO round on r_eco (parasitics of signoff_r_eco_part, copied as signoff_r_eco_par), writing r_eco_eco: balance step took 6 delay stages off late top branches; shift steps 0 / 12 / 13 hold buffers at ss / tt / ff; func step mended 64 slow nets (2 drivers sized up, 125 buffers), 10 cells resized for setup, 54 hold buffers, 182 cells added, 375 nets and 410 tree nets routed again: 3,687 to 0 violations in 5 passes, antenna rounds 31 / 4 / 0 nets, router's antenna check 0; stopped on an error after writing its database because its script was edited while it ran (runs/eco_r.rst); report and GDS run by hand; about 40 min"
signoff_r_eco_eco,131c0d7,sign-off,0.151,,0.037,,0,1521115,118770,"full sign-off of r_eco_eco, -j 9, 27 min, not recorded: slack, clocks and antenna pass (setup +0.151 ns at ss; hold +0.074 func ff, +0.037 shift ff; port skew 0.451 ns at ss; 0 antenna nets); electrical open (30 slew pins at ss, none at tt and ff); SIGNOFF FAIL only on the stale pending rows of slack, clocks and antenna and on the record check"
timing_r_eco_eco,5e58afc,own clock and crossing reports,,,,,,,,"make timing-reports FLOW_VARIANT=r_eco_eco SIGNOFF_OUT=build/signoff_r_eco_eco: insertion at ss 4.373 / 4.274 / 4.528 ns (r: 4.447 / 4.348 / 4.521), skew at ss within clk_core 0.623 ns (r: 0.941), clk_half 0.477 (r: 0.706), clk_core to clk_half 0.533 (r: 0.956); every crossing class met; the bad cases first failed for want of 1_synth.odb in an ECO variant and pass once they read variant r's databases (5e58afc)"
signoff_r_eco_eco_rec,f10250a,sign-off,0.151,,0.037,,0,1521115,118770,"recorded full sign-off of r_eco_eco (make signoff-run FLOW_VARIANT=r_eco_eco RECORD=--record), -j 6 beside the ECO eco_r8 and the own timing reports, 40 min: SIGNOFF OPEN, 28 checks pass; only electrical open under its pending row (30 slew pins at ss); power 196.5 mW, IR 0.21%"
eco_r8,d35ddc2,ECO,,,,,0,,,"third ECO round on r_eco_eco (parasitics of signoff_r_eco_eco), writing r_eco_eco_eco, with the slow nets mended before repair_design: balance took 1 stage off (clock_root_half_1); shift steps 0 / 0 / 16 hold buffers; func step mended the test-enable net of the clock-gate copies (4 groups, 8 buffers) and 4 pt_out ports; detailed route and three antenna rounds to 0 violations and 0 antenna nets"
signoff_r_eco3_rec,5e58afc,sign-off,,,,,0,,118770,"recorded full sign-off of r_eco_eco_eco (three ECO rounds), -j 10, 36 min: SIGNOFF FAIL, 28 checks pass (slack, clocks, antenna, routing, drc, lvs among them); electrical fails on one pin, pt_out[116] at 1.033 ns at ss, which had no pending row; row added after the run"
