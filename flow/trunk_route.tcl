# Clock trunk route

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
load_design 5_5_trunk_clear.odb 5_5_trunk_clear.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

set trunk_nets [trunk_nets $block]
puts "trunk_route: [llength $trunk_nets] trunk nets"

# Route the trunks at the default spacing
# The requirements ask for twice the default width only. At twice the
# spacing as well, the trunk routed alone from met3 up could not pass between
# the via stacks of the buffers that stand together at a quarter's centre,
# nor beside the supply grid's met3 pads, and left 17 of its 25 markers
# there on route run 8.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "trunk_route: no rule clock_trunk" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach layer_name {met3 met4} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    $layer_rule setSpacing [$layer getSpacing]
    puts [format "trunk_route: rule clock_trunk on %s, %.2f um wide, %.2f um apart" \
        $layer_name [expr {[$layer_rule getWidth] / $dbu}] [expr {[$layer_rule getSpacing] / $dbu}]]
}

# Take the trunk wires away and route them globally
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
puts "trunk_route: routed globally ([elapsed])"

# Route the trunks from met3 up
# The router puts a met1-met2 via only on a met1 track and a met2-met3 via
# only on a met3 track, which never meet on sky130hd, so with met2 open every
# trunk pin got a met2 jog. With met3 as the lowest layer the vias stack over
# the pin. The layers must be set before the session's first detailed route,
# because a later change does not reach the router.
set_routing_layers -signal met3-met4 -clock met3-met4
# The router's sixth iteration (its index 5), the first on stubborn tiles,
# ran over 20 minutes at 10% with four markers left on route run 8, three
# times, while the first five took 8 minutes; so the session ends after
# index 4, and the markers, if any, stop the stage.
set drc_report $::env(REPORTS_DIR)/5_5_trunk_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 4]
detailed_route {*}$route_args
puts "trunk_route: routed ([elapsed])"

# Repair the antennas of the new trunk wires
# The trunk's met3 at twice the width can pass a gate's ratio before the
# route climbs to met4: on the stripe trial 3 trunk nets and 1 other net
# were left over it.
set antenna_report $::env(REPORTS_DIR)/5_5_trunk_antennas.log
set antenna_nets [antenna_rounds trunk_route $antenna_report $route_args]

# Write the result before the checks, so that a refused route can be read
orfs_write_db $::env(RESULTS_DIR)/5_5_trunk.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_trunk.sdc

puts "trunk_route: [llength $antenna_nets] antenna nets: $antenna_nets"

# Count the router markers and the trunk wire off the rule
set markers [router_markers $drc_report]
set flagged 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set layer [odb::dbWirePathShape_layer_get $path_shape]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {[$layer getName] ni {met3 met4} || $width != 2 * [$layer getWidth]} { incr flagged }
        }
    }
}
set trunk_antennas {}
foreach net $trunk_nets {
    if {[$net getName] in $antenna_nets} { lappend trunk_antennas [$net getName] }
}
puts "trunk_route: $flagged trunk segments off the rule, $markers router markers, [llength $trunk_antennas] trunk antenna nets ([elapsed])"

# Refuse markers, any antenna violation and trunk wire off the rule
# The first session leaves no antenna violation, so any found here is new.
# The router also takes up and routes again other nets in a marker's way:
# in one trial on route run 8 it rerouted the signal net net22176 (met2
# 13.2 to 7.0 um, met4 0 to 5.1 um) and left it over its met3 side-area
# ratio.
if {$markers > 0} { error "trunk_route: $markers router markers in $drc_report" }
if {[llength $antenna_nets] > 0} { error "trunk_route: antenna violations on $antenna_nets, of them trunk nets: $trunk_antennas" }
if {$flagged > 0} { error "trunk_route: $flagged trunk segments off met3 and met4 at twice the default width" }
if {![design_is_routed]} { error "trunk_route: the design has unrouted nets" }
