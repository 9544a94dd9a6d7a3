# ============================================================================
# bad_b0_top.def
# Revision B0 top with a planted low strip
# ============================================================================
# Fault: a strip of 18 um set, so 67 rows (18.09 um) and a die 380.97 um
# high, which leaves the north row of VDD bumps off the die. The grid,
# channels, keep-outs and pins are those of the B0 floorplan, and no scan
# chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362394 380970 ) ;
COMPONENTS 18 ;
    - u_tile_0_0 mma_tile + FIXED ( 8208 274320 ) N ;
    - u_tile_0_1 mma_tile + FIXED ( 96768 274320 ) N ;
    - u_tile_0_2 mma_tile + FIXED ( 185328 274320 ) N ;
    - u_tile_0_3 mma_tile + FIXED ( 273888 274320 ) N ;
    - u_tile_1_0 mma_tile + FIXED ( 8208 185760 ) N ;
    - u_tile_1_1 mma_tile + FIXED ( 96768 185760 ) N ;
    - u_tile_1_2 mma_tile + FIXED ( 185328 185760 ) N ;
    - u_tile_1_3 mma_tile + FIXED ( 273888 185760 ) N ;
    - u_tile_2_0 mma_tile + FIXED ( 8208 97200 ) N ;
    - u_tile_2_1 mma_tile + FIXED ( 96768 97200 ) N ;
    - u_tile_2_2 mma_tile + FIXED ( 185328 97200 ) N ;
    - u_tile_2_3 mma_tile + FIXED ( 273888 97200 ) N ;
    - u_tile_3_0 mma_tile + FIXED ( 8208 8640 ) N ;
    - u_tile_3_1 mma_tile + FIXED ( 96768 8640 ) N ;
    - u_tile_3_2 mma_tile + FIXED ( 185328 8640 ) N ;
    - u_tile_3_3 mma_tile + FIXED ( 273888 8640 ) N ;
    - channel_repeater BUFx2_ASAP7_75t_R + PLACED ( 90000 200000 ) N ;
    - strip_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 370000 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 181000 380928 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 182000 380928 ) S ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150000 380928 ) S ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 151000 380928 ) S ;
    - opnd_row_data[0] + NET opnd_row_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 160000 380928 ) S ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 370000 ) E ;
    - err_valid + NET err_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 375000 ) E ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 372000 ) E ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 175000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 176000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 177000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 41000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M9 ( -800 -170000 ) ( 800 170000 ) + FIXED ( 25000 190000 ) N ;
END PINS
BLOCKAGES 17 ;
    - PLACEMENT RECT ( 7668 273780 ) ( 89248 355360 ) ;
    - PLACEMENT RECT ( 96228 273780 ) ( 177808 355360 ) ;
    - PLACEMENT RECT ( 184788 273780 ) ( 266368 355360 ) ;
    - PLACEMENT RECT ( 273348 273780 ) ( 354928 355360 ) ;
    - PLACEMENT RECT ( 7668 185220 ) ( 89248 266800 ) ;
    - PLACEMENT RECT ( 96228 185220 ) ( 177808 266800 ) ;
    - PLACEMENT RECT ( 184788 185220 ) ( 266368 266800 ) ;
    - PLACEMENT RECT ( 273348 185220 ) ( 354928 266800 ) ;
    - PLACEMENT RECT ( 7668 96660 ) ( 89248 178240 ) ;
    - PLACEMENT RECT ( 96228 96660 ) ( 177808 178240 ) ;
    - PLACEMENT RECT ( 184788 96660 ) ( 266368 178240 ) ;
    - PLACEMENT RECT ( 273348 96660 ) ( 354928 178240 ) ;
    - PLACEMENT RECT ( 7668 8100 ) ( 89248 89680 ) ;
    - PLACEMENT RECT ( 96228 8100 ) ( 177808 89680 ) ;
    - PLACEMENT RECT ( 184788 8100 ) ( 266368 89680 ) ;
    - PLACEMENT RECT ( 273348 8100 ) ( 354928 89680 ) ;
    - PLACEMENT + SOFT RECT ( 0 0 ) ( 362394 362880 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 362394 25000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 380970 ) + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
