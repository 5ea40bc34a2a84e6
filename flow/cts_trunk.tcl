# Clock trees

# ORFS sources this file inside a procedure, so values that the procedures
# and the later hooks read are global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set ::gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::clock_trunk_nets {}

# Leaf and branch limits
# A leaf cell (sdlclkp_4 or clkbuf_4) reaches 0.2 ns of transition at
# ss_100C_1v60 with about 0.036 pF, and a clkbuf_16 0.23 ns with 0.14 pF.
# With 0.042 and 0.16 pF, route run 8 left 11 clock pins just over 150 ps
# at the typical corner.
# Wire is counted at 0.18 fF/um, the mean of met3 and met4 in the platform's
# layer table, over a spanning tree of the pins.
set ::leaf_sinks 12
set ::leaf_span 100.0
set ::leaf_load 0.036
set ::branch_load 0.14
set ::wire_cap 0.18e-3
set ::sink_cap 0.0019
set ::leaf_input_cap 0.0035
set ::buffer_input_cap 0.0075

proc microns {value} { expr {double($value) / $::dbu} }

# Find the core and the spine between the macro rows
set core [$block getCoreArea]
set ::core_x0 [microns [$core xMin]]
set ::core_y0 [microns [$core yMin]]
set ::core_x1 [microns [$core xMax]]
set ::core_y1 [microns [$core yMax]]
set core_middle [expr {($::core_y0 + $::core_y1) / 2}]
set ::spine_low $::core_y0
set ::spine_high $::core_y1
set ::north_top $::core_y0
set ::south_bottom $::core_y1
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$y1 < $core_middle} {
        set ::spine_low [expr {max($::spine_low, $y1)}]
        set ::south_bottom [expr {min($::south_bottom, $y0)}]
        lappend ::macro_boxes [list south $x0 $y0 $x1 $y1]
    } else {
        set ::spine_high [expr {min($::spine_high, $y0)}]
        set ::north_top [expr {max($::north_top, $y1)}]
        lappend ::macro_boxes [list north $x0 $y0 $x1 $y1]
    }
}
set ::spine_middle [expr {($::spine_low + $::spine_high) / 2}]
puts [format "cts_trunk: spine from y = %.1f to %.1f um" $::spine_low $::spine_high]

# Find the met4 supply stripes and the fixed cells
# With ZFFT_TRUNK_STRIPE_CLEARANCE above zero, every trunk buffer stands
# where its signal pins are that far clear of each met4 supply stripe, so
# that a via stack can rise from each pin to met4 beside the stripe, and it
# is fixed there. Fixed cells are kept by row for the search.
set ::stripe_clearance [expr {[info exists ::env(ZFFT_TRUNK_STRIPE_CLEARANCE)] ? $::env(ZFFT_TRUNK_STRIPE_CLEARANCE) : 0}]
set ::stripes {}
set ::fixed_spans {}
if {$::stripe_clearance > 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} continue
                if {[$sbox getDY] < 10 * [$sbox getDX]} continue
                lappend ::stripes [list [microns [$sbox xMin]] [microns [$sbox xMax]]]
            }
        }
    }
    set ::stripes [lsort -unique -real -index 0 $::stripes]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend ::fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    # The signal pins' extent of the trunk buffer, from its left edge
    set low 1e9
    set high -1e9
    foreach mterm [$::buffer_master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set low [expr {min($low, [microns [$shape xMin]])}]
                set high [expr {max($high, [microns [$shape xMax]])}]
            }
        }
    }
    set ::buffer_pins [list $low $high]
    puts [format "cts_trunk: %d met4 supply stripes, trunk buffer pins from %.3f to %.3f um, clearance %.2f um" \
        [llength $::stripes] $low $high $::stripe_clearance]
}

# Tell whether a trunk buffer at a left edge keeps its pins clear of the stripes
proc clear_of_stripes {left} {
    set low [expr {$left + [lindex $::buffer_pins 0] - $::stripe_clearance}]
    set high [expr {$left + [lindex $::buffer_pins 1] + $::stripe_clearance}]
    foreach stripe $::stripes {
        if {$low < [lindex $stripe 1] && $high > [lindex $stripe 0]} { return 0 }
    }
    return 1
}

