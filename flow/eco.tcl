# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$step ni {extract repair recheck count}} { error "eco: unknown step $step" }
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# Find the kit's extraction rules
# The slow corner is extracted with the kit's maximum rules and the fast one
# with its minimum rules, as sign-off extracts them. The platform's single
# rule set (RCX_RULES) read less: after the release run's ECO its own check
# found 4 slew violators where sign-off found 88 pins over 0.6 ns at ss.
set rc_rules {}
foreach rc {max min} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    if {![file readable $rules]} { error "eco: no extraction rules $rules" }
    dict set rc_rules $rc $rules
}

# Extract both corners and write their parasitics
# The technology LEF has no cut resistance, so each via layer gets the
# kit's resistance per cut first.
proc extract_corners {stem} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach rc {max min} {
        extract_parasitics -ext_model_file [dict get $::rc_rules $rc]
        write_spef $::env(RESULTS_DIR)/${stem}_$rc.spef
    }
}

proc read_corners {stem} {
    read_spef -corner slow $::env(RESULTS_DIR)/${stem}_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/${stem}_min.spef
}

# Extract a routed database in a session of its own
# The extraction rewrites the wires that it reads into longer paths, and the
# router misreads some of those (see misread_nets below). The Makefile runs
# this step before each repair pass, whose session then holds the wires as
# they were routed.
if {$step eq "extract"} {
    read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
    extract_corners $::env(ECO_PARASITICS)
    exit
}

# Read the pass's database
# The repair pass starts from the filled route. The recheck pass starts from
# the repair pass's result, antenna diodes included, so that its repair sees
# the loads that the diodes added.
# The count step reads a later stage's result and its extraction, and only
# counts.
if {$step eq "repair"} {
    load_design 5_3_fillcell.odb 5_route.sdc
    set parasitics 5_4_eco_before
    set result 5_4_eco_repaired
} elseif {$step eq "count"} {
    load_design $::env(ECO_DATABASE) [file rootname $::env(ECO_DATABASE)].sdc
    set parasitics $::env(ECO_PARASITICS)
    set result [file rootname $::env(ECO_DATABASE)]
} else {
    load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
    set parasitics 5_4_eco_repaired
    set result 5_4_eco
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Repair with the flow's cells, less the clock delay buffers
# The fanout repair put two clkdlybuf4s15_1 behind an SRAM output, 0.9 ns on
# a read path that has half a cycle.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkdlybuf4s*]

# Report slack and the electrical violators
proc report_state {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts "eco: $label ([elapsed])"
    puts [format "eco: setup %.3f ns (tns %.3f ns) at slow, hold %.3f ns at fast, %d slew and %d capacitance violators" \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Return the pins over a limit at the slow corner, with their values
proc slow_violators {check} {
    sta::redirect_string_begin
    report_check_types -scenes slow $check -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit value slack]} {
            dict set pins $pin $value
        }
    }
    return $pins
}

# Return the nets that check_antennas finds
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

# Return the SRAM inputs driven from further than a distance in um
# The distance runs from the driver's pin to the SRAM pin, as sram_reach
# measures it.
proc far_sram_inputs {distance} {
    set far {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            lassign [$driver getAvgXY] found driver_x driver_y
            set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
            if {$reach > $distance} { lappend far [list $iterm $driver $reach] }
        }
    }
    return $far
}

