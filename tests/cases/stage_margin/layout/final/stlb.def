VERSION 5.8 ;
DESIGN stlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
END DESIGN
