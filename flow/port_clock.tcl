# Port registers' clock arrival
#
# Sourced by the tree step (flow/post_cts.tcl), which judges the tree on
# placement parasitics, and by the ECO (flow/eco.tcl), which judges it again
# on the routed block's extracted parasitics. The session has read the
# constraints with ::clock_tree_built set, so ::clock_arrival gives each
# register's clock latency at the slow corner.

# Return the clock pins of the registers on port paths
proc port_register_clock_pins {} {
    set inputs [get_ports {iq_* trig_* spec_ready ring_sdi ring_shift ring_update scan_in*}]
    set outputs [get_ports {trig_armed trig_accepted trig_done spec_valid spec_bin* spec_index* ring_sdo scan_out*}]
    set insts {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
            [get_fanin -to $outputs -flat -startpoints_only]] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq "NULL"} continue
        dict set insts [$inst getName] 1
    }
    set clock_pins {}
    foreach name [dict keys $insts] { lappend clock_pins [sta::find_pin "$name/CLK"] }
    return $clock_pins
}

# Bring early port registers to the mean clock arrival
# Sign-off holds the registers on port paths to within 300 ps of the
# registers' mean clock arrival, which the port budgets count from. In the
# first full pass the trigger inputs' registers were clocked 0.85 ns early.
# Early ones get a delay buffer on their clock pin, one for the early port
# registers of each leaf net, for up to the given number of rounds. The
# buffers are named PREFIX_ROUND_INDEX, and update_parasitics is run after
# each round.
proc delay_early_port_registers {tag prefix rounds update_parasitics} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set port_clock_pins [port_register_clock_pins]
    puts "$tag: [llength $port_clock_pins] registers on port paths"
    for {set round 0} {$round < $rounds} {incr round} {
        set early {}
        foreach clock {clk_core clk_ring} {
            lassign [::clock_arrival::measure $clock] name latencies means
            set mean [dict get $means slow]
            foreach pin $port_clock_pins {
                if {![dict exists $latencies $pin slow]} continue
                set latency [dict get $latencies $pin slow]
                set deficit [sta::time_sta_ui [expr {$mean - $latency}]]
                if {$deficit < 0.2} continue
                set net [get_full_name [get_nets -of_objects $pin]]
                dict lappend early $net [list $pin $deficit]
            }
        }
        if {![dict size $early]} break
        set index 0
        dict for {net entries} $early {
            set pins {}
            set deficit 0.0
            foreach entry $entries {
                lassign $entry pin pin_deficit
                lappend pins $pin
                set deficit [expr {max($deficit, $pin_deficit)}]
            }
            set master [expr {$deficit > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
            set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
            lassign [$inst getLocation] x y
            set name "${prefix}_${round}_$index"
            insert_buffer -buffer_cell $master -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name "${name}_out"
            puts [format "%s: %s (%s) delays %d port registers on %s by up to %.3f ns" \
                $tag $name $master [llength $pins] $net $deficit]
            incr index
        }
        eval $update_parasitics
    }
}

# Delay the capture registers of input ports that miss setup
# The port's budget counts from the reference register's late clock arrival,
# and the capture register's clock is taken early, so a capture register at
# the mean still loses the grade's late and early factors on its clock path
# (0.83 ns of the trigger inputs' 4.2 ns on route run 7). A capture register
# whose input path has less setup slack than the margin, at the slow
# corner, gets a clkbuf_2 on its clock pin, one for such registers on each
# leaf net, where that keeps its clock within 0.25 ns after the mean and its
# input paths' hold slack at the fast corner is at least 0.2 ns.
proc delay_port_capture_registers {tag prefix margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master sky130_fd_sc_hd__clkbuf_2
    set inputs [get_ports {iq_* trig_* spec_ready}]
    lassign [::clock_arrival::measure clk_core] name latencies means
    set mean [dict get $means slow]
    # A later search frees the path ends of an earlier one, so each end's
    # pin and slack are read before the hold searches.
    set ends {}
    foreach end [find_timing_paths -from $inputs -path_delay max -scenes slow \
            -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    set late {}
    foreach entry $ends {
        lassign $entry data_pin slack
        set inst [[sta::sta_to_db_pin $data_pin] getInst]
        if {[$inst findITerm CLK] eq "NULL"} continue
        set clock_pin [sta::find_pin "[$inst getName]/CLK"]
        if {![dict exists $latencies $clock_pin slow]} continue
        set room [sta::time_sta_ui [expr {$mean - [dict get $latencies $clock_pin slow]}]]
        set room [expr {$room + 0.25}]
        set hold 1.0
        foreach hold_end [find_timing_paths -to $data_pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] {
            set hold [sta::time_sta_ui [$hold_end slack]]
        }
        if {$room < 0.2 || $hold < 0.2} {
            puts [format "%s: %s misses setup by %.3f ns at the port, and is left (%.3f ns of clock room, %.3f ns of hold slack)" \
                $tag [$inst getName] [expr {$margin - $slack}] $room $hold]
            continue
        }
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        if {![dict exists $late $net] || [lsearch -exact [dict get $late $net] $clock_pin] < 0} {
            dict lappend late $net $clock_pin
        }
    }
    set index 0
    dict for {net pins} $late {
        set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
        lassign [$inst getLocation] x y
        set name "${prefix}_$index"
        insert_buffer -buffer_cell $master -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name "${name}_out"
        puts [format "%s: %s (%s) delays %d input capture registers on %s" $tag $name $master [llength $pins] $net]
        incr index
    }
    return $index
}
