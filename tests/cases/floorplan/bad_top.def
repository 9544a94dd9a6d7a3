# ============================================================================
# bad_top.def
# Top with planted floorplan and scan faults
# ============================================================================
# Faults: tile column 2 moved 4 um east (a 12 um channel), u_tile_2_1
# mirrored, a flop in a channel, rd_valid on the south edge, no scan chain
# stitched, and a strip of 24 um (not whole rows) in a die 376 um high.
# Tiles are 78 um with 8 um channels.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352000 376000 ) ;
COMPONENTS 19 ;
    - u_tile_0_0 mma_tile + FIXED ( 8000 266000 ) N ;
    - u_tile_0_1 mma_tile + FIXED ( 94000 266000 ) N ;
    - u_tile_0_2 mma_tile + FIXED ( 184000 266000 ) N ;
    - u_tile_0_3 mma_tile + FIXED ( 266000 266000 ) N ;
    - u_tile_1_0 mma_tile + FIXED ( 8000 180000 ) N ;
    - u_tile_1_1 mma_tile + FIXED ( 94000 180000 ) N ;
    - u_tile_1_2 mma_tile + FIXED ( 184000 180000 ) N ;
    - u_tile_1_3 mma_tile + FIXED ( 266000 180000 ) N ;
    - u_tile_2_0 mma_tile + FIXED ( 8000 94000 ) N ;
    - u_tile_2_1 mma_tile + FIXED ( 94000 94000 ) FS ;
    - u_tile_2_2 mma_tile + FIXED ( 184000 94000 ) N ;
    - u_tile_2_3 mma_tile + FIXED ( 266000 94000 ) N ;
    - u_tile_3_0 mma_tile + FIXED ( 8000 8000 ) N ;
    - u_tile_3_1 mma_tile + FIXED ( 94000 8000 ) N ;
    - u_tile_3_2 mma_tile + FIXED ( 184000 8000 ) N ;
    - u_tile_3_3 mma_tile + FIXED ( 266000 8000 ) N ;
    - stray_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 100000 ) N ;
    - channel_repeater BUFx2_ASAP7_75t_R + PLACED ( 90000 200000 ) N ;
    - strip_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 360000 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 176000 375958 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 177000 375958 ) S ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150000 375958 ) S ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 151000 375958 ) S ;
    - opnd_row_data[0] + NET opnd_row_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 160000 375958 ) S ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 365000 ) E ;
    - err_valid + NET err_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 372000 ) E ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 120000 42 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 175000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 176000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 177000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 41000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M9 ( -800 -170000 ) ( 800 170000 ) + FIXED ( 25000 188000 ) N ;
END PINS
BLOCKAGES 17 ;
    - PLACEMENT RECT ( 7500 265500 ) ( 86500 344500 ) ;
    - PLACEMENT RECT ( 93500 265500 ) ( 172500 344500 ) ;
    - PLACEMENT RECT ( 183500 265500 ) ( 262500 344500 ) ;
    - PLACEMENT RECT ( 265500 265500 ) ( 344500 344500 ) ;
    - PLACEMENT RECT ( 7500 179500 ) ( 86500 258500 ) ;
    - PLACEMENT RECT ( 93500 179500 ) ( 172500 258500 ) ;
    - PLACEMENT RECT ( 183500 179500 ) ( 262500 258500 ) ;
    - PLACEMENT RECT ( 265500 179500 ) ( 344500 258500 ) ;
    - PLACEMENT RECT ( 7500 93500 ) ( 86500 172500 ) ;
    - PLACEMENT RECT ( 93500 93500 ) ( 172500 172500 ) ;
    - PLACEMENT RECT ( 183500 93500 ) ( 262500 172500 ) ;
    - PLACEMENT RECT ( 265500 93500 ) ( 344500 172500 ) ;
    - PLACEMENT RECT ( 7500 7500 ) ( 86500 86500 ) ;
    - PLACEMENT RECT ( 93500 7500 ) ( 172500 86500 ) ;
    - PLACEMENT RECT ( 183500 7500 ) ( 262500 86500 ) ;
    - PLACEMENT RECT ( 265500 7500 ) ( 344500 86500 ) ;
    - PLACEMENT + SOFT RECT ( 0 0 ) ( 352000 352000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 352000 25000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 376000 ) + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
