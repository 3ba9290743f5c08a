run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_noabc,873941d,synthesis,,,,,,1409921,258097,"SYNTH_ARGS -noabc, ABC_AREA 1, no adder map; first equalizer"
synth_stock,e9441b3,synthesis,,,,,,1081423,103934,"stock ABC speed script; first equalizer"
gp_noabc,6fdbe24,global placement,-70.2,-960586,0.04,,,1394364,256952,"before buffering; utilization 64.6%; floorplan check fails"
synth_speed,6fdbe24,synthesis,,,,,,899214,96720,"stock ABC speed script; rebuilt equalizer (8 taps)"
synth_area,6fdbe24,synthesis,,,,,,850126,131765,"ABC area script; rebuilt equalizer (8 taps)"
synth_final,cbb909f,synthesis,,,,,,1124219,128568,"ABC speed script; equalizer with three multipliers a tap, FF_TAPS 6"
gp_final,cbb909f,global placement,,,,,,1222314,,"utilization 59.3% after scan replacement; before buffering, so no slack is quoted"
