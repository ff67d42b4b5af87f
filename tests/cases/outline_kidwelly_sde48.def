VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kidwelly_sde48 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2203200 ) ( 1808260 2203200 ) ( 1808260 1085280 ) ( 3511180 1085280 ) ( 3511180 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 7589 BY 1 STEP 460 0 ;
END DESIGN
