# ============================================================================
# clock_tree.tcl
# Tree builder options of laypnr
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it; the bound comes from the level's clock_max_skew setting.
set clock_tree_options [list -max_skew $clock_max_skew]
