# Clock trunk mending

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
load_design 5_5_trunk.odb 5_5_trunk.sdc
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

set trunk_nets [trunk_nets $block]

# Take away the other nets of the trunk route's markers and antenna
# violations
# These nets are routed again here on every layer, around the trunks,
# which stay as the trunk route left them.
set mended {}
foreach net [marker_nets $::env(REPORTS_DIR)/5_5_trunk_drc.rpt] {
    if {$net ni $trunk_nets && $net ni $mended} { lappend mended $net }
}
foreach name [antenna_nets $::env(REPORTS_DIR)/5_5_trunk_mend_antennas_before.log] {
    set net [$block findNet $name]
    if {$net ni $trunk_nets && $net ni $mended} { lappend mended $net }
}
set names {}
foreach net $mended {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunk_mend: [llength $mended] other nets routed again: $names"

# Hold the trunks aside behind blockages of their own shapes
# (flow/trunk_hold.tcl)
set trunks_before [trunk_shapes $trunk_nets]
set hidden [hide_trunks trunk_mend $trunk_nets]

# Route them and repair their antennas
# The fillers come out before the route and go back after the last one, as
# in the trunk route session.
set drc_report $::env(REPORTS_DIR)/5_5_trunk_mend_drc.rpt
file delete -force $drc_report
set antennas {}
if {[llength $mended]} {
    remove_fillers
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_iterations 30 -verbose
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args
    set antenna_report $::env(REPORTS_DIR)/5_5_trunk_mend_antennas.log
    if {[llength [antenna_nets $antenna_report]]} {
        set antennas [antenna_rounds trunk_mend $antenna_report $route_args]
    } else {
        place_fillers
    }
}

# Fill the same-net notches that the router left (flow/notch_fill.tcl)
# The trunks are still special here, so a notch on a trunk is left as a
# marker.
source [file join [file dirname [info script]] notch_fill.tcl]
set notch_list $::env(REPORTS_DIR)/5_6_trunk_mend_notches.txt
close [open $notch_list w]
lassign [fill_same_net_notches $drc_report $notch_list] filled markers

# Count the trunk route's markers that lie between a trunk and a supply net
# or another trunk, which this session does not route again
set kept 0
set handle [open $::env(REPORTS_DIR)/5_5_trunk_drc.rpt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    set other 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net in $mended} { set other 1 }
    }
    if {!$other} { incr kept }
}
close $handle
incr markers $kept

# Lift the blockages and attach the trunk wires again, unchanged
show_trunks trunk_mend $hidden
if {[trunk_shapes $trunk_nets] ne $trunks_before} { error "trunk_mend: the trunk wires changed" }
orfs_write_db $::env(RESULTS_DIR)/5_6_trunk_mend.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_trunk_mend.sdc

# Refuse markers, any antenna violation, trunk wire off the rule and trunks
# under the spacing from a supply wire (listed in
# 5_6_trunk_mend_supply_gaps.txt)
set flagged [trunk_off_rule $trunk_nets]
set gaps [trunk_supply_gaps $trunk_nets $::env(REPORTS_DIR)/5_6_trunk_mend_supply_gaps.txt]
puts "trunk_mend: $flagged trunk segments off the rule, $filled router markers filled as same-net notches, $markers others ($kept of them left from the trunk route), [llength $antennas] antenna nets, $gaps trunk places under the spacing from a supply wire ([elapsed])"
if {$markers > 0} { error "trunk_mend: $markers router markers, $kept of them from the trunk route, the rest in $drc_report" }
if {[llength $antennas] > 0} { error "trunk_mend: antenna violations on $antennas" }
if {$flagged > 0} { error "trunk_mend: $flagged trunk segments off met3 and met4 at twice the default width" }
if {$gaps > 0} { error "trunk_mend: $gaps trunk places under the spacing from a supply wire, in 5_6_trunk_mend_supply_gaps.txt" }
if {![design_is_routed]} { error "trunk_mend: the design has unrouted nets" }
