# Clock trunk and tree report

# Take the inputs from the environment, as openroad passes no script arguments
if {![info exists ::env(DATABASE)]} {
    puts stderr "usage: DATABASE=ROUTED.odb \[REPORT=FILE\] \[PARASITICS=extracted|placement\] openroad -exit scripts/clock_report.tcl"
    exit 2
}
set database $::env(DATABASE)
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file rootname $database].clock.rpt"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/zfft_flow.sdc"}]
set max_insertion 3.5
set max_skew 0.6
set plan_stages {clk_core 6 clk_ring 4}
set judged_corner ss_100C_1v60
set failures {}
set lines {}
proc fail {message} {
    global failures
    puts "clock_report: FAIL $message"
    lappend failures $message
}
proc out {line} {
    global lines
    lappend lines $line
}

# Load every corner with its extraction rules
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/flow/kit"}]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {
    ss_100C_1v60 {max {}}
    tt_025C_1v80 {nom {}}
    ff_n40C_1v95 {min _fast}
}
define_corners {*}[dict keys $corners]
dict for {corner entry} $corners {
    lassign $entry rules sram_suffix
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/${sram}_TT_1p8V_25C$sram_suffix.lib
    }
}
puts "clock_report: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk nets
# A trunk net is a clock port's net or a net driven by a trunk buffer
# (clock_trunk_*), whatever rule it carries.
set clocks {clk_core clk_ring}
set trunk_nets {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $clock"
        continue
    }
    lappend trunk_nets [$bterm getNet]
}
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend trunk_nets [$iterm getNet] }
    }
}
if {[llength $trunk_nets] <= [llength $clocks]} { fail "no trunk buffers (clock_trunk_*) in $database" }
puts "clock_report: [llength $trunk_nets] trunk nets"

# Report every trunk segment with its layer and width
# A segment must lie on met3 or met4 at twice the layer's default width.
# Vias and the pin shapes that they land on are counted, not judged.
out "Clock trunk segments"
out "Rule: every trunk segment lies on met3 or met4 at twice the layer's default width, and"
out "reaches each trunk cell's pin by a via stack; a met1 or met2 wire on a trunk net fails."
out [format "%-40s %-6s %8s %10s %10s  %s" net layer width_um length_um rule from-to]
set segment_lines {}
set segment_count 0
set flagged_segments 0
set via_count 0
foreach net $trunk_nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    if {$rule eq "NULL"} { fail "trunk net $name has no non-default rule" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "trunk net $name is not routed"
        continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                incr via_count
                continue
            }
            set layer [odb::dbWirePathShape_layer_get $path_shape]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set width [expr {min($dx, $dy)}]
            set length [expr {max($dx, $dy) - $width}]
            set double [expr {2 * [$layer getWidth]}]
            set verdict ""
            if {[$layer getName] ni {met3 met4}} {
                set verdict "FLAG layer"
            } elseif {$width != $double} {
                set verdict "FLAG width, [format %.3f [expr {double($double) / $dbu}]] um required"
            }
            lappend segment_lines [format "%-40s %-6s %8.3f %10.2f %10s  (%.2f %.2f)-(%.2f %.2f) %s" $name [$layer getName] \
                [expr {double($width) / $dbu}] [expr {double($length) / $dbu}] $rule_name \
                [expr {([$shape xMin] + $width / 2.0) / $dbu}] [expr {([$shape yMin] + $width / 2.0) / $dbu}] \
                [expr {([$shape xMax] - $width / 2.0) / $dbu}] [expr {([$shape yMax] - $width / 2.0) / $dbu}] $verdict]
            incr segment_count
            if {$verdict ne ""} {
                incr flagged_segments
                fail "trunk segment of $name on [$layer getName], [format %.3f [expr {double($width) / $dbu}]] um wide"
            }
        }
    }
}
foreach line $segment_lines { out $line }
out "$segment_count trunk segments, $flagged_segments flagged, $via_count vias"
out ""
puts "clock_report: $segment_count trunk segments, $flagged_segments flagged"

