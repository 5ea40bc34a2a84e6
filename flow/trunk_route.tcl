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

# Set the trunk rule's spacing
# The requirements ask for twice the default width only. At twice the
# spacing as well, the trunk routed alone from met3 up could not pass between
# the via stacks of the buffers that stand together at a quarter's centre,
# nor beside the supply grid's met3 pads, and left 17 of its 25 markers
# there on route run 8. At the default spacing on both layers, release run
# 1.4 left a trunk's met4 0.28 um from a VPWR stripe: the trunk climbed from
# met3 to met4 on the first met4 track past the stripe, whose centre lies
# 0.58 um from the stripe's edge, and its met4 wire, extended past the via
# by half its width (0.3 um), ended 0.28 um from the stripe. The router's
# check marked it, but routing that trunk again for 94 minutes put it back
# in the same place: the path search keeps the spacing there as for a wire
# end of the default half width (0.15 um). So the rule's spacing on met4 is
# the layer's spacing plus the difference between the two half widths,
# 0.45 um. On the same inputs at 8 threads the route then left no marker and
# no trunk under the spacing from a supply wire; 0.45 um on met3 as well
# shorted trunks to the supply vias' met3 pads (runs/release_1_4.rst).
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "trunk_route: no rule clock_trunk" }
foreach layer_name {met3 met4} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    set spacing [$layer getSpacing]
    if {$layer_name eq "met4"} {
        incr spacing [expr {([$layer_rule getWidth] - [$layer getWidth]) / 2}]
    }
    $layer_rule setSpacing $spacing
    puts [format "trunk_route: rule clock_trunk on %s, %.2f um wide, %.2f um apart" \
        $layer_name [expr {[$layer_rule getWidth] / $dbu}] [expr {[$layer_rule getSpacing] / $dbu}]]
}

# Take the fillers out
# They go back in after the last route: taken out after a detailed route,
# they took 15 to 25 minutes in the router's callbacks.
remove_fillers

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
# index 4, and the markers, if any, go to the mending session.
set drc_report $::env(REPORTS_DIR)/5_5_trunk_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 4]
file delete -force $drc_report
detailed_route {*}$route_args
puts "trunk_route: routed ([elapsed])"

# Repair the trunks' antennas with diodes, after the last route of the
# trunks
# Held to met3 and met4 with met3 horizontal, a trunk that leaves its
# driver on met4 reaches a buffer's input on met3, and that met3 sees only
# the input's gate until met4 joins it to the driver: on the release 1.4
# layout two such runs, 252 and 270 um long, read 476 and 978 against the
# met3 side-area ratio of 400. The router cannot turn them, and the global
# router's jumpers need a horizontal layer above met3, which the block does
# not route on. A diode beside the input is joined, like the buffers' own
# pins, by a via stack under the trunk's met3, since the router here uses
# met3 and met4 alone. Other nets' diodes come with the same rounds; without
# a trunk antenna, the other nets over a ratio (the router here routes again
# a few nets in a trunk's way) are routed again in the mending session.
set antenna_report $::env(REPORTS_DIR)/5_5_trunk_antennas.log
set antenna_nets [antenna_nets $antenna_report]
set trunk_antennas {}
foreach net $trunk_nets {
    if {[$net getName] in $antenna_nets} { lappend trunk_antennas [$net getName] }
}
if {[llength $trunk_antennas] > 0} {
    puts "trunk_route: diodes for the trunk antenna nets $trunk_antennas"
    set antenna_nets [antenna_rounds trunk_route $antenna_report $route_args]
} else {
    place_fillers
}

# Write the result before the checks, so that a refused route can be read
orfs_write_db $::env(RESULTS_DIR)/5_5_trunk.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_trunk.sdc

# Count the router markers, the trunk wire off the rule, the trunks' antenna
# violations and the places where a trunk lies under the spacing from a
# supply wire (listed in 5_5_trunk_supply_gaps.txt)
set markers [router_markers $drc_report]
set flagged [trunk_off_rule $trunk_nets]
set trunk_antennas {}
foreach net $trunk_nets {
    if {[$net getName] in $antenna_nets} { lappend trunk_antennas [$net getName] }
}
set gaps [trunk_supply_gaps $trunk_nets $::env(REPORTS_DIR)/5_5_trunk_supply_gaps.txt]
puts "trunk_route: [llength $antenna_nets] antenna nets: $antenna_nets"
puts "trunk_route: $flagged trunk segments off the rule, $markers router markers, [llength $trunk_antennas] trunk antenna nets, $gaps trunk places under the spacing from a supply wire ([elapsed])"

# Refuse trunk antennas, trunk wire off the rule and trunks too near a
# supply wire
# Markers and the other nets' antenna violations are left to the mending
# session (flow/trunk_mend.tcl), which routes the other nets in them again
# on every layer. On the release 1.2 attempt's first start this session left 10
# markers at 5 places, 3 of them where a trunk wire met another net's met3,
# and seven iterations of the router left 8; routing the nets of the markers
# again in this session raised them to 42. The likely cause is that here
# another net, too, is routed on met3 and met4 alone.
if {[llength $trunk_antennas] > 0} { error "trunk_route: antenna violations on the trunk nets $trunk_antennas" }
if {$flagged > 0} { error "trunk_route: $flagged trunk segments off met3 and met4 at twice the default width" }
if {$gaps > 0} { error "trunk_route: $gaps trunk places under the spacing from a supply wire, in 5_5_trunk_supply_gaps.txt" }
