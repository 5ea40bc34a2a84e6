# Functional ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set step $::env(FUNCTIONAL_ECO_STEP)
if {$step ni {patch finish}} { error "functional_eco: unknown step $step" }
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }
set result 5_7_functional_eco

# Find a database object by its netlist name
# The database keeps the brackets of an escaped Verilog name escaped.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "functional_eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "functional_eco: no net $name" }
    return $net
}

# Give each pin of an antenna violation a diode beside its cell
# repair_antennas stopped with a segmentation fault in its diode placement
# on this database, in a session of its own too, so the diodes are placed
# here and legalized with every other cell locked.
set diode_index 0
proc add_diodes {report} {
    set master [$::db findMaster sky130_fd_sc_hd__diode_2]
    set nets {}
    set net NULL
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [find_net $name]
            dict set nets $name $net
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin]} {
            set sink [find_inst $inst_name]
            set diode [odb::dbInst_create $::block $master eco_antenna_$::diode_index]
            incr ::diode_index
            lassign [$sink getLocation] x y
            $diode setOrient [$sink getOrient]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend ::added $diode
            puts "functional_eco: [$diode getName] on [$net getName] beside $inst_name/$pin"
        }
    }
    close $handle
    return [dict values $nets]
}

# Legalize the added cells, with every other cell locked
proc legalize_added {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst in $::added || $inst in $::swapped} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
}

# Route the given nets again, with the trunks held
proc route_nets {nets drc_report} {
    set hidden [hide_trunks functional_eco $::trunk_nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_iterations 30 -verbose
    detailed_route -output_drc $drc_report -verbose 1
    show_trunks functional_eco $hidden
    return [router_markers $drc_report]
}

# Repair the antennas of the patch's nets and fill
if {$step eq "finish"} {
    load_design ${result}_routed.odb ${result}_routed.sdc
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    set swapped {}
    set trunk_nets [trunk_nets $block]
    set trunks_before [trunk_shapes $trunk_nets]
    set markers [router_markers $::env(REPORTS_DIR)/${result}_routed_drc.rpt]
    set antenna_report $::env(REPORTS_DIR)/${result}_antennas.log
    set antennas [antenna_nets $antenna_report]
    for {set round 1} {$round <= 3 && [llength $antennas] > 0} {incr round} {
        puts "functional_eco: antenna round $round on [llength $antennas] nets: $antennas"
        set nets [add_diodes $antenna_report]
        legalize_added
        set markers [route_nets $nets $::env(REPORTS_DIR)/${result}_antenna_${round}_drc.rpt]
        set antennas [antenna_nets $antenna_report]
    }
    if {[trunk_shapes $trunk_nets] ne $trunks_before} { error "functional_eco: the trunk wires changed" }

    # Fill and connect the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/$result.odb
    orfs_write_sdc $::env(RESULTS_DIR)/$result.sdc

    # Refuse markers, antenna violations, trunk wire off the rule and opens
    set flagged [trunk_off_rule $trunk_nets]
    puts "functional_eco: [llength $added] diodes added, $flagged trunk segments off the rule, $markers router markers, [llength $antennas] antenna nets ([elapsed])"
    if {$markers > 0} { error "functional_eco: $markers router markers" }
    if {[llength $antennas] > 0} { error "functional_eco: antenna violations on $antennas" }
    if {$flagged > 0} { error "functional_eco: $flagged trunk segments off met3 and met4 at twice the default width" }
    if {![design_is_routed]} { error "functional_eco: the design has unrouted nets" }
    exit
}

load_design $::env(ECO_BASE_DATABASE) [file rootname $::env(ECO_BASE_DATABASE)].sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the fillers out, then remember each cell's place and each net's pins
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Write the base's netlist and cell places for the patch
set work $::env(OBJECTS_DIR)/functional_eco
file mkdir $work
write_verilog $work/base_routed.v
set handle [open $work/places.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $handle

# Derive the patch from the two synthesized netlists
exec python3 [file join [file dirname [info script]] eco_patch.py] \
    --base $::env(ECO_BASE_NETLIST) --patched $::env(ECO_PATCHED_NETLIST) \
    --database $work/base_routed.v --places $work/places.txt \
    --liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    --tcl $work/patch.tcl --report $::env(REPORTS_DIR)/${result}_patch.rpt >@ stdout 2>@ stderr

# Apply the patch
# eco_swap replaces a register whose cell kind changes (a reset value) by
# a cell of the patched netlist's kind and name at the same place, eco_cell
# adds a gate of a copied cone, and eco_connect moves a pin to another net.
set swapped {}
set added {}
set disconnected {}

proc connect_pins {inst connections} {
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "functional_eco: no pin $pin on [$inst getName]" }
        $iterm connect [find_net $net_name]
    }
}

