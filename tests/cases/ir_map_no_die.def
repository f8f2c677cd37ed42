VERSION 5.8 ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
