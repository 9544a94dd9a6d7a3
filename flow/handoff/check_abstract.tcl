# ============================================================================
# check_abstract.tcl
# Pin sides and supply pins of the top abstract
# ============================================================================

# Usage: tclsh check_abstract.tcl LEF

set lef_file [lindex $argv 0]

# Ports of mma_top: width and die edge
set ports {
    clk           {1   north}
    rst_n         {1   north}
    op_valid      {1   north}
    op_data       {64  north}
    op_ready      {1   north}
    opnd_row_data {128 north}
    opnd_row_par  {16  north}
    opnd_col_data {128 north}
    opnd_col_par  {16  north}
    rd_valid      {1   west}
    rd_data       {128 west}
    rd_ecc        {16  west}
    rd_last       {1   west}
    rd_ready      {1   west}
    err_valid     {1   west}
    err_tag       {8   west}
    err_kind      {2   west}
    err_retry     {1   west}
    err_resend    {1   west}
    err_fatal     {1   west}
    ring_clk      {1   south}
    ring_rst_n    {1   south}
    ring_in       {1   south}
    ring_shift    {1   south}
    ring_update   {1   south}
    ring_capture  {1   south}
    ring_out      {1   south}
    scan_en       {1   south}
    scan_in       {25  south}
    scan_out      {25  south}
}
set supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Read the abstract
# ----------------------------------------------------------------------------
if {[catch {open $lef_file r} lef]} {
    puts "CHECK abstract FAIL cannot run: $lef"
    exit 1
}
set width ""
set height ""
set pin ""
set layer ""
set in_obstruction 0
set shapes {}
set obstruction_layers {}
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
        dict set shapes $pin {}
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$in_obstruction} {
            lappend obstruction_layers $layer
        }
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
    }
}
close $lef
if {$width eq "" || [dict size $shapes] == 0} {
    puts "CHECK abstract FAIL cannot run: no SIZE or no PIN in $lef_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Signal pins on their edges
# ----------------------------------------------------------------------------
set failures 0
set tolerance 0.001

proc touches {edge x0 y0 x1 y1} {
    global width height tolerance
    switch $edge {
        north { expr {abs($y1 - $height) < $tolerance} }
        south { expr {abs($y0) < $tolerance} }
        west  { expr {abs($x0) < $tolerance} }
        east  { expr {abs($x1 - $width) < $tolerance} }
    }
}

set expected {}
dict for {port entry} $ports {
    lassign $entry bits edge
    if {$bits == 1} {
        dict set expected $port $edge
    } else {
        for {set bit 0} {$bit < $bits} {incr bit} {
            dict set expected "$port\[$bit\]" $edge
        }
    }
}

set counts {north 0 west 0 south 0 east 0}
dict for {name edge} $expected {
    if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] == 0} {
        puts "FAIL pin $name: missing"
        incr failures
        continue
    }
    foreach shape [dict get $shapes $name] {
        if {![touches $edge {*}[lrange $shape 1 end]]} {
            puts "FAIL pin $name: [lindex $shape 0] shape [lrange $shape 1 end] is not on the $edge edge"
            incr failures
        }
    }
    dict incr counts $edge
}
foreach name [dict keys $shapes] {
    if {![dict exists $expected $name] && $name ni $supplies} {
        puts "FAIL pin $name: not a port of mma_top"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Supply straps on M8 and M9
# ----------------------------------------------------------------------------

# A strap counts where it spans the die: M8 across, M9 up.
set straps {}
foreach name $supplies {
    set across 0
    set up 0
    if {[dict exists $shapes $name]} {
        foreach shape [dict get $shapes $name] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq "M8" && $x1 - $x0 >= $width - $tolerance} {
                incr across
            }
            if {$layer eq "M9" && $y1 - $y0 >= $height - $tolerance} {
                incr up
            }
        }
    }
    if {$across == 0 || $up == 0} {
        puts "FAIL pin $name: $across M8 and $up M9 straps across the die"
        incr failures
    }
    lappend straps "$name $across/$up"
}
foreach layer {M8 M9} {
    if {$layer in $obstruction_layers} {
        puts "FAIL obstruction on $layer covers the supply pins"
        incr failures
    }
}

set summary "[dict size $expected] signal pins (north [dict get $counts north], west [dict get $counts west], south [dict get $counts south]), M8/M9 straps [join $straps {, }]"
if {$failures > 0} {
    puts "CHECK abstract FAIL $failures faults; $summary"
    exit 1
}
puts "CHECK abstract PASS $summary"
