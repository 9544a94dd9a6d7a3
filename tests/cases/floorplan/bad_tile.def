# ============================================================================
# bad_tile.def
# Tile with planted floorplan and scan faults
# ============================================================================
# Faults: outline 78 x 80 um, ctl_abort on the north edge, a signal wire on
# M7, no flop on chain 4, and a routed utilization far below 62%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - chain3_repeater BUFx2_ASAP7_75t_R + PLACED ( 50000 1350 ) FS ;
END COMPONENTS
PINS 25 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 36000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 37000 ) E ;
    - ctl_valid + NET ctl_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 38000 ) E ;
    - ctl_abort + NET ctl_abort + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 79958 ) S ;
    - row_mask[0] + NET row_mask[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 39000 ) E ;
    - col_mask[0] + NET col_mask[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40000 ) E ;
    - row_data[0] + NET row_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 70000 ) E ;
    - row_res[0] + NET row_res[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 71000 ) E ;
    - col_data[0] + NET col_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 79958 ) S ;
    - col_res[0] + NET col_res[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 79958 ) S ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 77958 40000 ) W ;
    - rd_word[0] + NET rd_word[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 77958 41000 ) W ;
    - err_residue + NET err_residue + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 77958 42000 ) W ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60000 42 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 61000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 62000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 63000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 64000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 65000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 66000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 67000 42 ) N ;
    - scan_out[0] + NET chain0_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 68000 42 ) N ;
    - scan_out[1] + NET chain1_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 69000 42 ) N ;
    - scan_out[2] + NET chain2_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 70000 42 ) N ;
    - scan_out[3] + NET chain3_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 71000 42 ) N ;
    - scan_out[4] + NET scan_in[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 72000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M6 ( -38000 -144 ) ( 38000 144 ) + FIXED ( 39000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 1000 10000 ) ( 77000 10000 ) + USE POWER ;
END SPECIALNETS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_end ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_end ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - chain2_end ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_mid ( chain3_flop QN ) ( chain3_repeater A ) + USE SIGNAL
      + ROUTED M7 ( 40500 1300 ) ( 40500 5000 ) ;
    - chain3_end ( chain3_repeater Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( PIN scan_out[4] ) + USE SIGNAL ;
END NETS
END DESIGN
