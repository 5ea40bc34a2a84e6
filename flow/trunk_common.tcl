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
    place_fillers
    return $antennas
}

# Fill without padding, as the flow's fill step does, connect the supplies
# and check the placement
proc place_fillers {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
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

# Return the shapes of a net's wire as {is_via layers x0 y0 x1 y1 via},
# where layers holds a wire's layer, or a via's bottom and top layers, and
# via is the via, or empty for a wire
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
                set via {}
                set layers [list [odb::dbWirePathShape_layer_get $path_shape]]
            }
            lappend shapes [list [$shape isVia] $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via]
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

# Count the places where a trunk's wire on met3 or met4 lies within the
# layer's spacing of a supply net's special wire on that layer, and write
# each place to the report as "trunk layer gap x0 y0 x1 y1" (um, the trunk
# shape's box)
# The router's path search reads a trunk wire at the default width near a
# fixed shape, and its own check reads it at the rule's width, so such a
# place is found here by query of the database, over the whole block. A via
# counts with its own box on each metal layer. The spacing asked is the layer's for the wider of the two shapes and their
# parallel run; shapes that overlap count too.
proc trunk_supply_gaps {trunk_nets report} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set column [expr {round(20 * $dbu)}]
    set supply {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set boxes [via_layer_boxes $via [$box xMin] [$box yMin]]
                } else {
                    set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
                foreach layer_box $boxes {
                    lassign $layer_box layer
                    if {$layer ni {met3 met4}} continue
                    set shape [lrange $layer_box 1 end]
                    for {set c [expr {[$box xMin] / $column}]} {$c <= [$box xMax] / $column} {incr c} {
                        dict lappend supply $layer,$c $shape
                    }
                }
            }
        }
    }
    if {![dict size $supply]} { error "trunk_supply_gaps: no supply wire on met3 or met4" }
    set handle [open $report w]
    set places 0
    foreach net $trunk_nets {
        foreach shape [wire_shapes $net] {
            lassign $shape is_via layers x0 y0 x1 y1 via
            if {$is_via} {
                set boxes [via_layer_boxes $via $x0 $y0]
            } else {
                set boxes [list [list [[lindex $layers 0] getName] $x0 $y0 $x1 $y1]]
            }
            foreach layer_box $boxes {
                lassign $layer_box name x0 y0 x1 y1
                if {$name ni {met3 met4}} continue
                set layer [[[ord::get_db] getTech] findLayer $name]
                set worst {}
                for {set c [expr {($x0 - 1000) / $column}]} {$c <= ($x1 + 1000) / $column} {incr c} {
                    if {![dict exists $supply $name,$c]} continue
                    foreach other [dict get $supply $name,$c] {
                        lassign $other a0 b0 a1 b1
                        set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
                        set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
                        if {$dx > 1000 || $dy > 1000} continue
                        set gap [expr {$dx > 0 && $dy > 0 ? sqrt($dx * $dx + $dy * $dy) : max($dx, $dy)}]
                        set width [expr {max(min($x1 - $x0, $y1 - $y0), min($a1 - $a0, $b1 - $b0))}]
                        set run [expr {$dx > 0 ? max(0, min($y1, $b1) - max($y0, $b0)) : max(0, min($x1, $a1) - max($x0, $a0))}]
                        set spacing [$layer getSpacing $width $run]
                        if {$gap < $spacing && ($worst eq {} || $gap < $worst)} { set worst $gap }
                    }
                }
                if {$worst eq {}} continue
                incr places
                puts $handle [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$net getName] $name \
                    [expr {$worst / $dbu}] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
            }
        }
    }
    close $handle
    return $places
}

# Return a via's metal shapes as {layer x0 y0 x1 y1}, for the via placed
# with the lower left corner of its box at (x, y)
proc via_layer_boxes {via x y} {
    set bbox [$via getBBox]
    set dx [expr {$x - [$bbox xMin]}]
    set dy [expr {$y - [$bbox yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}
