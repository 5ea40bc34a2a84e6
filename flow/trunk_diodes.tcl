# Clock trunk diodes near the supply stripes

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take away the antenna diodes of the trunks that lie near a stripe
# Global routing's antenna repair places diodes on the trunk nets for their
# first route; on release run 1.2's first start 26 of them had their pin
# within 1 um of a met4 supply stripe, and the trunk route left a marker
# beside the supply via under the stripe at one of them, in every attempt.
# The trunk route gives the trunk new wires from met3 up and checks each
# trunk net's antennas. The rows are filled again in their place. This runs
# in a session of its own: done in the clearing session, the antenna repair
# there stopped with signal 11 in its diode placement, twice.
set reach [expr {round(1.0 * $dbu)}]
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
if {[llength $stripes] == 0} { error "trunk_diodes: no met4 supply stripes found" }
set removed {}
foreach net [trunk_nets $block] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} continue
        set box [$iterm getBBox]
        foreach stripe $stripes {
            lassign $stripe x0 y0 x1 y1
            if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend removed $inst
                break
            }
        }
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}

# Close the gaps in the diodes' names
# The antenna repair names a new diode ANTENNA_<n+1>, where n is the number
# of diodes; with gaps in the names that name may be taken, and the repair
# stopped with signal 11 in its diode placement. The release run's diodes
# are named ANTENNA_1 to ANTENNA_2687, so the highest names move into the
# gaps.
set taken {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { dict set taken $index $inst }
}
set count [dict size $taken]
set free {}
for {set index 1} {$index <= $count} {incr index} {
    if {![dict exists $taken $index]} { lappend free $index }
}
foreach index [lsort -integer -decreasing [dict keys $taken]] {
    if {$index <= $count} break
    set slot [lindex $free 0]
    set free [lrange $free 1 end]
    if {![[dict get $taken $index] rename "ANTENNA_$slot"]} { error "trunk_diodes: ANTENNA_$index cannot take the name ANTENNA_$slot" }
}
if {[llength $removed]} {
    remove_fillers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
puts "trunk_diodes: [llength $removed] trunk antenna diodes near a stripe taken away"
orfs_write_db $::env(RESULTS_DIR)/5_5_trunk_diodes.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_trunk_diodes.sdc
