# Clock trunk pin clearing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

set trunk_nets [trunk_nets $block]

# Mark a window over every trunk pin
# The trunk route climbs from each pin by a via stack and turns on met3, so
# it needs met2 and met3 free within 0.7 um of the pin. Routed from met3 up,
# the trunk cannot push aside another net that holds those layers there.
# The via stack lands on met1 over the pin itself, so met1 is kept free over
# the pin's own shape, which lies inside the trunk cell: on route run 8 three
# signal wires on met1 there shorted the stack's landing. A margin on met1
# would reach the neighbouring cells' pins.
# Over every cell on a trunk, met3 is kept free of other nets in a corridor
# along its row, 6 um past the cell on both sides and half a row above and
# below, and met4 over the cell itself with the pins' margin. The tree step
# keeps each trunk buffer's pins 1 um clear of the met4 supply stripes, and
# the stripes stand 13.57 um apart, so each pin of a clkbuf_16 lies 1.0 to
# 2.03 um from the nearest stripe on its side, and a trunk leaving a buffer
# crosses a stripe within a few um of its pin. It can cross only on met3,
# between the supply vias' met3 pads at the rails, which stand two rows
# apart on each stripe (the corridor spans that gap), so it may have to
# turn on met3 beside the pin, or on met4 over its own cell. Windows of
# 0.7 um around the pins left no room for that: on the release 1.2 attempt
# the one marker that the mending session could not remove lay where
# branch_2_2's output trunk crossed the stripe beside its own input pin,
# 0.045 um from a supply via's met3 pad (runs/release_1_2_attempt.rst).
# 6 um past the cell reaches 2 um past a stripe that is within 2.4 um of
# the cell, as the stripe windows of release 1.1's clearing session did for
# pins within 1 um of a stripe. With met4 blocked over the whole corridor
# too, the corridors of the buffers at the spine's centre, 4 um apart, left
# no met4 between them, and global routing overflowed there (60 of 66
# overflows on met4).
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.7 * $dbu)}]
set corridor_side [expr {round(6.0 * $dbu)}]
set column_width [expr {50 * $dbu}]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
proc add_window {kind window} {
    lappend ::windows($kind) $window
    for {set column [expr {[lindex $window 0] / $::column_width}]} {$column <= [lindex $window 2] / $::column_width} {incr column} {
        dict lappend ::columns($kind) $column $window
    }
}
array set windows {pin {} corridor {} cell {}}
array set columns {pin {} corridor {} cell {}}
set pin_boxes {}
set corridor_insts {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        add_window pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inst [$iterm getInst]
        if {$inst in $corridor_insts} continue
        lappend corridor_insts $inst
        set cell [$inst getBBox]
        add_window corridor [list [expr {[$cell xMin] - $corridor_side}] [expr {[$cell yMin] - $half_row}] \
            [expr {[$cell xMax] + $corridor_side}] [expr {[$cell yMax] + $half_row}]]
        add_window cell [list [expr {[$cell xMin] - $margin}] [expr {[$cell yMin] - $margin}] \
            [expr {[$cell xMax] + $margin}] [expr {[$cell yMax] + $margin}]]
    }
}
puts "trunk_clear: [llength $trunk_nets] trunk nets, [llength $windows(pin)] pin windows, [llength $windows(corridor)] cell corridors"

# Find the other nets with met2 or met3 in a pin window, met3 in a corridor,
# met4 over a cell, or met1 over a pin
# The windows are sorted into columns 50 um wide to keep the search short.
proc in_window {kind box} {
    for {set column [expr {[$box xMin] / $::column_width}]} {$column <= [$box xMax] / $::column_width} {incr column} {
        if {![dict exists $::columns($kind) $column]} continue
        foreach window [dict get $::columns($kind) $column] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
        }
    }
    return 0
}
proc over_pin {box} {
    foreach pin $::pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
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
            if {("met2" in $layers || "met3" in $layers) && [in_window pin $shape]} { return 1 }
            if {"met3" in $layers && [in_window corridor $shape]} { return 1 }
            if {"met4" in $layers && [in_window cell $shape]} { return 1 }
            if {"met1" in $layers && [in_window pin $shape] && [over_pin $shape]} { return 1 }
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

# Block met2 and met3 over the windows, met3 over the corridors, met4 over
# the cells, and met1 over the pins
set blockages {}
foreach window $windows(pin) {
    foreach layer_name {met2 met3} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$window]
    }
}
foreach window $windows(corridor) {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer met3] {*}$window]
}
foreach window $windows(cell) {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer met4] {*}$window]
}
foreach pin $pin_boxes {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer met1] {*}$pin]
}
puts "trunk_clear: [llength $blockages] blockages"

# Route the other nets around the blockages
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_5_trunk_clear_congestion.rpt
set drc_report $::env(REPORTS_DIR)/5_5_trunk_clear_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
file delete -force $drc_report
detailed_route {*}$route_args
puts "trunk_clear: [llength $crossing] nets routed around the trunk pins ([elapsed])"

# Repair the antennas of the new wires
# The ECO's result has no antenna violation, so any that check_antennas now
# finds is on a net routed again here: 16 and 17 in two trials on route run
# 8, and 1 after one round in the second.
set antennas [antenna_rounds trunk_clear $::env(REPORTS_DIR)/5_5_trunk_clear_antennas.log $route_args]

# Fill the same-net notches that the router left (flow/notch_fill.tcl)
source [file join [file dirname [info script]] notch_fill.tcl]
set notch_list $::env(REPORTS_DIR)/5_5_trunk_clear_notches.txt
close [open $notch_list w]
lassign [fill_same_net_notches $drc_report $notch_list] filled markers
puts "trunk_clear: [llength $antennas] antenna nets, $filled router markers filled as same-net notches, $markers others ([elapsed])"
if {[llength $antennas] > 0} { error "trunk_clear: antenna violations on $antennas" }
if {$markers > 0} { error "trunk_clear: $markers router markers in $drc_report" }

# Lift the blockages and show the trunks again
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
foreach net $trunk_nets {
    $net clearSpecial
}

orfs_write_db $::env(RESULTS_DIR)/5_5_trunk_clear.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_trunk_clear.sdc
