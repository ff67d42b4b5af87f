VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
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
COMPONENTS 2 ;
    - u_mux sky130_fd_sc_hd__mux4_1 + PLACED ( 20240 16320 ) N ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 40020 16320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
