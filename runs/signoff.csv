name,figure,value
grackle_ier,bench_cycles,107818
grackle_ier,bench_eq_symbol_cycles,3
grackle_ier,bench_eq_symbol_cycles_busy_mean,3.015
grackle_ier,bench_fft_block_cycles,512
grackle_ier,bench_notch_update_cycles,2268
grackle_ier,cell_area_um2,1.67342e+06
grackle_ier,core_area_um2,7.29509e+06
grackle_ier,die_area_um2,7.41048e+06
grackle_ier,die_aspect,1.29638
grackle_ier,excepted_endpoints,48
grackle_ier,exceptions,8
grackle_ier,hold_slack_ns,0.015856
grackle_ier,max_delays_ns,5
grackle_ier,period_ns,13.333
grackle_ier,power_mw,208.772
grackle_ier,setup_slack_ns,-0.182743
grackle_ier,synth_cells,125954
grackle_ier,timed_endpoints,79257
grackle_ier,wire_length_um,6.82836e+06
