# Tree balance and timing repair after the tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the driver of a net and the clock input of that driver
proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} { return [list $inst $input] }
    }
    return {}
}

# Return the sinks below a tree root and the depth of its deepest one
proc tree_sinks {root} {
    set sinks {}
    set depth 0
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
                # The builder's dummy loads drive nothing
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$level + 1}]] }
            } else {
                lappend sinks $iterm
                set depth [expr {max($depth, $level)}]
            }
        }
    }
    return [list $sinks $depth]
}

# Upsize the tree's buffers and the clock gates
# Sign-off holds every clock pin to 150 ps of transition at the typical
# corner. In the first full pass 1,264 of 6,263 clock pins were over it, up
# to 0.774 ns, behind the tree builder's small leaf buffers. Every buffer on
# a clock net becomes clkbuf_16 and every gate sdlclkp_4; the balance below
# then runs on the final sizes.
set db [ord::get_db]
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_16]
        incr upsized
    } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp_(1|2)$} $master]} {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
        incr upsized
    }
}
puts "post_cts: $upsized clock buffers and gates upsized"
estimate_parasitics -placement

# Lift every tree of three levels to the quarter level
# Such trees take one buffer more than the others, so their gate or tap is
# fed by a buffer of its own beside the quarter buffer and skips the branch.
# Each lift buffer feeds up to three trees, so that no quarter net carries
# more than a few pin loads.
set lifts {}
foreach root $::clock_tree_roots {
    set net [$block findNet $root]
    lassign [tree_sinks $net] sinks depth
    if {$depth < 3} continue
    lassign [clock_driver $net] inst input
    set branch [$input getNet]
    if {![string match clock_trunk_*_branch*_out [$branch getName]]} continue
    lassign [clock_driver $branch] branch_inst branch_input
    dict lappend lifts [[$branch_input getNet] getName] $input
}
set lifted 0
dict for {quarter_name inputs} $lifts {
    set quarter_net [$block findNet $quarter_name]
    lassign [clock_driver $quarter_net] quarter_inst quarter_input
    lassign [$quarter_inst getLocation] x y
    for {set first 0} {$first < [llength $inputs]} {incr first 3} {
        set name "[$quarter_inst getName]_lift[expr {$first / 3}]"
        set lift [odb::dbInst_create $block [$quarter_inst getMaster] $name]
        $lift setLocation $x $y
        $lift setOrient [$quarter_inst getOrient]
        $lift setPlacementStatus PLACED
        [$lift findITerm A] connect [$quarter_input getNet]
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType CLOCK
        [$lift findITerm X] connect $output
        assign_ndr -ndr clock_trunk -net [$output getName]
        lappend ::clock_trunk_nets [$output getName]
        foreach input [lrange $inputs $first [expr {$first + 2}]] {
            $input disconnect
            $input connect $output
            incr lifted
            puts "post_cts: [[$input getInst] getName] lifted to $name"
        }
    }
}
global_connect

# Remove the branch buffers left without loads
foreach inst [$block getInsts] {
    if {![string match clock_trunk_*_branch* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] > 1} continue
    puts "post_cts: [$inst getName] drives nothing and is removed"
    set ::clock_trunk_nets [lsearch -all -inline -not -exact $::clock_trunk_nets [$output getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "post_cts: $lifted trees lifted"
estimate_parasitics -placement

# Repair the clock transition
# Sign-off holds clock pins to 150 ps of transition at the typical corner,
# about 0.21 ns at the slow one, where this session reads. Where a clock net
# brings any pin over 0.18 ns and also drives a clock buffer or a macro, its
# registers, gates and macros are taken off it in groups of one 80 um
# square, each behind a clkbuf_16 at the group's centre; a group more than
# 300 um from the net's driver gets a second clkbuf_16 half way. The tree
# builder leaves such sinks on its upper levels, where moving them down a
# level also brings them level with their neighbours, and each macro's tap
# drives a long wire to the macro's clock pin. Leaf nets get no buffer, which
# would put their registers a level below the rest: a slow leaf net is split
# between its buffer and a copy of it instead, for up to three rounds.
proc clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {CLK clk0 clk1}}]
}
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
# Split a leaf net between its buffer and a copy of it fed from the same
# net, each at the centre of its half of the sinks, so that no sink moves to
# another level of the tree
proc split_leaf {net sinks index} {
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    set placed {}
    foreach iterm $sinks {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend placed [list $x $y $iterm]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $placed]
    set half [expr {[llength $placed] / 2}]
    set clone [odb::dbInst_create $block [$driver getMaster] "clock_split_$index"]
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block "clock_split_${index}_out"]
    $output setSigType CLOCK
    [$clone findITerm X] connect $output
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] inst [list $clone $driver] {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $part {
            lassign $entry x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {$inst eq $clone} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        $inst setLocation [expr {round($sum_x / [llength $part] * $::dbu)}] [expr {round($sum_y / [llength $part] * $::dbu)}]
        $inst setPlacementStatus PLACED
    }
}
set ::dbu $dbu
set slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set targets {}
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        # The trunk keeps its own buffers and rule
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set worst 0.0
        set sinks {}
        set mixed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [get_property [sta_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
            set master [[$iterm getInst] getMaster]
            if {[clock_pin $iterm]} {
                lappend sinks $iterm
                if {[$master isBlock]} { set mixed 1 }
            } elseif {[string match sky130_fd_sc_hd__clk*buf* [$master getName]]} {
                set mixed 1
            }
        }
        if {$worst <= 0.18 || [llength $sinks] < ($mixed ? 1 : 2)} continue
        if {$mixed} {
            dict set targets [$net getName] $sinks
        } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
            dict set leaves [$net getName] $sinks
        }
    }
    if {![dict size $targets] && ![dict size $leaves]} break
    dict for {net_name sinks} $leaves {
        split_leaf [$block findNet $net_name] $sinks $slew_buffers
        incr slew_buffers
        puts "post_cts: round $round, the [llength $sinks] sinks of $net_name split between two buffers"
    }
    global_connect
    estimate_parasitics -placement
    dict for {net_name sinks} $targets {
        set net [$block findNet $net_name]
        lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
        set groups {}
        foreach iterm $sinks {
            lassign [iterm_location $iterm] x y
            dict lappend groups "[expr {int($x / 80)}],[expr {int($y / 80)}]" $iterm
        }
        dict for {cell members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm $members {
                lassign [iterm_location $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [sta_pin $iterm]
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            set name "clock_slew_${round}_$slew_buffers"
            set net_args [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
            # insert_buffer appends a number to the names it is given
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                {*}$net_args -load_pins $pins -location [list $x $y] -buffer_name $name -net_name "${name}_out"]]
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr slew_buffers
            if {abs($x - $driver_x) + abs($y - $driver_y) > 300} {
                set half "${name}_half"
                set half_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                    -load_pins [sta::find_pin "[$buffer getName]/A"] \
                    -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
                    -buffer_name $half -net_name "${half}_out"]]
                [[$half_buffer findITerm X] getNet] setSigType CLOCK
                incr slew_buffers
            }
        }
        puts [format "post_cts: round %d, %d sinks of %s in %d groups" $round [llength $sinks] $net_name [dict size $groups]]
    }
}
puts "post_cts: $slew_buffers buffers for the clock transition"
estimate_parasitics -placement

