VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kidwelly_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 80000 ) ( 50000 80000 ) ( 50000 40000 ) ( 100000 40000 ) ( 100000 0 ) ;
END DESIGN
