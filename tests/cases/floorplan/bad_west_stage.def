# Planted fault for the west port stage's region check (make
# b0-check-west-stage-bad): skid entry register u_readout/g_skid[0].beat[5]
# stands east of the region, in the strip's fence.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362394 383130 ) ;
ROW ROW_0 asap7sc7p5t 0 362880 N DO 6711 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - strip ( 52542 362880 ) ( 362394 383130 ) ;
    - west_stage ( 0 362880 ) ( 52542 383130 ) ;
END REGIONS
COMPONENTS 4 ;
    - u_readout/g_skid\[0\].beat\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 362880 ) N ;
    - u_readout/g_skid\[0\].beat\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 362880 ) N ;
    - u_readout/g_skid\[0\].u_gate.u_icg ICGx4_ASAP7_75t_SL + PLACED ( 20000 362880 ) N ;
    - u_collector/err_tag\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 363150 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
