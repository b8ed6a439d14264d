# ============================================================================
# list_faults.def : spares of unknown cells, open inputs and no clock
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 7 ;
    - spare_g01_inv0 sg13g2_inv_2 + PLACED ( 400000 200000 ) N ;
    - spare_g01_nand0 sg13g2_nand2_1 + PLACED ( 401920 200000 ) N ;
    - spare_g01_nor0 sg13g2_nand2_1 + PLACED ( 403840 200000 ) N ;
    - spare_g01_tie0 sg13g2_tielo + PLACED ( 405760 200000 ) N ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 203780 ) FS ;
    - spare_inv sg13g2_inv_1 + PLACED ( 416800 203780 ) FS ;
    - _001_ sg13g2_nand2_1 + PLACED ( 430000 210000 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_g01_lo0 ( spare_g01_tie0 L_LO ) ( spare_g01_inv0 A ) ( spare_g01_nand0 A ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B )
      ( spare_g01_flop D ) ( spare_g01_flop SCD ) ( spare_g01_flop SCE ) ( spare_g01_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