# Count the pins over their slew and capacitance limits at the slow corner
# The count goes to a report of its own, which make signoff prints. A count
# above zero leaves the stage complete but makes the run no release
# candidate.
proc write_electrical_count {report} {
    set slew_pins [slow_violators -max_slew]
    set cap_pins [slow_violators -max_capacitance]
    set classes {diode 0 clock 0 other 0}
    set worst {"" 0.0}
    dict for {pin slew} $slew_pins {
        if {[string first / $pin] < 0 || [catch {$::block findITerm $pin} iterm]} { set iterm NULL }
        if {$iterm ne "NULL" && [regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
            dict incr classes diode
        } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict incr classes clock
        } else {
            dict incr classes other
        }
        if {$slew > [lindex $worst 1]} { set worst [list $pin $slew] }
    }
    set far_inputs [llength [far_sram_inputs 50.0]]
    set lines [list \
        [format "eco: %d slew and %d capacitance pins over their limits at ss_100C_1v60, kit maximum rules" \
            [dict size $slew_pins] [dict size $cap_pins]] \
        [format "eco: slew pins on antenna diodes %d, on clock nets %d, other %d; worst %s %.3f ns" \
            [dict get $classes diode] [dict get $classes clock] [dict get $classes other] {*}$worst] \
        "eco: $far_inputs SRAM inputs driven from over 50 um"]
    set handle [open $report w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}

# Count a later stage's result
if {$step eq "count"} {
    read_corners $parasitics
    report_state "$result, extracted with the kit's rules"
    write_electrical_count $::env(REPORTS_DIR)/${result}_electrical.rpt
    exit
}

# Fill the same-net notches that the routing stage left
# The router keeps working on such a notch through all of its iterations in
# every later route of the block, so the repair pass fills the routing
# stage's notches before it routes. The pass's notch list collects these
# and the ones that its own route leaves (flow/notch_fill.tcl).
source [file join [file dirname [info script]] notch_fill.tcl]
set notch_list $::env(REPORTS_DIR)/${result}_notches.txt
close [open $notch_list w]
if {$step eq "repair"} {
    lassign [fill_same_net_notches $::env(REPORTS_DIR)/5_route_drc.rpt $notch_list] filled markers
    puts "eco: $filled of the routing stage's router markers filled as same-net notches, $markers others"
}

# Take the fillers out and check the placement
# insert_buffer can have the legalizer place its new cell, which crashed
# (SIGFPE) before a placement check had set the legalizer up.
remove_fillers
check_placement

# Estimate every net, then read the extracted wires over the estimates
# The resizer keeps the extracted parasitics of the nets it leaves alone and
# estimates the nets it changes from placement, with the platform's layer
# values. On the release run's routed block those values came closer to the
# kit's maximum rules than the rules' own per-micron figures did, because
# the routed wires are longer than their Steiner trees. Estimating from the
# global route instead stopped repair_design with RSZ-0074 on nets whose
# stored guides miss a pin. The fillers are removed first, because removed
# after the estimate they left the estimator with invalid nets, and
# repair_design stopped with EST-0104.
estimate_parasitics -placement
read_corners $parasitics
report_state "$step pass, extracted with the kit's rules"
set antennas_before [antenna_nets $::env(REPORTS_DIR)/${result}_antennas_before.log]
puts "eco: [llength $antennas_before] antenna nets before the $step pass: $antennas_before"

# Remember each cell's place and each net's pins
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Return a place for a cell just outside the macro edge nearest a pin
proc beside_pin {iterm master} {
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sides [lsort -integer -index 0 [list \
        [list [expr {$x - [$macro xMin]}] west] [list [expr {[$macro xMax] - $x}] east] \
        [list [expr {$y - [$macro yMin]}] south] [list [expr {[$macro yMax] - $y}] north]]]
    switch [lindex $sides 0 1] {
        west { set x [expr {[$macro xMin] - $::dbu - [$master getWidth]}] }
        east { set x [expr {[$macro xMax] + $::dbu}] }
        south { set y [expr {[$macro yMin] - $::dbu - [$master getHeight]}] }
        north { set y [expr {[$macro yMax] + $::dbu}] }
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Bring every SRAM input's driver beside the pin
# Each SRAM input must be driven from within 50 um. A repair can leave a
# buffer further out (release run: u_aq_ram din0[30] at 55.6 um behind a
# global-route repair buffer). A buffer that drives the SRAM pin alone is
# moved beside the pin, and any other driver gets a buf_2 beside the pin for
# that pin alone. Drivers over 40 um are taken, so that legalization, which
# moves only new and moved cells, has 10 um before the limit.
set reach_index 0
proc keep_sram_reach {} {
    set moved 0
    set added 0
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    foreach entry [far_sram_inputs 40.0] {
        lassign $entry iterm driver reach
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        set net [$iterm getNet]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]
            && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            lassign [beside_pin $iterm $master] x y
            $driver_inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
            $driver_inst setPlacementStatus PLACED
            incr moved
            puts [format "eco: %s moved beside %s, which it drove from %.1f um" [$driver_inst getName] $pin_name $reach]
        } else {
            insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sky130_fd_sc_hd__buf_2 \
                -location [beside_pin $iterm $buffer_master] \
                -buffer_name eco_${::step}_reach_$::reach_index -net_name eco_${::step}_reach_net_$::reach_index
            incr ::reach_index
            incr added
            puts [format "eco: buf_2 added beside %s, driven from %.1f um by %s" $pin_name $reach [$driver_inst getName]]
        }
    }
    puts "eco: SRAM reach kept: $moved drivers moved, $added buffers added ([elapsed])"
}

# Return a routed wire's length and its points, every 5 um along each segment
proc wire_points {net} {
    set length 0
    set points {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $length $points] }
    set spacing [expr {5 * $::dbu}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set junctions {}
    set last {}
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $last x0 y0
                lassign $point x1 y1
                set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                for {set distance $spacing} {$distance < $run} {incr distance $spacing} {
                    lappend points [list [expr {$x0 + ($x1 - $x0) * $distance / $run}] [expr {$y0 + ($y1 - $y0) * $distance / $run}]]
                }
                incr length $run
            }
            lappend points $point
            dict set junctions [$decoder getJunctionId] $point
            set last $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            dict set junctions [$decoder getJunctionId] $last
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT
                  || $op == $::odb::dbWireDecoder_VWIRE} {
            set junction [$decoder getJunctionValue]
            set last [expr {[dict exists $junctions $junction] ? [dict get $junctions $junction] : {}}]
        } elseif {$op == $::odb::dbWireDecoder_PATH} {
            set last {}
        }
    }
    return [list $length $points]
}

