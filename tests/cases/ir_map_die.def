VERSION 5.8 ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 770796 268920 ) ;
END DESIGN
