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

# Return the nets named in a router report's markers, supply nets left out
# The report escapes the brackets of a bus bit as the database names it.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} { return $nets }
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "marker_nets: no net $name in $report" }
            if {[$net isSpecial] || $net in $nets} continue
            lappend nets $net
        }
    }
    close $handle
    return $nets
}

# Return the shapes of a net's wire as {is_via layers x0 y0 x1 y1}, where
# layers holds a wire's layer, or a via's bottom and top layers
proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} { return $shapes }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [odb::dbWirePathShape_layer_get $path_shape]]
            }
            lappend shapes [list [$shape isVia] $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Count the trunk wire segments off met3 and met4 at twice the default width
proc trunk_off_rule {trunk_nets} {
    set flagged 0
    foreach net $trunk_nets {
        foreach shape [wire_shapes $net] {
            lassign $shape is_via layers x0 y0 x1 y1
            if {$is_via} continue
            set layer [lindex $layers 0]
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            if {[$layer getName] ni {met3 met4} || $width != 2 * [$layer getWidth]} { incr flagged }
        }
    }
    return $flagged
}
