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