# Split the nets that the router took around a macro
# The resizer judges a net by its Steiner tree, which runs straight across a
# macro. On the release run net24705 ran 1.4 mm around u_c1_ram for 740 um
# between its pins, and no buffer drives that much met1 and met2 within
# 0.6 ns at the slow corner. A net whose routed wire is longer than the
# wire-length bound and whose extracted slew is over 0.48 ns (the limit less
# the slew margin) gets a buf_8 for the loads near its worst load, placed at
# the point of the wire farthest from both the driver and that load, which
# is the middle of the detour. The design's slew limit is lowered to 0.48 ns
# just to list those nets. Splitting only the nets over 0.6 ns left two
# that were under it when the recheck pass began and ended at 0.602 and
# 0.607 ns once that pass had routed their neighbours again.
set detour_index 0
proc split_detours {} {
    set_max_transition 0.48 [current_design]
    set pins [slow_violators -max_slew]
    set_max_transition 0.6 [current_design]
    set nets {}
    dict for {pin slew} $pins {
        if {[string first / $pin] < 0 || [catch {$::block findITerm $pin} iterm] || $iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 1]} {
            dict set nets $name [list $iterm $slew]
        }
    }
    set split 0
    dict for {name entry} $nets {
        lassign $entry far slew
        set net [$::block findNet $name]
        lassign [wire_points $net] length points
        if {$length <= $::env(ZFFT_MAX_WIRE_LENGTH) * $::dbu} continue
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        lassign [$far getAvgXY] found far_x far_y
        set best {0 0 0}
        foreach point $points {
            lassign $point x y
            set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $far_x) + abs($y - $far_y))}]
            if {$reach > [lindex $best 0]} { set best [list $reach $x $y] }
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $far_x) + abs($y - $far_y) <= 100 * $::dbu} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        lassign $best reach x y
        insert_buffer -load_pins [get_pins $loads] -buffer_cell sky130_fd_sc_hd__buf_8 \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name eco_${::step}_detour_$::detour_index -net_name eco_${::step}_detour_net_$::detour_index
        incr ::detour_index
        incr split
        puts [format "eco: %s split at (%.0f, %.0f) um for %d loads: %.0f um routed, %.3f ns at %s" \
            $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [llength $loads] \
            [expr {double($length) / $::dbu}] $slew [[$far getInst] getName]/[[$far getMTerm] getName]]
    }
    puts "eco: $split nets split in their detour ([elapsed])"
}

# Buffer the SRAM outputs over their limits at the pin
# An SRAM output allows 27.56 fF. On route run 5 the nets from the dout1
# pins carried up to 139 fF, with up to 12 diodes, and the wire from
# u_fft.u_f64_ram's dout1[14] ran 230 um along the macro edge and back. A
# buffer placed at the pin, just outside the macro edge that the pin lies
# on, takes the rest of the net, and both nets are routed again.
if {$step eq "repair"} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
    set violators [sta::redirect_string_end]
    set sram_pins {}
    foreach line [split $violators \n] {
        if {[regexp {^(\S+)/(dout[01]\[[0-9]+\])\s} $line -> inst_name pin_name]
            && [lsearch -exact $sram_pins $inst_name/$pin_name] < 0} {
            lappend sram_pins $inst_name/$pin_name
        }
    }
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set index 0
    foreach pin_name $sram_pins {
        set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
        insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [beside_pin $iterm $buffer_master] \
            -buffer_name eco_sram_buffer_$index -net_name eco_sram_net_$index
        incr index
    }
    puts "eco: [llength $sram_pins] SRAM outputs buffered at the pin ([elapsed])"
}