# Place a trunk buffer at the nearest site clear of the stripes and fixed cells
# Rows are tried outwards from the nearest, and each row's sites outwards
# from the nearest, up to 40 um away, two sites clear of every fixed cell
# for the legalizer's padding. The cell is then fixed, so that the
# legalizer moves its neighbours and not it.
proc place_trunk_cell {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set target [expr {($x - [microns $width] / 2) * $::dbu}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $::dbu)}]
        if {$dy > 40 * $::dbu || ([llength $best] && $dy >= [lindex $best 0])} continue
        set site [[$row getSite] getWidth]
        set pad [expr {2 * $site}]
        set origin [lindex [$row getOrigin] 0]
        set column [expr {round(($target - $origin) / double($site))}]
        for {set step 0} {$step * $site <= 40 * $::dbu} {incr step} {
            set found 0
            foreach direction {1 -1} {
                set low [expr {$origin + ($column + $direction * $step) * $site}]
                set high [expr {$low + $width}]
                if {$low < [$box xMin] || $high > [$box xMax]} continue
                if {![clear_of_stripes [microns $low]]} continue
                set free 1
                if {[dict exists $::fixed_spans [$box yMin]]} {
                    foreach span [dict get $::fixed_spans [$box yMin]] {
                        if {$low < [lindex $span 1] + $pad && $high + $pad > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                }
                if {!$free} continue
                set cost [expr {abs($low - $target) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $low $high] }
                set found 1
            }
            if {$found} break
        }
    }
    if {![llength $best]} { utl::error FLW 944 "no site clear of the stripes for [$inst getName] near ($x, $y)" }
    lassign $best cost row low high
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $low [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    # A buffer placed again gives up its earlier site
    if {[dict exists $::trunk_sites $inst]} {
        lassign [dict get $::trunk_sites $inst] row_y span
        dict set ::fixed_spans $row_y [lsearch -all -inline -not -exact [dict get $::fixed_spans $row_y] $span]
    } else {
        incr ::trunk_moved
    }
    dict set ::trunk_sites $inst [list [[$row getBBox] yMin] [list $low $high]]
    dict lappend ::fixed_spans [[$row getBBox] yMin] [list $low $high]
    set ::trunk_displacement [expr {max($::trunk_displacement, $cost / $::dbu)}]
}
set ::trunk_moved 0
set ::trunk_displacement 0.0
set ::trunk_sites {}

# Spread the buffers that share a branch point
# The buffers of a quarter of a quarter's centre, of a quarter's centre, of
# the spine's centre and of the clk_ring centre each stand at one point. With ZFFT_TRUNK_SPREAD above zero,
# each stands that far (um) along both axes from the point towards the loads
# it drives, or half-way where they are nearer, so that the buffers of one
# point fall in different gaps between the met4 supply stripes and their
# pins' via stacks stand apart. In an H-tree the moves are mirror images, so
# the wire added before each buffer and taken from after it is the same for
# every branch.
set ::trunk_spread [expr {[info exists ::env(ZFFT_TRUNK_SPREAD)] ? $::env(ZFFT_TRUNK_SPREAD) : 0}]
proc spread_point {x y iterms} {
    if {$::trunk_spread <= 0 || ![llength $iterms]} { return [list $x $y] }
    lassign [centroid [pin_points $iterms]] target_x target_y
    set moved {}
    foreach from [list $x $y] to [list $target_x $target_y] {
        set step [expr {min($::trunk_spread, abs($to - $from) / 2)}]
        lappend moved [expr {$from + ($to >= $from ? $step : -$step)}]
    }
    return $moved
}

# Place a cell on the nearest row and site
proc place_on_row {inst x y} {
    if {$::stripe_clearance > 0 && [$inst getMaster] eq $::buffer_master} {
        place_trunk_cell $inst $x $y
        return
    }
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - [microns $width] / 2}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $::dbu)}]
        if {$x * $::dbu < [$box xMin] || $x * $::dbu + $width > [$box xMax]} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 940 "no row holds [$inst getName] at ($x, $y)" }
    set origin [$best getOrigin]
    set site_width [[$best getSite] getWidth]
    set column [expr {round(($x * $::dbu - [lindex $origin 0]) / double($site_width))}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[lindex $origin 0] + $column * $site_width}] [lindex $origin 1]
    $inst setPlacementStatus PLACED
}