# Return the mean clock arrival of some sinks at the slow corner, in ns
proc mean_arrival {clock sinks} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock slow]} continue
        set sum [expr {$sum + [dict get $times $clock slow]}]
        incr count
    }
    if {!$count} { return "" }
    return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Trace a net up to its clock port
proc root_clock {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [clock_driver $net]
        if {![llength $driver]} { utl::error FLW 952 "[$net getName] has no clock port above it" }
        set net [[lindex $driver 1] getNet]
    }
}

# Balance the tree roots of each clock
# The trunk reaches the gates, register taps and macro taps at different
# depths, and the builder balances each tree alone. Delay buffers are added
# ahead of the early roots, one a round, until every root's registers arrive
# within about 0.15 ns of the latest root's. Macros are clocked on the same
# edge as the registers, so their taps are balanced alike.
set roots {}
foreach root [concat $::clock_tree_roots $::clock_macro_nets] {
    set clock [root_clock [$block findNet $root]]
    lassign [tree_sinks [$block findNet $root]] sinks depth
    dict set roots $root [list $clock $sinks]
}
for {set round 0} {$round < 8} {incr round} {
    set means {}
    set latest {}
    set latest_root {}
    dict for {root entry} $roots {
        lassign $entry clock sinks
        set mean [mean_arrival $clock $sinks]
        if {$mean eq ""} { utl::error FLW 951 "no clock arrival below $root" }
        dict set means $root $mean
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
            dict set latest $clock $mean
            dict set latest_root $clock $root
        }
    }
    set added 0
    dict for {root mean} $means {
        set clock [lindex [dict get $roots $root] 0]
        set deficit [expr {[dict get $latest $clock] - $mean}]
        if {$deficit < 0.15} continue
        set master [expr {$deficit > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
        lassign [clock_driver [$block findNet $root]] inst input
        lassign [$inst getLocation] x y
        set name "clock_delay_[string map {. _ \[ _ \] _ \\ {}} [$inst getName]]_$round"
        insert_buffer -buffer_cell $master -net [get_nets [[$input getNet] getName]] \
            -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name "${name}_out"
        incr added
    }
    puts [format "post_cts: balance round %d, %d delay buffers, clk_core roots up to %.3f ns (%s)" \
        $round $added [dict get $latest clk_core] [dict get $latest_root clk_core]]
    if {!$added} break
    estimate_parasitics -placement
}

# Bring early port registers to the mean clock arrival
set ::clock_tree_built 1
source [file join [file dirname [info script]] port_clock.tcl]
delay_early_port_registers post_cts clock_port_delay 3 {estimate_parasitics -placement}

# Buffer the SRAM read data at the macro edge
# The kit SRAMs' outputs are rated for 27.56 fF. In the first full pass their
# dout1 nets ran to loads in the spine with up to 156.6 fF of wire, and
# repair left them. Every output net whose loads lie more than 20 um from its
# pin gets a buffer at the pin, which the legalizer moves to the nearest row.
proc net_pins_far {iterm loads limit} {
    lassign [iterm_location $iterm] x y
    foreach load $loads {
        lassign [iterm_location $load] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $limit} { return 1 }
    }
    return 0
}
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {![llength $loads] || [llength [$net getBTerms]]} continue
        if {![net_pins_far $iterm $loads 20.0]} continue
        lassign [$iterm getAvgXY] found x y
        set load_pins {}
        foreach load $loads {
            lappend load_pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        set name "sram_out_[string map {. _ \[ _ \] _ \\ {}} [$inst getName]]_[string map {\[ _ \] {}} [[$iterm getMTerm] getName]]"
        set net_args [expr {[llength $load_pins] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 {*}$net_args \
            -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name "${name}_out"
        incr sram_buffers
    }
}
puts "post_cts: $sram_buffers SRAM outputs buffered at the macro edge"

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
log_cmd source $::env(ZFFT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks [all_clocks] -digits 3

# Repair setup and hold with the tree in place
repair_timing_helper

# Legalize the delay and repair buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
