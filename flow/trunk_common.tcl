# Procedures shared by the trunk route's two sessions

# Return the trunk nets as the clock report finds them: each clock port's
# net and every net driven by a trunk buffer
proc trunk_nets {block} {
    set nets {}
    foreach clock {clk_core clk_ring} {
        lappend nets [[$block findBTerm $clock] getNet]
    }
    foreach inst [$block getInsts] {
        if {![string match clock_trunk_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Return the nets that check_antennas finds, from its report
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} { lappend nets $net }
    }
    close $handle
    return $nets
}

# Return the number of markers in a router report; a missing report counts none
proc router_markers {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $markers
}

# Repair antenna violations by diodes, routing again after each round, for
# up to three rounds; return the nets still in violation
# repair_antennas makes jumpers only on a block without detailed routes, so
# on a routed block the rounds place diodes, and the fillers make way for
# them first and are put back after.
proc antenna_rounds {tag report route_args} {
    set antennas [antenna_nets $report]
    if {![llength $antennas]} { return {} }
    remove_fillers
    for {set round 1} {$round <= 3 && [llength $antennas] > 0} {incr round} {
        puts "$tag: antenna round $round on [llength $antennas] nets"
        repair_antennas -iterations 1
        detailed_route {*}$route_args
        set antennas [antenna_nets $report]
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return $antennas
}