# Make a clock cell at a location driving a new net
proc add_cell {master name x y {output_pin X}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    place_on_row $inst $x $y
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm $output_pin] connect $output
    return $inst
}

# Move a list of pins onto a net
proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Return the location of a pin, in microns
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [microns $x] [microns $y]]
}

# Return the mean of a list of points {item x y}
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Return the length of a minimum spanning tree over points and a driver
proc spanning_length {points x y} {
    set coordinates [list [list $x $y]]
    foreach point $points { lappend coordinates [lrange $point 1 2] }
    set count [llength $coordinates]
    set best {}
    for {set i 0} {$i < $count} {incr i} { lappend best 1e12 }
    lset best 0 0.0
    set done [lrepeat $count 0]
    set length 0.0
    for {set step 0} {$step < $count} {incr step} {
        set pick -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            if {$pick < 0 || [lindex $best $i] < [lindex $best $pick]} { set pick $i }
        }
        lset done $pick 1
        set length [expr {$length + [lindex $best $pick]}]
        lassign [lindex $coordinates $pick] px py
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            lassign [lindex $coordinates $i] qx qy
            set distance [expr {abs($px - $qx) + abs($py - $qy)}]
            if {$distance < [lindex $best $i]} { lset best $i $distance }
        }
    }
    return $length
}

# Estimate the load on a driver at a location, in pF
proc net_load {points x y pin_cap} {
    expr {[spanning_length $points $x $y] * $::wire_cap + [llength $points] * $pin_cap}
}

# Divide points into equal shares along their longer side
proc divide {points shares} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set count [llength $sorted]
    set parts {}
    for {set share 0} {$share < $shares} {incr share} {
        set first [expr {$share * $count / $shares}]
        set last [expr {($share + 1) * $count / $shares - 1}]
        if {$last >= $first} { lappend parts [lrange $sorted $first $last] }
    }
    return $parts
}

# Split points until every group meets a count, a span and a load
# A group is halved along its longer side until it is within three times
# its count or load and within its span. It is then divided into as many
# equal shares as the larger ratio asks for, rather than halved again, so
# that the groups come out with similar loads and their drivers with
# similar delays.
proc split_groups {points max_count max_span max_load pin_cap} {
    set done {}
    set pending [list $points]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set xs {}
        set ys {}
        foreach point $group {
            lappend xs [lindex $point 1]
            lappend ys [lindex $point 2]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [centroid $group] x y
        set ratio [expr {max([llength $group] / double($max_count), [net_load $group $x $y $pin_cap] / $max_load)}]
        if {[llength $group] > 1 && ($ratio > 1.0 || $span > $max_span)} {
            set shares [expr {$ratio > 1.0 && $ratio <= 3.0 && $span <= $max_span ? int(ceil($ratio)) : 2}]
            lappend pending {*}[divide $group [expr {min([llength $group], $shares)}]]
        } else {
            lappend done $group
        }
    }
    return $done
}

# Sort the loads of a clock port into gates, macro pins and registers
proc clock_loads {net} {
    set gates {}
    set macros {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    return [list $gates $macros $registers]
}

# Return the pins of a list as points {iterm x y}
proc pin_points {iterms} {
    set points {}
    foreach iterm $iterms { lappend points [list $iterm {*}[pin_location $iterm]] }
    return $points
}

# Drive groups of loads from buffers at their centres
# Loads are points {iterm x y}. Each group gets one buffer (a clkbuf_16
# unless told) at its centre. Returns the new buffers' inputs as points.
proc drive_groups {name groups {master ""}} {
    if {$master eq ""} { set master $::buffer_master }
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set buffer [add_cell $master "${name}_$index" $x $y]
        set members {}
        foreach point $group { lappend members [lindex $point 0] }
        move_pins $members [[$buffer findITerm X] getNet]
        lappend inputs [list [$buffer findITerm A] {*}[pin_location [$buffer findITerm A]]]
        incr index
    }
    return $inputs
}