# Judge the port registers' clocks and the small clock buffers once
# The recheck pass leaves the clock network as the repair pass made it.
if {$step eq "repair"} {
    # Bring early port registers to the mean clock arrival
    # The tree step does this on placement parasitics. On route run 7 the
    # trigger registers' tap, which that step had left within 0.2 ns of the mean,
    # arrived 0.94 ns before the mean register once extracted at the slow corner,
    # and the trig_valid input missed setup at sign-off. One round is run: the
    # resizer estimates the nets that it changes and keeps the extracted
    # parasitics of the rest.
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] port_clock.tcl]
    delay_early_port_registers eco eco_port_delay 1 {}
    puts "eco: port registers judged ([elapsed])"

    # Delay the input capture registers that miss setup at the port
    # On route run 7 the trig_valid input missed setup by 0.014 ns at sign-off:
    # the grade's late and early factors on the clock path take 0.83 ns of the
    # port's 4.2 ns (the plan's trigger input budget). The margin of 0.3 ns
    # covers sign-off's extraction, which read these inputs up to 0.16 ns worse
    # than the flow's on route run 7 after the ECO (trig_count[41] at +0.043 ns
    # against about +0.2 ns in the flow).
    delay_port_capture_registers eco eco_capture_delay 0.3
    puts "eco: input capture registers judged ([elapsed])"

    # Upsize the small clock buffers whose sinks see a slow clock edge
    # Sign-off holds every clock pin to 150 ps of transition at the typical
    # corner, about 0.25 ns at the slow one. The tree step's port-register delay
    # is a clkbuf_2 whatever its load, and on the release run's first pass two
    # of them drove 11 and 14 registers: 25 clock pins up to 286 ps at the
    # typical corner, 0.298 and 0.431 ns here. A clkbuf_1, clkbuf_2 or
    # clkbuf_4 whose clock net brings any sink over 0.2 ns here becomes a
    # clkbuf_8. This runs after the port-register steps, so that it sees their
    # buffers too; a register so upsized arrives up to about 0.25 ns earlier,
    # inside sign-off's window of 500 ps around the mean.
    set upsized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst <= 0.2} continue
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_8
        puts [format "eco: %s (%s) upsized to clkbuf_8 for %.3f ns at a sink of %s" [$inst getName] $master $worst [$net getName]]
        incr upsized
    }
    puts "eco: $upsized clock buffers upsized ([elapsed])"
}

# Repair slew, load, length, setup and hold
# A net longer than ZFFT_MAX_WIRE_LENGTH is split, because no buf_8 meets
# the slew limit at the slow corner through more wire than that. The
# resizer's own split length rests on the platform's 0.89 ohm/um, about half
# the kit's maximum rules on met1 and met2, so it left the long nets of the
# release run whole.
# The margins cover only the nets that a pass changes, which the resizer
# sees as placement estimates until they are routed, since the pass reads
# every other net as sign-off extracts it. On the release run's routed block,
# 92% of the pins with over 0.4 ns of extracted slew read at most 1.25 times
# their placement estimate, and 90% of their nets at most 1.2 times their
# estimated load, so the slew and capacitance margins are 20%. The
# rest lie on nets that the router took around a macro (net24705 at 1.9
# times its pin distance) and on their diodes, which split_detours takes on
# extraction. The placement estimate read the 306 endpoints within 1 ns of
# failing 0.065 ns better than the extraction at the median and 0.32 ns at
# the 5th percentile, over whole paths. A repair changes a few nets of a
# path, so the setup margin is 0.1 ns.
split_detours
repair_design -max_wire_length $::env(ZFFT_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20 -verbose
keep_sram_reach
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
keep_sram_reach

# Legalize only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# Diodes and repair cells of the routed block already stand closer than the
# padding, which eases routing and is no rule, so legality is checked without
# it. The tie cells keep theirs for npc.2, which the DRC deck judges.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
puts "eco: [llength [far_sram_inputs 50.0]] SRAM inputs driven from over 50 um after legalization"

# Find the nets that the ECO changed
# A net is routed again when its pins changed or when a cell on it is new,
# resized or moved. Every other net keeps its wire.
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "eco: $changed_cells cells added, resized or moved, [dict size $changed_nets] nets changed ([elapsed])"

# Route the nets with a non-default rule again
# The router reads a stored wire without its rule, at the layer's default
# width, so it saw the clock trunks' double-width wires as narrow ones with
# faults, ripped them up and routed them again around the rest. With one net
# changed it moved up to 211 um of a trunk onto met1, and after the ECO it
# left 12 trunk nets and the two clock ports' nets open. Routed afresh from
# their guides, the trunks come out as the routing stage made them (on route
# run 5, 328 um of trunk on met1 against 246 um, and the same insertion delay).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
    }
}

