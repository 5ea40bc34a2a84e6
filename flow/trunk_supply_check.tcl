# Check of the clock trunks' spacing from the supply wires, in a session of
# its own
# Reads DATABASE and writes to REPORT each place where a trunk's wire on met3
# or met4, at the width it was routed at, lies within the layer's spacing of
# a supply net's special wire (trunk_supply_gaps in flow/trunk_common.tcl).
# Fails on any such place, and on a missing database or an empty supply grid.
foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)]} { error "trunk_supply_check: $name is not set" }
}
if {![file readable $::env(DATABASE)]} { error "trunk_supply_check: no database $::env(DATABASE)" }
source [file join [file dirname [info script]] trunk_common.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set trunk_nets [trunk_nets $block]
if {![llength $trunk_nets]} { error "trunk_supply_check: no trunk net in $::env(DATABASE)" }
file delete -force $::env(REPORT)
set gaps [trunk_supply_gaps $trunk_nets $::env(REPORT)]
if {$gaps > 0} {
    set handle [open $::env(REPORT)]
    puts [read $handle]
    close $handle
    error "trunk_supply_check: FAIL, $gaps trunk places under the spacing from a supply wire, listed in $::env(REPORT)"
}
puts "trunk_supply_check: PASS, [llength $trunk_nets] trunk nets, no place under the spacing from a supply wire"
