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
