# SRAM edge cells

# Each dout1 bit's register, and the gates between the pin and it, stand
# beside the pin in the outer channel, fixed before global placement. The
# macro gives its read data half a cycle after the falling edge, so the wire
# from dout1 belongs on that side of the register, and the register's own
# output then has a whole cycle to reach the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register that a net reaches through at most three gates
# Returns the register and the gates before it, or an empty list.
proc cone_to_register {net depth} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            if {[string match *.rd_data* [$inst getName]]} { return [list $inst] }
            continue
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [cone_to_register [$output getNet] [expr {$depth - 1}]]
            if {[llength $found]} { return [concat $found [list $inst]] }
        }
    }
    return {}
}

# Collect the taken sites of every row
# Each row's list holds {x_low x_high} in database units.
proc taken_sites {} {
    set block [ord::get_db_block]
    set taken {}
    set row_of {}
    foreach row [$block getRows] {
        dict set taken $row {}
        dict set row_of [[$row getBBox] yMin] $row
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "NONE" || $status eq "UNPLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[dict exists $row_of [$box yMin]]} {
            dict lappend taken [dict get $row_of [$box yMin]] [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}
set ::taken [taken_sites]

# Place a cell at the free site nearest to x in the given rows
proc place_near {inst x rows} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set row_index 0
    foreach row $rows {
        set site [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        set column [expr {round(($x - $origin) / double($site))}]
        for {set step 0} {$step < 200} {incr step} {
            foreach direction {1 -1} {
                set low [expr {$origin + ($column + $direction * $step) * $site}]
                set high [expr {$low + $width}]
                if {$low < [$row_box xMin] + $site || $high > [$row_box xMax] - $site} continue
                set free 1
                foreach span [dict get $::taken $row] {
                    if {$low < [lindex $span 1] + $site && $high + $site > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set cost [expr {abs($low - $x) + $row_index * 3 * [[$row getSite] getHeight]}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $low $high] }
                break
            }
            if {[llength $best] && [lindex $best 0] <= abs($step * $site)} break
        }
        incr row_index
    }
    if {![llength $best]} { utl::error FLW 950 "no free site for [$inst getName] near x = [expr {$x / 1000.0}]" }
    lassign $best cost row low high
    $inst setOrient [$row getOrient]
    $inst setLocation $low [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row [list $low $high]
    return [expr {abs($low - $x)}]
}

# Place each macro's read registers along its dout1 edge
set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend pins $iterm
    }
    if {![llength $pins]} continue

    # Find the edge that the read data leaves from
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set north [expr {$pin_y > $middle}]

    # Take the first rows beyond that edge, nearest first
    set gap [expr {round(2.0 * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] < [$macro_box xMin] || [$row_box xMin] > [$macro_box xMax]} continue
        if {$north} {
            set distance [expr {[$row_box yMin] - [$macro_box yMax]}]
        } else {
            set distance [expr {[$macro_box yMin] - [$row_box yMax]}]
        }
        if {$distance < $gap} continue
        lappend rows [list $distance $row]
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 5] { lindex $entry 1 }]

    # Place the register of each bit, then its gates, under the pin
    set worst 0
    set cells 0
    set pending_x 0.0
    foreach iterm [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}}}} $pins] {
        lassign [$iterm getAvgXY] found x y
        set pending_x [expr {$pending_x + $x}]
        set cone [cone_to_register [$iterm getNet] 3]
        if {![llength $cone]} { utl::error FLW 951 "[$macro getName]/[[$iterm getMTerm] getName] reaches no read register" }
        foreach inst $cone {
            if {[$inst getPlacementStatus] eq "FIRM"} continue
            set worst [expr {max($worst, [place_near $inst $x $rows])}]
            incr cells
        }
    }

    # Place the wrapper's read strobe register in the middle of the pins
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    foreach inst [$block getInsts] {
        if {[string first "$wrapper.read_pending" [$inst getName]] == 0} {
            place_near $inst [expr {$pending_x / [llength $pins]}] $rows
            incr cells
        }
    }
    incr placed $cells
    puts [format "sram_edge: %3d read cells beside %s, at most %.1f um from their pin's x" \
        $cells [$macro getName] [expr {$worst / double($dbu)}]]
}
if {$placed == 0} { utl::error FLW 952 "no SRAM read register was found" }

# Find free sites near a point
# Rows within 30 um of y are searched, nearest first, for the free site
# closest to x, and the cell is fixed there.
proc place_near_point {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
        if {$distance > 30 * $dbu} continue
        if {[$row_box xMax] < $x - 40 * $dbu || [$row_box xMin] > $x + 40 * $dbu} continue
        lappend rows [list $distance $row]
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    if {![llength $rows]} { utl::error FLW 953 "no row near [$inst getName]" }
    return [place_near $inst $x $rows]
}

# Buffer every SRAM input at its pin
# The pin is then driven from a few microns away, and the long wire from
# the logic in the spine ends on a buffer input, which repair can size and
# split, and not on the macro pin with its tight slew and antenna limits.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffers 0
set ties 0
set worst 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set index 0
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue

        # Move a tie cell to its pin rather than buffer it
        if {[string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            set worst [expr {max($worst, [place_near_point [$driver getInst] $x $y])}]
            incr ties
            continue
        }
        set name "sram_pin_buffer_[string map {. _} [$macro getName]]_$index"
        incr index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_net [odb::dbNet_create $block "${name}_out"]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $iterm connect $pin_net
        lassign [$iterm getAvgXY] found x y
        set worst [expr {max($worst, [place_near_point $buffer $x $y])}]
        incr buffers
    }
}
puts [format "sram_edge: %d SRAM inputs buffered and %d tie cells moved to their pins, at most %.1f um from the pin's x" \
    $buffers $ties [expr {$worst / double($dbu)}]]

# Place the output registers at their pins
source [file join [file dirname [info script]] port_registers.tcl]
