VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsinchu_reg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298620 200610 ) ;
COMPONENTS 1 ;
    - u_sram0 fakeram_256x128 + FIXED ( 20000 60000 ) N ;
END COMPONENTS
END DESIGN
