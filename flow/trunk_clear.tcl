# Clock trunk pin clearing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# Find the trunk nets as the clock report does
set trunk_nets {}
foreach clock {clk_core clk_ring} {
    lappend trunk_nets [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} { lappend trunk_nets $net }
}

# Mark a window over every trunk pin
# The trunk route climbs from each pin by a via stack and turns on met3, so
# it needs met2 and met3 free within 0.7 um of the pin. Routed from met3 up,
# the trunk cannot push aside another net that holds those layers there.
set margin [expr {round(0.7 * [$block getDbUnitsPerMicron])}]
set column_width [expr {50 * [$block getDbUnitsPerMicron]}]
set windows {}
set columns {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lappend windows $window
        for {set column [expr {[lindex $window 0] / $column_width}]} {$column <= [lindex $window 2] / $column_width} {incr column} {
            dict lappend columns $column $window
        }
    }
}
puts "trunk_clear: [llength $trunk_nets] trunk nets, [llength $windows] pin windows"

# Find the other nets with met2 or met3 in a window
# The windows are sorted into columns 50 um wide to keep the search short.
proc in_window {box} {
    for {set column [expr {[$box xMin] / $::column_width}]} {$column <= [$box xMax] / $::column_width} {incr column} {
        if {![dict exists $::columns $column]} continue
        foreach window [dict get $::columns $column] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
        }
    }
    return 0
}
proc touches_window {net} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[odb::dbWirePathShape_layer_get $path_shape] getName]]
            }
            if {"met2" ni $layers && "met3" ni $layers} continue
            if {[in_window $shape]} { return 1 }
        }
    }
    return 0
}
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $trunk_nets} continue
    if {[touches_window $net]} { lappend crossing $net }
}
puts "trunk_clear: [llength $crossing] other nets cross a pin window ([elapsed])"

# Take their wires away
foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
}

# Hide the trunks from both routers
# A trunk wire read back from the database loses its rule, and the router
# rips it up. Marked special, without a wire and without guides, a trunk is
# neither routed nor ripped up here. With its old guides left, the router
# stopped on the clock ports' nets (DRT-0218).
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    $net setSpecial
}

# Block met2 and met3 over the trunk pins
set blockages {}
foreach window $windows {
    foreach layer_name {met2 met3} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$window]
    }
}
puts "trunk_clear: [llength $blockages] blockages"

# Route the other nets around the blockages
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunk_clear_drc.rpt -verbose 1
puts "trunk_clear: [llength $crossing] nets routed around the trunk pins ([elapsed])"

# Lift the blockages and show the trunks again
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
foreach net $trunk_nets {
    $net clearSpecial
}

orfs_write_db $::env(RESULTS_DIR)/5_5_trunk_clear.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_trunk_clear.sdc