proc eco_swap {old_name new_name master_name connections} {
    set old [find_inst $old_name]
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "functional_eco: no cell $master_name" }
    lassign [$old getLocation] x y
    set orient [$old getOrient]
    foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::disconnected [$iterm getNet] }
    }
    odb::dbInst_destroy $old
    # Escape the brackets as the netlist reader does, so that the parasitics
    # written for the cell's pins name it as the netlist does
    set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $new_name]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_pins $inst $connections
    lappend ::swapped $inst
    puts "functional_eco: $old_name swapped by $new_name ($master_name)"
}

proc eco_cell {name master_name output net_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "functional_eco: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $net_name]
    [$inst findITerm $output] connect $net
    connect_pins $inst $connections
    lappend ::added $inst
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::disconnected $old
    }
    $iterm connect [find_net $net_name]
}

source $work/patch.tcl
global_connect
puts "functional_eco: [llength $swapped] cells swapped, [llength $added] added ([elapsed])"

# Sweep the gates that drive nothing any more
# A net is dead when no input pin but an antenna diode's and no port is on
# it. Its driver goes, with its diodes, and the driver's inputs are looked
# at in turn. Registers, macros, tie cells and clock cells are never swept.
set removed {}
set pending {}
foreach net $disconnected { lappend pending [$net getName] }
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver NULL
    set live 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match *__diode_* $master_name]} {
            lappend diodes [$iterm getInst]
        } else {
            set live 1
        }
    }
    if {$live || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {__(s?e?df|s?dl|conb)} [$master getName]]
        || [string match clock_* [$driver getName]]} continue
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pending [[$iterm getNet] getName]
        }
    }
    foreach diode $diodes {
        lappend removed "[$diode getName] ([[$diode getMaster] getName])"
        odb::dbInst_destroy $diode
    }
    lappend removed "[$driver getName] ([$master getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "functional_eco: [llength $removed] cells swept: $removed"

# Place each added gate at the middle of the pins that it connects to
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { error "functional_eco: [$inst getName] connects to no placed cell" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $inst setPlacementStatus PLACED
}

# Legalize only the new cells
# Every base cell is locked, so that only the swapped and added cells move.
legalize_added

# Buffer the new nets alone
# A copied cone's last gate stands by its inputs, and its output can run far
# to the register: readout_done's data input is 1.1 mm from the spectrum
# index registers. The base's buffers on that path went with the old cone,
# so the new nets are repaired to the wire-length bound and the slew limit,
# with every other net held by dont_touch. The repair resizes only the
# drivers of the nets that it works on, which are new cells.
estimate_parasitics -placement
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend new_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $new_nets]
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkdlybuf4s*]
repair_design -max_wire_length $::env(ZFFT_MAX_WIRE_LENGTH) -verbose
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && $inst ni $added && $inst ni $swapped} {
        lappend added $inst
        puts "functional_eco: repair added [$inst getName] ([[$inst getMaster] getName])"
    }
}
legalize_added
foreach inst [concat $swapped $added] {
    lassign [$inst getLocation] x y
    puts [format "functional_eco: %s (%s) at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Check timing with the base's extraction on the nets that were not touched
estimate_parasitics -placement
read_spef -corner slow [file rootname $::env(RESULTS_DIR)/$::env(ECO_BASE_DATABASE)]_max.spef
read_spef -corner fast [file rootname $::env(RESULTS_DIR)/$::env(ECO_BASE_DATABASE)]_min.spef
set_propagated_clock [all_clocks]
puts [format "functional_eco: placed: setup %.3f ns at slow, hold %.3f ns at fast" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
foreach inst [concat $swapped $added] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts [format "functional_eco: %s/%s slack setup %s hold %s" [$inst getName] [[$iterm getMTerm] getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}

# Find the nets whose pins changed or moved
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
set trunk_nets [trunk_nets $block]
foreach net $trunk_nets {
    if {[dict exists $changed_nets [$net getName]]} { error "functional_eco: trunk net [$net getName] changed" }
}
puts "functional_eco: [dict size $changed_nets] nets to route again: [dict keys $changed_nets]"

# Route the changed nets alone
set trunks_before [trunk_shapes $trunk_nets]
set markers [route_nets [dict values $changed_nets] $::env(REPORTS_DIR)/${result}_routed_drc.rpt]
if {[trunk_shapes $trunk_nets] ne $trunks_before} { error "functional_eco: the trunk wires changed" }
orfs_write_db $::env(RESULTS_DIR)/${result}_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/${result}_routed.sdc
puts "functional_eco: $markers router markers after the patch's route, trunk wires unchanged ([elapsed])"
