# ============================================================================
# bad_tile.lef
# Tile outline for the bad top floorplan
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mma_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78 BY 78 ;
END mma_tile
END LIBRARY
