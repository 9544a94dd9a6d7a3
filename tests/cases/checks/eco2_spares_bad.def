VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco2_spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80500 80500 ) ;
COMPONENTS 7 ;
    - u_ring.control\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3078 32940 ) N ;
    - err_residue$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14472 34020 ) FN ;
    - spare_near_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 7000 28000 ) N ;
    - spare_near_inv_0 INVx1_ASAP7_75t_R + FIXED ( 7500 28000 ) N ;
    - spare_near_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 8000 28000 ) N ;
    - spare_far_ring_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 70000 ) N ;
    - spare_far_sync_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 71000 70000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
