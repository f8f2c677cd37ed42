VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_pin_pads_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - u_mem fakeram7_64x21 + PLACED ( 10000 20000 ) FN ;
END COMPONENTS
END DESIGN