# Count the stages from each clock port to every sink
# Buffers, inverters, delay cells and clock gates count, the port's driver
# does not. Every sink (a register's or macro's clock pin) must sit at the
# plan's depth; antenna diodes on clock nets are no sinks. The delay buffers that
# the tree step and the ECO put ahead of early port registers
# (clock_port_delay_*, eco_port_delay_*, eco_capture_delay_*) are counted
# apart and listed.
proc stage_depth {net depth delays} {
    global shallowest deepest deepest_sink port_delays
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|sdlclkp|dlclkp)} $master]} {
            set delay [regexp {^(clock_port|eco_port|eco_capture)_delay_} [$inst getName]]
            if {$delay} { incr port_delays }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    stage_depth [$output getNet] [expr {$delay ? $depth : $depth + 1}] [expr {$delays + $delay}]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
            if {$depth > $deepest} {
                set deepest $depth
                set deepest_sink "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            set shallowest [expr {min($shallowest, $depth)}]
        }
    }
}
set stage_lines {}
foreach clock $clocks {
    set shallowest 1000
    set deepest 0
    set deepest_sink ""
    set port_delays 0
    stage_depth [[$block findBTerm $clock] getNet] 0 0
    set planned [dict get $plan_stages $clock]
    lappend stage_lines [format "%-10s %2d to %2d stages (plan %d), deepest %s, %d port-register delay buffers" \
        $clock $shallowest $deepest $planned $deepest_sink $port_delays]
    if {$shallowest != $planned || $deepest != $planned} {
        fail "$clock sinks at $shallowest to $deepest stages, the plan has $planned"
    }
}

# Read the clocks and drivers without derates
# Insertion delay and skew are judged without OCV, aging or clock-cell derates.
puts "clock_report: reading $sdc"
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Annotate parasitics for each corner
if {$parasitics eq "extracted"} {
    dict for {corner entry} $corners {
        lassign $entry rules sram_suffix
        set spef [file rootname $report_file].$corner.spef
        puts "clock_report: extracting $corner with rules.openrcx.sky130A.$rules.calibre"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
        read_spef -corner $corner $spef
    }
} elseif {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} else {
    puts stderr "clock_report: PARASITICS must be extracted or placement, not $parasitics"
    exit 2
}

# Report insertion delay and skew of each clock at every corner
# Skew is the spread of the rising-edge arrivals over every register and
# macro clock pin of the clock.
out "Clock insertion delay and skew ($parasitics parasitics, no derates)"
out [format "%-10s %-14s %10s %10s %10s  %s" clock corner earliest_ns latest_ns skew_ns "latest sink"]
foreach clock $clocks {
    dict for {corner entry} $corners {
        sta::redirect_string_begin
        report_clock_latency -clocks [get_clocks $clock] -scenes [sta::find_scene $corner] -digits 3
        set text [sta::redirect_string_end]
        set earliest ""
        set latest ""
        set skew ""
        set latest_sink ""
        foreach line [split $text "\n"] {
            if {[regexp {^rise -> rise} $line]} { set rising 1 }
            if {[regexp {^fall -> fall} $line]} { set rising 0 }
            if {![info exists rising] || !$rising} continue
            if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} continue
            if {[regexp {^\s+([-0-9.]+)\s+skew$} $line -> skew]} continue
            regexp {^\s+([-0-9.]+)\s+network latency (\S+)$} $line -> value latest_sink
        }
        unset -nocomplain rising
        if {$latest eq "" || $skew eq ""} {
            fail "no latency report for $clock at $corner"
            puts $text
            continue
        }
        out [format "%-10s %-14s %10.3f %10.3f %10.3f  %s" $clock $corner $earliest $latest $skew $latest_sink]
        if {$corner eq $judged_corner} {
            if {$latest > $max_insertion} { fail "$clock insertion delay $latest ns at $corner, above $max_insertion ns" }
            if {$skew > $max_skew} { fail "$clock skew $skew ns at $corner, above $max_skew ns" }
        }
    }
}
out ""
out "Clock stages from the port"
foreach line $stage_lines { out $line }

# Write the report
set handle [open $report_file w]
puts $handle "Clock report of $database"
puts $handle ""
foreach line $lines { puts $handle $line }
if {[llength $failures]} {
    puts $handle ""
    puts $handle "[llength $failures] failures"
    foreach message $failures { puts $handle "FAIL $message" }
}
close $handle
puts "clock_report: report in $report_file"
foreach line $lines {
    if {$line ni $segment_lines || [string match *FLAG* $line]} { puts $line }
}
if {[llength $failures]} {
    puts "clock_report: FAIL, [llength $failures] failures"
    exit 1
}
puts "clock_report: PASS"