# Build the leaf level of a clock
# Every leaf cell drives one group of sinks that share an enable: a copy of
# the group's clock gate, or a clkbuf_4 for registers on the free clock and
# for each macro clock pin. The two cells have nearly the same delay at the
# same load, so every sink sits one leaf cell below the branch level.
# Returns the leaf cells' clock inputs as points.
proc build_leaves {clock port_net} {
    set block [ord::get_db_block]
    lassign [clock_loads $port_net] gates macros registers
    set leaves {}
    set index 0

    # Copy each gate for every group of its registers
    foreach gate_pin $gates {
        set gate [$gate_pin getInst]
        $gate swapMaster $::gate_master
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
                utl::error FLW 943 "clock gate [[$iterm getInst] getName] behind [$gate getName]"
            }
            lappend sinks $iterm
        }
        if {![llength $sinks]} { utl::error FLW 941 "clock gate [$gate getName] drives no register" }
        set groups [split_groups [pin_points $sinks] $::leaf_sinks $::leaf_span $::leaf_load $::sink_cap]
        set copy 0
        foreach group $groups {
            lassign [centroid $group] x y
            if {$copy == 0} {
                set leaf $gate
                place_on_row $leaf $x $y
                set output $gated
            } else {
                set leaf [add_cell $::gate_master "[$gate getName]_copy$copy" $x $y GCLK]
                set output [[$leaf findITerm GCLK] getNet]
                foreach pin {GATE SCE} {
                    [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set members {}
                foreach point $group { lappend members [lindex $point 0] }
                move_pins $members $output
            }
            lappend leaves [list [$leaf findITerm CLK] {*}[pin_location [$leaf findITerm CLK]]]
            incr copy
        }
        puts [format "cts_trunk: gate %s, %d registers in %d copies" [$gate getName] [llength $sinks] $copy]
    }

    # Give the free registers a clkbuf_4 for each group
    set groups [split_groups [pin_points $registers] $::leaf_sinks $::leaf_span $::leaf_load $::sink_cap]
    lappend leaves {*}[drive_groups "clock_leaf_${clock}" $groups $::leaf_master]
    puts "cts_trunk: $clock, [llength $registers] free registers in [llength $groups] leaves"

    # Give every macro clock pin a clkbuf_4 beside it
    foreach iterm $macros {
        lassign [pin_location $iterm] x y
        set box [[$iterm getInst] getBBox]
        set y [expr {$y > [microns [$box yMax]] - 1.0 ? $y + 6.0 : ($y < [microns [$box yMin]] + 1.0 ? $y - 6.0 : $y)}]
        set x [expr {$x > [microns [$box xMax]] - 1.0 ? $x + 6.0 : ($x < [microns [$box xMin]] + 1.0 ? $x - 6.0 : $x)}]
        set leaf [add_cell $::leaf_master "clock_leaf_${clock}_macro$index" $x $y]
        move_pins [list $iterm] [[$leaf findITerm X] getNet]
        lappend leaves [list [$leaf findITerm A] {*}[pin_location [$leaf findITerm A]]]
        puts [format "cts_trunk: leaf %s for %s/%s at (%.1f, %.1f)" [$leaf getName] \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
        incr index
    }
    return $leaves
}


# Return the row ("north" or "south") and box of the macro whose outer channel holds a point
proc outer_macro {x y} {
    if {$y > $::spine_high && $y > $::north_top - 40.0} {
        set side north
    } elseif {$y < $::spine_low && $y < $::south_bottom + 40.0} {
        set side south
    } else {
        return {}
    }
    set best {}
    foreach box $::macro_boxes {
        lassign $box row x0 y0 x1 y1
        if {$row ne $side} continue
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $box] }
    }
    return [lindex $best 1]
}

# Build the clk_core tree
# The trunk is a four-way H-tree over the spine. The root at the pin drives
# the met4 run north to the spine's centre, where a buffer for each quarter
# of the spine drives to that quarter's centre. There a buffer for each of
# its quarters drives on, and once more, down to a tap at the centre of each
# cell of an 8 x 8 grid over the spine. The taps drive the leaf cells of
# their grid cell. The read registers and clk1 pins beyond the macro rows
# hang from an outer tap at the top of the channel east of their macro, fed
# from a buffer at the channel's mouth, which a quarter's centre drives.
# Every sink is six cells from its port.
set clock clk_core
set port_net [[$block findBTerm $clock] getNet]
set leaves [build_leaves $clock $port_net]
set width [expr {$::core_x1 - $::core_x0}]
set height [expr {$::spine_high - $::spine_low}]
set centre_x [expr {$::core_x0 + $width / 2}]

