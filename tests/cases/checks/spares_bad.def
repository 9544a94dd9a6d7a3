# ============================================================================
# spares_bad.def
# Placement of the broken spare cluster
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - spare_a_tie_high_0 TIEHIx1_ASAP7_75t_R + FIXED ( 10000 10260 ) N ;
    - spare_a_tie_low_0 TIELOx1_ASAP7_75t_R + FIXED ( 10162 10260 ) N ;
    - spare_a_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10324 10260 ) N ;
    - spare_a_inv_0 INVx1_ASAP7_75t_R + FIXED ( 10648 10260 ) N ;
    - spare_a_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10530 ) FS ;
    - spare_a_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 11350 10530 ) FS ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 90000 90180 ) N ;
END COMPONENTS
END DESIGN
