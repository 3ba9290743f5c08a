name,figure,value
grackle_ier,bench_cycles,44714
grackle_ier,bench_eq_symbol_cycles,3
grackle_ier,bench_eq_symbol_cycles_busy_mean,3.02
grackle_ier,bench_fft_block_cycles,512
grackle_ier,bench_notch_update_cycles,2244
grackle_ier,cell_area_um2,1.52196e+06
grackle_ier,core_area_um2,7.29509e+06
grackle_ier,die_area_um2,7.41048e+06
grackle_ier,die_aspect,1.29638
grackle_ier,excepted_endpoints,48
grackle_ier,exceptions,8
grackle_ier,hold_slack_ns,0.062666
grackle_ier,max_delays_ns,5
grackle_ier,period_ns,13.333
grackle_ier,power_mw,196.544
grackle_ier,setup_slack_ns,0.150932
grackle_ier,synth_cells,118770
grackle_ier,timed_endpoints,63607
grackle_ier,wire_length_um,6.75503e+06
