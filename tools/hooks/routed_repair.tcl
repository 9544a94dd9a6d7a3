# ============================================================================
# routed_repair.tcl
# Repair on extracted wires with laypnr
# ============================================================================

# laypnr repairs, reroutes and extracts again in rounds, and undoes a round
# that makes timing worse. Its rounds read most nets by a quick extraction
# (RCX-0920, about 2% off), so a level may aim its setup above zero. A
# level may also free scan enable for the repair, which otherwise sizes the
# enable tree as a constant net. A level that times scan enable frees it
# always, so that the repair holds its paths too.
set routed_setup_margin_ps [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}]
set routed_scan_free [expr {$::scan_enable_timed || ([info exists ::routed_scan_enable_free] && $::routed_scan_enable_free)}]
if {$routed_scan_free} {
    free_scan_enable
}
repair_routed_timing \
    -setup_margin $routed_setup_margin_ps \
    -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
if {$routed_scan_free} {
    hold_scan_enable
}