# Sort the leaves into grid cells and outer channels
set cells {}
set outer {}
foreach leaf $leaves {
    lassign $leaf iterm x y
    set box [outer_macro $x $y]
    if {[llength $box]} {
        dict lappend outer $box $leaf
        continue
    }
    set column [expr {min(7, max(0, int(($x - $::core_x0) / ($width / 8))))}]
    set row [expr {min(7, max(0, int(($y - $::spine_low) / ($height / 8))))}]
    dict lappend cells [list $column $row] $leaf
}

# Add the taps of each grid cell
# A cell whose leaves load one clkbuf_16 over the limit gets more taps,
# each at the centre of its share of the leaves.
set level3_loads {}
dict for {key members} $cells {
    lassign $key column row
    set groups [split_groups $members 1000 1e6 $::branch_load $::leaf_input_cap]
    set inputs [drive_groups "clock_tap_${clock}_${column}_$row" $groups]
    set pins {}
    foreach point $inputs { lappend pins [lindex $point 0] }
    dict set level3_loads $key $pins
    puts [format "cts_trunk: grid cell %d %d, %d leaves on %d taps" $column $row [llength $members] [llength $groups]]
}

# Add the outer taps and the buffers at their channels' mouths
set level2_loads {}
set outer_index 0
dict for {box members} $outer {
    lassign $box side x0 y0 x1 y1
    set channel_x [expr {$x1 + 46.0}]
    foreach other $::macro_boxes {
        lassign $other other_side other_x0
        if {$other_side eq $side && $other_x0 > $x1} { set channel_x [expr {min($channel_x, ($x1 + $other_x0) / 2)}] }
    }
    if {$channel_x > $::core_x1 - 10.0} { set channel_x [expr {($x1 + $::core_x1) / 2}] }
    set top_y [expr {$side eq "north" ? ($y1 + $::core_y1) / 2 : ($::core_y0 + $y0) / 2}]
    set mouth_y [expr {$side eq "north" ? $::spine_high - 6.0 : $::spine_low + 6.0}]
    set groups [split_groups $members 1000 1e6 $::branch_load $::leaf_input_cap]
    set inputs [drive_groups "clock_tap_${clock}_outer$outer_index" $groups]
    set mouth [add_cell $::buffer_master "clock_trunk_${clock}_mouth$outer_index" $channel_x $mouth_y]
    set pins {}
    foreach point $inputs { lappend pins [lindex $point 0] }
    move_pins $pins [[$mouth findITerm X] getNet]
    lappend ::clock_trunk_nets [[$mouth findITerm X] getNet]
    set quarter [list [expr {$channel_x >= $centre_x ? 1 : 0}] [expr {$side eq "north" ? 1 : 0}]]
    dict lappend level2_loads $quarter [list outer$outer_index [list [$mouth findITerm A]]]
    puts [format "cts_trunk: outer tap of %s side at x = %.1f, %d leaves on %d taps" $side $channel_x [llength $members] [llength $groups]]
    incr outer_index
}

# Add a buffer for each grid cell at the centre of its quarter of a quarter
dict for {key pins} $level3_loads {
    lassign $key column row
    set x [expr {$::core_x0 + (($column / 2) * 2 + 1) * $width / 8}]
    set y [expr {$::spine_low + (($row / 2) * 2 + 1) * $height / 8}]
    set buffer [add_cell $::buffer_master "clock_trunk_${clock}_branch_${column}_$row" {*}[spread_point $x $y $pins]]
    move_pins $pins [[$buffer findITerm X] getNet]
    lappend ::clock_trunk_nets [[$buffer findITerm X] getNet]
    dict lappend level2_loads [list [expr {$column / 4}] [expr {$row / 4}]] \
        [list "[expr {$column / 2}]_[expr {$row / 2}]" [list [$buffer findITerm A]]]
}

