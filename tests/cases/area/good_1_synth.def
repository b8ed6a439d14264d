# ============================================================================
# good_1_synth.def : synthesized netlist, no die and no rows
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - u_mem sram_case ;
    - u_pad sg13g2_IOPadIn ;
    - r\[0\] sg13g2_dfrbpq_1 ;
    - r\[1\] sg13g2_dfrbpq_1 ;
    - r\[2\] sg13g2_dfrbpq_1 ;
    - _1_ sg13g2_inv_1 ;
    - _2_ sg13g2_buf_1 ;
    - _3_ sg13g2_inv_1 ;
    - tie sg13g2_tielo ;
END COMPONENTS
END DESIGN
