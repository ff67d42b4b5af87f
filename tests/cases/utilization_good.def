VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 80000 ) ( 50000 80000 ) ( 50000 40000 ) ( 100000 40000 ) ( 100000 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 173 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 173 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 173 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 173 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 173 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 173 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10120 54400 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10120 57120 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10120 59840 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 62560 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10120 65280 N DO 64 BY 1 STEP 460 0 ;
COMPONENTS 30 ;
    - u_flop_0 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 10880 ) N ;
    - u_flop_1 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 10880 ) N ;
    - u_flop_2 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 39560 10880 ) N ;
    - u_flop_3 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 54280 10880 ) N ;
    - u_flop_4 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 69000 10880 ) N ;
    - u_flop_5 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 13600 ) FS ;
    - u_flop_6 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 13600 ) FS ;
    - u_flop_7 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 39560 13600 ) FS ;
    - u_flop_8 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 54280 13600 ) FS ;
    - u_flop_9 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 69000 13600 ) FS ;
    - u_flop_10 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 16320 ) N ;
    - u_flop_11 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 16320 ) N ;
    - u_flop_12 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 39560 16320 ) N ;
    - u_flop_13 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 54280 16320 ) N ;
    - u_flop_14 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 69000 16320 ) N ;
    - u_flop_15 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 19040 ) FS ;
    - u_flop_16 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 19040 ) FS ;
    - u_flop_17 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 39560 19040 ) FS ;
    - u_flop_18 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 54280 19040 ) FS ;
    - u_flop_19 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 69000 19040 ) FS ;
    - u_flop_20 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 21760 ) N ;
    - u_flop_21 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 21760 ) N ;
    - u_flop_22 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 39560 21760 ) N ;
    - u_flop_23 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 54280 21760 ) N ;
    - u_flop_24 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 69000 21760 ) N ;
    - u_flop_25 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 27200 ) N ;
    - u_flop_26 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 27200 ) N ;
    - u_flop_27 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 10120 29920 ) FS ;
    - u_flop_28 sky130_fd_sc_hd__sdfbbp_1 + PLACED ( 24840 29920 ) FS ;
    - u_last sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 43520 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