# Return the nets whose stored wire the router would misread
# The extraction rewrites every wire into longer paths, and on route run 5
# 478 of them then turned onto a point that carries a wire extension. The
# router's reader ends a segment at a turn only when the next point has no
# extension, so it reads such a turn as one diagonal segment and stops with
# DRT-1010 on a net that the ECO never touched. None is expected here, since
# this session does not extract before routing; any that is found loses its
# wire and is routed again on its stored guides.
proc misread_nets {block} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        set points {}
        for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                lappend points [lrange [$decoder getPoint] 0 1]
                if {$op == $::odb::dbWireDecoder_POINT_EXT && [llength $points] >= 3} {
                    lassign [lrange $points end-2 end] first middle last
                    if {([lindex $first 0] == [lindex $middle 0]) != ([lindex $middle 0] == [lindex $last 0])} {
                        lappend nets $net
                        break
                    }
                }
            } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
                set points [lrange $points end end]
            } elseif {$op <= $::odb::dbWireDecoder_VWIRE} {
                set points {}
            }
        }
    }
    return $nets
}

# Take the changed nets' wires away
set rerouted 0
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
set misread [misread_nets $block]
foreach net $misread {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: [llength $misread] untouched nets with wires that the router would misread, $rerouted nets to route again ([elapsed])"

# Route the nets without wires globally with the routing stage's settings
# The incremental global route (-start_incremental, -end_incremental)
# overflowed at the SRAM pin rows once the SRAM buffers stood there
# (GRT-0232), and with -allow_congestion the antenna rounds' guides came out
# marked congested, which the router refuses (DRT-0352). global_route on the
# same changes routed only the nets without a wire, with a demand of 16,879
# against 494,973 in the routing stage, and left no overflow.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: routed globally ([elapsed])"

# Route the changed nets
set drc_report $::env(REPORTS_DIR)/${result}_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
puts "eco: routed ([elapsed])"

# Return the antenna nets that were not there before the pass
proc new_antenna_nets {report} {
    set nets {}
    foreach net [antenna_nets $report] {
        if {[lsearch -exact $::antennas_before $net] < 0} { lappend nets $net }
    }
    return $nets
}

# Repair the antennas of the new wires
# A round runs only while the pass's wires have antenna violations of their
# own: on route run 5 one net that the routing stage had left stayed over its
# ratio, and three rounds for it alone took 23 minutes. Jumpers would add no
# load, but repair_antennas inserts them only on a block without detailed
# routes, so here it places diodes. The recheck pass repairs the slew that
# the repair pass's diodes add.
set antenna_report $::env(REPORTS_DIR)/${result}_antennas.log
for {set round 1} {$round <= 3 && [llength [new_antenna_nets $antenna_report]] > 0} {incr round} {
    repair_antennas -iterations 1
    detailed_route {*}$route_args
    puts "eco: antenna round $round routed ([elapsed])"
}

# Fill the same-net notches that the pass's route left
# The notch list goes to the make step that checks each filled place in a
# session of its own (flow/route_check.tcl).
lassign [fill_same_net_notches $drc_report $notch_list] filled markers

# Refuse new antenna violations and the other router markers
set new_antennas [new_antenna_nets $antenna_report]
set antennas_after [antenna_nets $antenna_report]
puts "eco: [llength $antennas_after] antenna nets after the $step pass, [llength $new_antennas] of them new; $filled router markers filled as same-net notches, $markers others"
if {[llength $new_antennas] > 0} { error "eco: new antenna violations on $new_antennas" }
if {$markers > 0} { error "eco: $markers router markers in $drc_report" }

# Fill without padding, as the flow's fill step does, and connect the supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

orfs_write_db $::env(RESULTS_DIR)/$result.odb
orfs_write_sdc $::env(RESULTS_DIR)/$result.sdc
if {$step eq "repair"} { exit }

# Extract the result after writing it, so that the database keeps the wires as routed
utl::teeStringBegin
extract_corners 5_4_eco_after
set extraction_log [utl::teeStringEnd]

# Refuse the open wires that the extraction finds
# It names a net whose wire it cannot order (ODB-0395), which finds some
# opens but not all of them. Sign-off's routing check finds the rest.
set open_nets {}
foreach {match net} [regexp -all -inline {cannot order (\S+)} $extraction_log] { lappend open_nets $net }
if {[llength $open_nets] > 0} { error "eco: [llength $open_nets] nets with open wires: $open_nets" }
read_corners 5_4_eco_after
report_state "after the ECO, extracted with the kit's rules"
write_electrical_count $::env(REPORTS_DIR)/5_4_eco_electrical.rpt
