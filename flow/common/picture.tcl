# ============================================================================
# picture.tcl
# Layout picture of a routed DEF
# ============================================================================

# Run by OpenROAD with QT_QPA_PLATFORM=offscreen: openroad -exit
# picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG in the
# environment.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
