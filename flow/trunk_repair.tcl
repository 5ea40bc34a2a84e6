# Slew repair after the trunk route stage

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_common.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
source [file join [file dirname [info script]] notch_fill.tcl]
load_design 5_6_trunk_mend.odb 5_6_trunk_mend.sdc
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }
set result 5_6_trunk_repaired
set notch_list $::env(REPORTS_DIR)/${result}_notches.txt
close [open $notch_list w]

# Read the mending session's result with its kit-rule extraction
# The trunk clearing session routes about 1,200 nets again around the trunk
# pins and corridors, and the mending session a few more, so a net may come
# out longer than the ECO left it. On release run 1.4 two nets of a
# nand3_1 and an o21ai_1 near a repaired trunk antenna then had 7 pins up to
# 0.649 ns at ss, over the data limit of 0.6 ns, where the ECO had left
# none.
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_6_trunk_mend_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_6_trunk_mend_min.spef

# Return the nets with a pin over its slew or capacitance limit at ss
proc violating_nets {} {
    set nets {}
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types -scenes slow $check -violators -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} continue
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "trunk_repair: no instance $inst_name" }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ni $nets} { lappend nets $net }
        }
    }
    return $nets
}

# Return the next stronger master of a cell's own function, or empty
# The kit names a cell's drive strength by its last number.
proc next_drive {master_name} {
    if {![regexp {^(.*_)([0-9]+)$} $master_name -> stem drive]} { return {} }
    foreach stronger {1 2 4 6 8 12 16} {
        if {$stronger <= $drive} continue
        set master [[ord::get_db] findMaster $stem$stronger]
        if {$master ne "NULL" && "$stem$stronger" ni $::env(DONT_USE_CELLS)} { return $stem$stronger }
    }
    return {}
}

# Upsize each violating net's driver, one drive step at a time, until its
# pins are within their limits
# Clock nets are the tree's and stop the session.
set nets [violating_nets]
puts "trunk_repair: [llength $nets] nets with a pin over its slew or capacitance limit at ss: [lmap net $nets {$net getName}]"
set resized {}
foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} { error "trunk_repair: clock net [$net getName] over a limit" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "trunk_repair: net [$net getName] has no driving cell" }
    set inst [$driver getInst]
    for {set step 1} {$net in [violating_nets]} {incr step} {
        set master [[$inst getMaster] getName]
        set stronger [next_drive $master]
        if {$stronger eq "" || $step > 3} { error "trunk_repair: no stronger cell for [$inst getName] ($master) on [$net getName]" }
        replace_cell [get_cells [$inst getName]] $stronger
        puts "trunk_repair: [$inst getName] $master -> $stronger for [$net getName]"
    }
    if {$inst ni $resized} { lappend resized $inst }
}
set left [violating_nets]
if {[llength $left]} { error "trunk_repair: nets still over a limit after upsizing: [lmap net $left {$net getName}]" }

if {[llength $resized]} {
    # Legalize the resized cells alone, every other cell locked
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose

    # Route the resized cells' nets again, with the trunks held aside
    # (flow/trunk_hold.tcl)
    set trunk_nets [trunk_nets $block]
    set rerouted {}
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net in $rerouted} continue
            if {$net in $trunk_nets} { error "trunk_repair: resized cell [$inst getName] is on trunk [$net getName]" }
            lappend rerouted $net
        }
    }
    set trunks_before [trunk_shapes $trunk_nets]
    set hidden [hide_trunks trunk_repair $trunk_nets]
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "trunk_repair: [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_iterations 30 -verbose
    set drc_report $::env(REPORTS_DIR)/${result}_drc.rpt
    file delete -force $drc_report
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args
    set antenna_report $::env(REPORTS_DIR)/${result}_antennas.log
    if {[llength [antenna_nets $antenna_report]]} {
        set antennas [antenna_rounds trunk_repair $antenna_report $route_args]
    } else {
        set antennas {}
        place_fillers
    }
    lassign [fill_same_net_notches $drc_report $notch_list] filled markers
    show_trunks trunk_repair $hidden
    if {[trunk_shapes $trunk_nets] ne $trunks_before} { error "trunk_repair: the trunk wires changed" }
    puts "trunk_repair: [llength $resized] cells upsized, $filled router markers filled as same-net notches, $markers others, [llength $antennas] antenna nets ([elapsed])"
} else {
    set markers 0
    set antennas {}
    puts "trunk_repair: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/$result.odb
orfs_write_sdc $::env(RESULTS_DIR)/$result.sdc
if {$markers > 0} { error "trunk_repair: $markers router markers" }
if {[llength $antennas] > 0} { error "trunk_repair: antenna violations on $antennas" }
if {![design_is_routed]} { error "trunk_repair: the design has unrouted nets" }