# Add a buffer at each quarter's centre for each of its quarters and outer taps
set level1_loads {}
dict for {quarter entries} $level2_loads {
    lassign $quarter quarter_column quarter_row
    set x [expr {$::core_x0 + (2 * $quarter_column + 1) * $width / 4}]
    set y [expr {$::spine_low + (2 * $quarter_row + 1) * $height / 4}]
    set branches {}
    foreach entry $entries {
        lassign $entry name pins
        dict lappend branches $name {*}$pins
    }
    dict for {name pins} $branches {
        set buffer [add_cell $::buffer_master "clock_trunk_${clock}_quarter_$name" {*}[spread_point $x $y $pins]]
        move_pins $pins [[$buffer findITerm X] getNet]
        lappend ::clock_trunk_nets [[$buffer findITerm X] getNet]
        dict lappend level1_loads $quarter [$buffer findITerm A]
    }
}

# Add the centre buffers and the root
set bpin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
set pin_x [microns [expr {([$bpin_box xMin] + [$bpin_box xMax]) / 2}]]
set root [add_cell $::buffer_master "clock_trunk_${clock}_root" $pin_x [expr {$::core_y0 + 4.0}]]
[$root findITerm A] connect $port_net
lappend ::clock_trunk_nets $port_net [[$root findITerm X] getNet]
dict for {quarter pins} $level1_loads {
    set buffer [add_cell $::buffer_master "clock_trunk_${clock}_centre_[join $quarter _]" \
        {*}[spread_point $centre_x $::spine_middle $pins]]
    move_pins $pins [[$buffer findITerm X] getNet]
    [$buffer findITerm A] connect [[$root findITerm X] getNet]
    lappend ::clock_trunk_nets [[$buffer findITerm X] getNet]
}

# Build the clk_ring tree
# The ring logic stands in the north half of the spine, so the root at the
# pin drives the met4 run to the spine's centre, where a buffer for each of
# the ring's taps drives it.
set clock clk_ring
set port_net [[$block findBTerm $clock] getNet]
set leaves [build_leaves $clock $port_net]
set groups [split_groups $leaves 1000 1e6 $::branch_load $::leaf_input_cap]
set inputs [drive_groups "clock_tap_${clock}" $groups]
set bpin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
set pin_x [microns [expr {([$bpin_box xMin] + [$bpin_box xMax]) / 2}]]
set root [add_cell $::buffer_master "clock_trunk_${clock}_root" $pin_x [expr {$::core_y0 + 4.0}]]
[$root findITerm A] connect $port_net
set centre_groups {}
foreach point $inputs { lappend centre_groups [list $point] }
set centres [drive_groups "clock_trunk_${clock}_centre" $centre_groups]
set members {}
foreach point $centres {
    set centre [[lindex $point 0] getInst]
    set tap_inputs {}
    foreach iterm [[[$centre findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend tap_inputs $iterm }
    }
    place_on_row $centre {*}[spread_point $pin_x $::spine_middle $tap_inputs]
    lappend members [lindex $point 0]
    lappend ::clock_trunk_nets [[$centre findITerm X] getNet]
}
move_pins $members [[$root findITerm X] getNet]
lappend ::clock_trunk_nets $port_net [[$root findITerm X] getNet]
puts "cts_trunk: $clock, [llength $leaves] leaves on [llength $groups] taps"

# Route the trunk nets at twice the default width and spacing
# The trunk is every net from the pin down to the taps' inputs.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts_trunk: [llength $::clock_trunk_nets] trunk nets on rule clock_trunk"
if {$::trunk_spread > 0} {
    puts [format "cts_trunk: buffers at a branch point spread by up to %.1f um towards their loads" $::trunk_spread]
}
if {$::stripe_clearance > 0} {
    puts [format "cts_trunk: %d trunk buffers fixed clear of the stripes, %.1f um at most from their centres" \
        $::trunk_moved $::trunk_displacement]
}
global_connect

# Skip the tree builder
# The script above builds every level down to the sinks, and the builder
# would buffer the leaf nets again.
proc clock_tree_synthesis {args} {
    puts "cts_trunk: the tree is built by flow/cts_trunk.tcl, clock_tree_synthesis is not run"
}

# Pad tie cells before the tree step legalizes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
