# ============================================================================
# cells.lef : cell and macro sizes for the area cases
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_2

MACRO sg13g2_dlygate4sd1_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd1_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.32 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd3_1

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.96 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
END sg13g2_antennanp

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2

MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_decap_4

MACRO sg13g2_unclassed_1
  SIZE 1.92 BY 3.78 ;
END sg13g2_unclassed_1

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  SIZE 80 BY 180 ;
  PIN pad
    DIRECTION INPUT ;
  END pad
  PIN p2c
    DIRECTION OUTPUT ;
  END p2c
END sg13g2_IOPadIn

MACRO sg13g2_Corner
  CLASS PAD SPACER ;
  SIZE 180 BY 180 ;
END sg13g2_Corner

MACRO bondpad_70x70
  CLASS COVER ;
  SIZE 70 BY 70 ;
  PIN pad
    DIRECTION INOUT ;
  END pad
END bondpad_70x70

MACRO sram_case
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
  PIN A_MEN
    DIRECTION INPUT ;
  END A_MEN
  PIN A_ADDR[0]
    DIRECTION INPUT ;
  END A_ADDR[0]
  PIN A_DIN[0]
    DIRECTION INPUT ;
  END A_DIN[0]
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
  END A_DOUT[0]
END sram_case

END LIBRARY
