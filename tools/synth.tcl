# ============================================================================
# synth.tcl
# Gate-level synthesis of one block with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------
set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)
set lib_files  $::env(SYNTH_LIBS)
set lef_files  $::env(SYNTH_LEFS)
set dont_use   $::env(SYNTH_DONT_USE)
set keep_min   $::env(SYNTH_KEEP_MIN_SIZE)
set keep_named $::env(SYNTH_KEEP_MODULES)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units and its threshold flavour gives the flops.
read_liberty $lib_files
set_dont_use $dont_use
read_lef $lef_files

# ----------------------------------------------------------------------------
# Register and hierarchy policy
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and keep their polarity, so that the
# scan swap to a QN-only scan flop and the register check both hold.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$keep_min > 0} {
    set_keep_hierarchy -all -min_size $keep_min
}
if {[llength $keep_named]} {
    set_keep_hierarchy {*}$keep_named
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results              > $out_dir/synth_results.rpt
report_estimate             > $out_dir/synth_estimate.rpt
report_cell_usage -flat     > $out_dir/synth_cells.rpt
report_design_area          > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_self_check           > $out_dir/synth_self_check.rpt

write_netlist $out_dir/synth.v
