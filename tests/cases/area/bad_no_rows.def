# ============================================================================
# bad_no_rows.def : placed cells on a die without rows
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 480000 ) ;
COMPONENTS 2 ;
    - u_mem sram_case + FIXED ( 270000 210000 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 200000 200000 ) FS ;
END COMPONENTS
END DESIGN
