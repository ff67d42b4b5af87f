VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kidwelly_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2464320 ) ( 2198800 2464320 ) ( 2198800 1085280 ) ( 3930240 1085280 ) ( 3930240 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 8500 BY 1 STEP 460 0 ;
END DESIGN
