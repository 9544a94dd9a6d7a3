# ============================================================================
# scan_swap.tcl
# Replace plain flops by scan flops, synchronisers excepted
# ============================================================================

# Needs: design_netlist, design_name, scan_flop_map, synchroniser_module.

# ----------------------------------------------------------------------------
# Synchroniser instances from the netlist hierarchy
# ----------------------------------------------------------------------------

# The linked database is flat, so the synchronisers are found by walking the
# module instances of the hierarchical netlist down from the top.
proc netlist_children {netlist} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set modules [regexp -all -inline -line {^\s*module\s+([^\s(]+)} $text]
    set defined {}
    foreach {match name} $modules {
        lappend defined $name
    }
    set children {}
    set current ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
            set current $name
            dict set children $current {}
        } elseif {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type instance]} {
            if {$type in $defined} {
                dict lappend children $current [list $type [string trimleft $instance "\\"]]
            }
        }
    }
    return $children
}

proc module_paths {children module wanted prefix} {
    set found {}
    foreach child [dict get $children $module] {
        lassign $child type instance
        set path "$prefix$instance"
        if {$type eq $wanted} {
            lappend found $path
        } else {
            lappend found {*}[module_paths $children $type $wanted "$path/"]
        }
    }
    return $found
}

set synchroniser_paths [module_paths [netlist_children $design_netlist] $design_name $synchroniser_module ""]
puts "Scan swap: [llength $synchroniser_paths] synchronisers kept out of scan"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
set swap_list {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    set name [$inst getName]
    set in_synchroniser 0
    foreach path $synchroniser_paths {
        if {[string first "$path/" $name] == 0} {
            set in_synchroniser 1
            break
        }
    }
    if {$in_synchroniser} {
        lappend kept $name
        continue
    }
    lappend swap_list $inst
}

# The scan flop has two pins more, so each flop is rebuilt under its own name
# with the same clock, data and QN nets.
foreach inst $swap_list {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Scan enable reaches every scan flop now; the data inputs are stitched after
# the first global placement.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        $term connect $scan_enable
    }
}

puts "Scan swap: $swapped flops swapped, [llength $kept] synchroniser flops kept"
if {[llength $kept] != 2 * [llength $synchroniser_paths]} {
    error "Scan swap: expected two flops in each synchroniser, found [llength $kept]"
}
