VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackle_ier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2675360 2064480 ) ;
COMPONENTS 8 ;
    - u_fft_engine/mem_dly0/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70670 880070 ) FN ;
    - u_fft_engine/mem_dly1/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1190510 880070 ) N ;
    - u_sample_framer/mem_in0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 624750 1343830 ) N ;
    - u_sample_framer/mem_in1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1368110 1343830 ) FS ;
    - u_spectral_estimator/mem_avg/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1982140 378230 ) N ;
    - u_weight_ola/mem_reorder/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1771070 861030 ) N ;
    - u_weight_ola/mem_resp/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70910 378230 ) N ;
    - u_weight_ola/mem_tail/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1100350 397270 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 2000 )
        + PLACED ( 1337680 0 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( 0 -150 ) ( 1000 150 )
        + PLACED ( 0 1904000 ) E ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 2000 )
        + PLACED ( 1500000 0 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ;
    - pt_in[0] ( PIN pt_in[0] ) ;
    - pt_out[0] ( PIN pt_out[0] ) ;
END NETS
END DESIGN
