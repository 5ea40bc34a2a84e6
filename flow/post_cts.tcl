# Tree balance and timing repair after the tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree on placement parasitics
# Insertion delay is judged without derates, which the constraints read
# below bring back.
source [file join [file dirname [info script]] clock_tree_report.tcl]
unset_timing_derate
report_tree post_cts

# Return the sinks below a net
proc net_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output ""
            foreach name {X GCLK} {
                set candidate [[$iterm getInst] findITerm $name]
                if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
            }
            if {$output ne ""} {
                lappend pending $output
            } else {
                lappend sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

# Trace a clock cell up to its clock port
proc cell_clock {inst} {
    while {1} {
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        set net [$input getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [[$net getFirstOutput] getInst]
    }
}

# Return the mean and latest arrival and the worst transition of some pins
proc pin_state {pins} {
    set sum 0.0
    set latest 0.0
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return [list [expr {$sum / [llength $pins]}] $latest $worst]
}

# Return the input pins on a net
proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    return $pins
}

# Balance lightly loaded taps and leaves by size
# A tap or leaf cell with few loads drives them up to 0.3 ns sooner than its
# neighbours. Such a cell takes the next smaller size while its sinks' mean
# arrival is ahead of the clock's median. A change is taken
# back unless it makes the sinks later (at light loads a smaller cell can be
# faster), and where it brings a load of the cell over the clock transition
# limit (0.3 ns at a tap's loads, 0.2 ns at a sink, about 140 ps at the
# typical corner) or a sink later than the median. Taps are sized first,
# then leaves, for three rounds each.
set smaller {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set db [ord::get_db]
set tap_cells {}
set leaf_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* $name]} {
        lappend tap_cells $inst
    } elseif {[string match clock_leaf_* $name] || [string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        lappend leaf_cells $inst
    }
}
set median {}
foreach clock {clk_core clk_ring} {
    set arrivals {}
    foreach iterm [clock_tree_sinks $clock] {
        lappend arrivals [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    dict set median $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
foreach {cells margin slew_limit} [list $tap_cells 0.08 0.3 $leaf_cells 0.05 0.2] {
    for {set round 0} {$round < 3} {incr round} {
        set changed {}
        foreach inst $cells {
            set output [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
            set master [[$inst getMaster] getName]
            if {![dict exists $smaller $master]} continue
            set sinks [net_sinks $output]
            if {![llength $sinks]} continue
            set clock [cell_clock $inst]
            lassign [pin_state $sinks] mean latest worst
            if {$mean > [dict get $median $clock] - $margin} continue
            $inst swapMaster [$db findMaster [dict get $smaller $master]]
            lappend changed [list $inst $master $sinks $output $clock $mean]
        }
        estimate_parasitics -placement
        set kept 0
        foreach entry $changed {
            lassign $entry inst master sinks output clock before
            lassign [pin_state $sinks] mean latest worst
            lassign [pin_state [load_pins $output]] load_mean load_latest load_worst
            if {$mean < $before + 0.005 || $load_worst > $slew_limit || $worst > 0.2
                    || $latest > [dict get $median $clock]} {
                $inst swapMaster [$db findMaster $master]
            } else {
                incr kept
            }
        }
        puts "post_cts: size balance round $round, $kept of [llength $changed] cells downsized"
        estimate_parasitics -placement
        if {!$kept} break
    }
}
report_tree post_cts_balanced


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
    lassign [pin_location $iterm] x y
    foreach load $loads {
        lassign [pin_location $load] load_x load_y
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

# Repair the gate enables, then setup and hold, with the tree in place
# Each clock gate copy loads its enable net, which now reaches every copy.
source [file join [file dirname [info script]] repair_bound.tcl]
repair_design_helper
repair_timing_helper

# Legalize the delay and repair buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
