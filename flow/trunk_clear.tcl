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
# A pin within 1 um of a met4 supply stripe cannot be reached from met4
# over itself: the trunk comes down beside the stripe and runs to the pin on
# met3. On route run 8 the 19 markers left by one trial all lay on such a
# run, 15 um long, to a tap's input under a VPWR stripe, through other nets'
# met3. So for such a pin the window on met3 and met4 reaches 2 um past both
# edges of the stripe; 132 of the 348 trunk pins there lie within 1 um of
# one.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.7 * $dbu)}]
set stripe_reach [expr {round(1.0 * $dbu)}]
set stripe_margin [expr {round(2.0 * $dbu)}]
set column_width [expr {50 * $dbu}]
set stripes {}
foreach supply {VPWR VGND} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met4"} continue
            if {[$box getDY] < 100 * $dbu} continue
            lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $stripes] == 0} { error "trunk_clear: no met4 supply stripes found" }
proc add_window {kind window} {
    lappend ::windows($kind) $window
    for {set column [expr {[lindex $window 0] / $::column_width}]} {$column <= [lindex $window 2] / $::column_width} {incr column} {
        dict lappend ::columns($kind) $column $window
    }
}
array set windows {pin {} stripe {}}
array set columns {pin {} stripe {}}
set pin_boxes {}
set near_masters {}
set near_pins {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        add_window pin $window
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach stripe $stripes {
            lassign $stripe x0 y0 x1 y1
            if {[$box xMax] > $x0 - $stripe_reach && [$box xMin] < $x1 + $stripe_reach && [$box yMax] > $y0 && [$box yMin] < $y1} {
                add_window stripe [list [expr {min([lindex $window 0], $x0 - $stripe_margin)}] [lindex $window 1] \
                    [expr {max([lindex $window 2], $x1 + $stripe_margin)}] [lindex $window 3]]
                dict incr near_masters [[[$iterm getInst] getMaster] getName]
                lappend near_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
    }
}
puts "trunk_clear: [llength $trunk_nets] trunk nets, [llength $windows(pin)] pin windows, [llength $windows(stripe)] of them widened past a supply stripe"
dict for {master count} $near_masters {
    puts "trunk_clear: $count pins near a stripe on $master"
}
foreach pin $near_pins {
    puts "trunk_clear: near a stripe: $pin"
}

# Find the other nets with met2 or met3 in a pin window, met3 or met4 in a
# widened one, or met1 over a pin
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
            if {("met3" in $layers || "met4" in $layers) && [in_window stripe $shape]} { return 1 }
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

# Block met2 and met3 over the windows, met3 and met4 past the stripes, and
# met1 over the pins
set blockages {}
foreach window $windows(pin) {
    foreach layer_name {met2 met3} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$window]
    }
}
foreach window $windows(stripe) {
    foreach layer_name {met3 met4} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$window]
    }
}
foreach pin $pin_boxes {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer met1] {*}$pin]
}
puts "trunk_clear: [llength $blockages] blockages"

# Route the other nets around the blockages
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
set drc_report $::env(REPORTS_DIR)/5_5_trunk_clear_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
puts "trunk_clear: [llength $crossing] nets routed around the trunk pins ([elapsed])"

# Repair the antennas of the new wires
# The ECO's result has no antenna violation, so any that check_antennas now
# finds is on a net routed again here: 16 and 17 in two trials on route run
# 8, and 1 after one round in the second.
set antennas [antenna_rounds trunk_clear $::env(REPORTS_DIR)/5_5_trunk_clear_antennas.log $route_args]
set markers [router_markers $drc_report]
puts "trunk_clear: [llength $antennas] antenna nets, $markers router markers ([elapsed])"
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
