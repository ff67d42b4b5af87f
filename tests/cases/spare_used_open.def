VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_used_open ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 40000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 870 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 870 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 870 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 870 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 870 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 870 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 870 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 870 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 870 BY 1 STEP 460 0 ;
COMPONENTS 75 ;
    - tap_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - tap_0_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 10880 ) N ;
    - tap_1_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 13600 ) FS ;
    - tap_1_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 13600 ) FS ;
    - tap_2_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 16320 ) N ;
    - tap_2_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 16320 ) N ;
    - tap_3_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 19040 ) FS ;
    - tap_3_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 19040 ) FS ;
    - tap_4_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 21760 ) N ;
    - tap_4_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 21760 ) N ;
    - tap_5_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 24480 ) FS ;
    - tap_5_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 24480 ) FS ;
    - tap_6_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 27200 ) N ;
    - tap_6_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 27200 ) N ;
    - tap_7_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 29920 ) FS ;
    - tap_7_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 29920 ) FS ;
    - tap_8_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 32640 ) N ;
    - tap_8_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 200100 32640 ) N ;
    - spare_000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 28520 10880 ) N ;
    - spare_000_inv sky130_fd_sc_hd__inv_1 + PLACED ( 30820 10880 ) N ;
    - spare_000_buf sky130_fd_sc_hd__buf_2 + PLACED ( 33120 10880 ) N ;
    - spare_000_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 35880 10880 ) N ;
    - spare_000_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 38180 10880 ) N ;
    - spare_000_and2 sky130_fd_sc_hd__and2_0 + PLACED ( 40480 10880 ) N ;
    - spare_000_or2 sky130_fd_sc_hd__or2_0 + PLACED ( 43700 10880 ) N ;
    - spare_000_xor2 sky130_fd_sc_hd__xor2_1 + PLACED ( 28520 13600 ) FS ;
    - spare_000_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 32660 13600 ) FS ;
    - spare_000_aoi21 sky130_fd_sc_hd__a21oi_1 + PLACED ( 37720 13600 ) FS ;
    - spare_000_oai21 sky130_fd_sc_hd__o21ai_0 + PLACED ( 40480 13600 ) FS ;
    - spare_000_clock_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 43240 13600 ) FS ;
    - spare_000_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 28520 16320 ) N ;
    - fill_000_0 sky130_fd_sc_hd__fill_1 + PLACED ( 39560 16320 ) N ;
    - spare_000_flop_reset sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 16320 ) N ;
    - fill_000_1 sky130_fd_sc_hd__fill_1 + PLACED ( 51520 16320 ) N ;
    - spare_001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 359720 10880 ) N ;
    - spare_001_inv sky130_fd_sc_hd__inv_1 + PLACED ( 362020 10880 ) N ;
    - spare_001_buf sky130_fd_sc_hd__buf_2 + PLACED ( 364320 10880 ) N ;
    - spare_001_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 367080 10880 ) N ;
    - spare_001_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 369380 10880 ) N ;
    - spare_001_and2 sky130_fd_sc_hd__and2_0 + PLACED ( 371680 10880 ) N ;
    - spare_001_or2 sky130_fd_sc_hd__or2_0 + PLACED ( 374900 10880 ) N ;
    - spare_001_xor2 sky130_fd_sc_hd__xor2_1 + PLACED ( 359720 13600 ) FS ;
    - spare_001_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 363860 13600 ) FS ;
    - spare_001_aoi21 sky130_fd_sc_hd__a21oi_1 + PLACED ( 368920 13600 ) FS ;
    - spare_001_oai21 sky130_fd_sc_hd__o21ai_0 + PLACED ( 371680 13600 ) FS ;
    - spare_001_clock_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 374440 13600 ) FS ;
    - spare_001_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 359720 16320 ) N ;
    - fill_001_0 sky130_fd_sc_hd__fill_1 + PLACED ( 370760 16320 ) N ;
    - spare_001_flop_reset sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 371220 16320 ) N ;
    - fill_001_1 sky130_fd_sc_hd__fill_1 + PLACED ( 382720 16320 ) N ;
    - spare_002_tie sky130_fd_sc_hd__conb_1 + PLACED ( 28520 27200 ) N ;
    - spare_002_inv sky130_fd_sc_hd__inv_1 + PLACED ( 30820 27200 ) N ;
    - spare_002_buf sky130_fd_sc_hd__buf_2 + PLACED ( 33120 27200 ) N ;
    - spare_002_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 35880 27200 ) N ;
    - spare_002_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 38180 27200 ) N ;
    - spare_002_and2 sky130_fd_sc_hd__and2_0 + PLACED ( 40480 27200 ) N ;
    - spare_002_or2 sky130_fd_sc_hd__or2_0 + PLACED ( 43700 27200 ) N ;
    - spare_002_xor2 sky130_fd_sc_hd__xor2_1 + PLACED ( 28520 29920 ) FS ;
    - spare_002_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 32660 29920 ) FS ;
    - spare_002_aoi21 sky130_fd_sc_hd__a21oi_1 + PLACED ( 37720 29920 ) FS ;
    - spare_002_oai21 sky130_fd_sc_hd__o21ai_0 + PLACED ( 40480 29920 ) FS ;
    - spare_002_clock_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 43240 29920 ) FS ;
    - spare_002_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 28520 32640 ) N ;
    - fill_002_0 sky130_fd_sc_hd__fill_1 + PLACED ( 39560 32640 ) N ;
    - spare_002_flop_reset sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 32640 ) N ;
    - fill_002_1 sky130_fd_sc_hd__fill_1 + PLACED ( 51520 32640 ) N ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 79120 21760 ) N ;
    - u_inv sky130_fd_sc_hd__inv_1 + PLACED ( 83720 21760 ) N ;
    - u_mux sky130_fd_sc_hd__mux4_1 + PLACED ( 88320 21760 ) N ;
    - u_buf sky130_fd_sc_hd__buf_2 + PLACED ( 102120 21760 ) N ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120520 27200 ) N ;
    - u_tie sky130_fd_sc_hd__conb_1 + PLACED ( 134320 27200 ) N ;
    - u_nor sky130_fd_sc_hd__nor2_1 + PLACED ( 148120 27200 ) N ;
    - u_right_inv sky130_fd_sc_hd__inv_1 + PLACED ( 332120 21760 ) N ;
    - u_far sky130_fd_sc_hd__nand2_1 + PLACED ( 401120 21760 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 11 ;
    - n_a ( u_nand Y ) ( u_inv A ) + USE SIGNAL ;
    - n_b ( u_inv Y ) ( u_mux A0 ) ( u_buf A ) ( spare_000_nand2 B ) + USE SIGNAL ;
    - n_c ( u_mux X ) ( u_flop D ) + USE SIGNAL ;
    - n_d ( u_tie LO ) ( u_flop SCE ) ( u_flop SCD ) ( spare_000_flop_reset SCE ) ( spare_000_flop_reset SCD ) + USE SIGNAL ;
    - n_e ( u_flop Q ) ( u_nor A ) ( u_nand A ) ( spare_000_nand2 A ) ( spare_000_flop_reset RESET_B ) + USE SIGNAL ;
    - n_f ( u_far Y ) ( u_right_inv A ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tie LO ) ( spare_000_inv A ) ( spare_000_buf A ) ( spare_000_nor2 A ) ( spare_000_nor2 B ) ( spare_000_and2 A ) ( spare_000_and2 B ) ( spare_000_or2 A ) ( spare_000_or2 B ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_mux2 A0 ) ( spare_000_mux2 A1 ) ( spare_000_mux2 S ) ( spare_000_aoi21 A1 ) ( spare_000_aoi21 A2 ) ( spare_000_aoi21 B1 ) ( spare_000_oai21 A1 ) ( spare_000_oai21 A2 ) ( spare_000_oai21 B1 ) ( spare_000_clock_gate GATE ) ( spare_000_clock_gate SCE ) ( spare_000_clock_gate CLK ) ( spare_000_flop D ) ( spare_000_flop SCD ) ( spare_000_flop SCE ) ( spare_000_flop CLK ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie LO ) ( spare_001_inv A ) ( spare_001_buf A ) ( spare_001_nand2 A ) ( spare_001_nand2 B ) ( spare_001_nor2 A ) ( spare_001_nor2 B ) ( spare_001_and2 A ) ( spare_001_and2 B ) ( spare_001_or2 A ) ( spare_001_or2 B ) ( spare_001_xor2 A ) ( spare_001_xor2 B ) ( spare_001_mux2 A0 ) ( spare_001_mux2 A1 ) ( spare_001_mux2 S ) ( spare_001_aoi21 A1 ) ( spare_001_aoi21 A2 ) ( spare_001_aoi21 B1 ) ( spare_001_oai21 A1 ) ( spare_001_oai21 A2 ) ( spare_001_oai21 B1 ) ( spare_001_clock_gate GATE ) ( spare_001_clock_gate SCE ) ( spare_001_clock_gate CLK ) ( spare_001_flop D ) ( spare_001_flop SCD ) ( spare_001_flop SCE ) ( spare_001_flop CLK ) ( spare_001_flop_reset D ) ( spare_001_flop_reset RESET_B ) ( spare_001_flop_reset SCD ) ( spare_001_flop_reset SCE ) ( spare_001_flop_reset CLK ) + USE SIGNAL ;
    - spare_002_low ( spare_002_tie LO ) ( spare_002_inv A ) ( spare_002_buf A ) ( spare_002_nand2 A ) ( spare_002_nand2 B ) ( spare_002_nor2 A ) ( spare_002_nor2 B ) ( spare_002_and2 A ) ( spare_002_and2 B ) ( spare_002_or2 A ) ( spare_002_or2 B ) ( spare_002_xor2 A ) ( spare_002_xor2 B ) ( spare_002_mux2 A0 ) ( spare_002_mux2 A1 ) ( spare_002_mux2 S ) ( spare_002_aoi21 A1 ) ( spare_002_aoi21 A2 ) ( spare_002_aoi21 B1 ) ( spare_002_oai21 A1 ) ( spare_002_oai21 A2 ) ( spare_002_oai21 B1 ) ( spare_002_clock_gate GATE ) ( spare_002_clock_gate SCE ) ( spare_002_clock_gate CLK ) ( spare_002_flop D ) ( spare_002_flop SCD ) ( spare_002_flop SCE ) ( spare_002_flop CLK ) ( spare_002_flop_reset D ) ( spare_002_flop_reset RESET_B ) ( spare_002_flop_reset SCD ) ( spare_002_flop_reset SCE ) ( spare_002_flop_reset CLK ) + USE SIGNAL ;
    - n_g ( spare_000_nand2 Y ) ( spare_000_flop_reset D ) + USE SIGNAL ;
    - n_clock ( u_buf X ) ( spare_000_flop_reset CLK ) + USE SIGNAL ;
END NETS
END DESIGN
