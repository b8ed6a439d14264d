# ============================================================================
# plan_fill.lef : a wide filler for the spare plan's small layouts
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_fill_96
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 96 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
END case_fill_96

END LIBRARY
