# Clock tree summary

# Print the earliest and latest arrival, the skew and the worst transition
# of each clock's sinks, and the slowest clock net, at the slow corner
proc report_tree {tag} {
    foreach clock {clk_core clk_ring} {
        set early 1e9
        set late -1e9
        set late_pin ""
        set early_pin ""
        set slow_pins 0
        set worst_slew 0.0
        foreach iterm [clock_tree_sinks $clock] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            if {$arrival < $early} {
                set early $arrival
                set early_pin [get_full_name $pin]
            }
            if {$arrival > $late} {
                set late $arrival
                set late_pin [get_full_name $pin]
            }
            if {$slew > 0.21} { incr slow_pins }
            set worst_slew [expr {max($worst_slew, $slew)}]
        }
        puts [format "%s: %s arrival %.3f to %.3f ns, skew %.3f ns, worst sink transition %.3f ns, %d over 0.21 ns" \
            $tag $clock $early $late [expr {$late - $early}] $worst_slew $slow_pins]
        puts "$tag: $clock earliest $early_pin, latest $late_pin"
    }
    set worst 0.0
    set worst_net ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_net [$net getName]
            }
        }
    }
    puts [format "%s: worst clock net transition %.3f ns on %s" $tag $worst $worst_net]
}

# Return the sinks of a clock, registers and macros, below its port
proc clock_tree_sinks {clock} {
    set sinks {}
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output {}
            foreach name {X GCLK} {
                set candidate [$inst findITerm $name]
                if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
            }
            if {$output ne ""} {
                lappend pending $output
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}
