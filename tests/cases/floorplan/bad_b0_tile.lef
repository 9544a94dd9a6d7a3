# ============================================================================
# bad_b0_tile.lef
# Tile outline for the bad revision B0 top
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mma_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80.5 BY 80.5 ;
END mma_tile
END LIBRARY
