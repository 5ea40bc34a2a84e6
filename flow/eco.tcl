# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Repair with the flow's cells, less the clock delay buffers
# The fanout repair put two clkdlybuf4s15_1 behind an SRAM output, 0.9 ns on
# a read path that has half a cycle.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkdlybuf4s*]
define_process_corner -ext_model_index 0 X
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# Extract the filled route in a session of its own
# The extraction rewrites the wires that it reads into longer paths, and the
# router misreads some of those (see misread_nets below). The Makefile runs
# this script once with ECO_STEP=extract to write the parasitics and once
# more for the ECO, whose session then holds the wires as they were routed.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
    exit
}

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

# Estimate every net, then read the extracted wires over the estimates
# The resizer keeps the extracted parasitics of the nets it leaves alone and
# estimates the nets it changes from placement. Estimating them from the
# global route instead stopped repair_design with RSZ-0074 on nets whose
# stored guides miss a pin.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_state "before the ECO, extracted"
set antennas_before [antenna_nets $::env(REPORTS_DIR)/5_4_eco_antennas_before.log]
puts "eco: [llength $antennas_before] antenna nets before the ECO: $antennas_before"

# Take the fillers out and check the placement
# insert_buffer can have the legalizer place its new cell, which crashed
# (SIGFPE) before a placement check had set the legalizer up.
remove_fillers
check_placement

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

# Buffer the SRAM outputs over their limits at the pin
# An SRAM output allows 27.56 fF. On route run 5 the nets from the dout1
# pins carried up to 139 fF, with up to 12 diodes, and the wire from
# u_fft.u_f64_ram's dout1[14] ran 230 um along the macro edge and back. A
# buffer placed at the pin, just outside the macro edge that the pin lies
# on, takes the rest of the net, and both nets are routed again.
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
set dbu [$block getDbUnitsPerMicron]
set buffer_master sky130_fd_sc_hd__buf_4
set buffer_height [[[ord::get_db] findMaster $buffer_master] getHeight]
set index 0
foreach pin_name $sram_pins {
    set inst [$block findInst [file dirname $pin_name]]
    set iterm [$inst findITerm [file tail $pin_name]]
    set macro [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$macro yMax] - $y < $y - [$macro yMin]} {
        set y [expr {[$macro yMax] + $dbu}]
    } else {
        set y [expr {[$macro yMin] - $dbu - $buffer_height}]
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    insert_buffer -net $net -buffer_cell $buffer_master \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_sram_buffer_$index -net_name eco_sram_net_$index
    incr index
}
puts "eco: [llength $sram_pins] SRAM outputs buffered at the pin ([elapsed])"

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

# Repair slew, load, setup and hold
# The margins keep the ECO's repairs clear of sign-off's extraction, which
# reads setup about 0.14 ns worse than the flow's (+0.072 against -0.071 ns
# on route run 3) and found 350 pins over the slew limit on route run 5,
# where the flow's found 228.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.2 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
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
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
puts "eco: routed ([elapsed])"

# Return the antenna nets that were not there before the ECO
proc new_antenna_nets {report} {
    set nets {}
    foreach net [antenna_nets $report] {
        if {[lsearch -exact $::antennas_before $net] < 0} { lappend nets $net }
    }
    return $nets
}

# Repair the antennas of the new wires
# A round runs only while the ECO's wires have antenna violations of their
# own: on route run 5 one net that the routing stage had left stayed over its
# ratio, and three rounds for it alone took 23 minutes.
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas.log
for {set round 1} {$round <= 3 && [llength [new_antenna_nets $antenna_report]] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
    puts "eco: antenna round $round routed ([elapsed])"
}

# Refuse new antenna violations and router markers
set new_antennas [new_antenna_nets $antenna_report]
set antennas_after [antenna_nets $antenna_report]
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: [llength $antennas_after] antenna nets after the ECO, [llength $new_antennas] of them new; $markers router markers"
if {[llength $new_antennas] > 0} { error "eco: new antenna violations on $new_antennas" }
if {$markers > 0} { error "eco: $markers router markers in $drc_report" }

# Fill without padding, as the flow's fill step does, and connect the supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Extract the result after writing it, so that the database keeps the wires as routed
utl::teeStringBegin
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extraction_log [utl::teeStringEnd]

# Refuse the open wires that the extraction finds
# It names a net whose wire it cannot order (ODB-0395), which finds some
# opens but not all of them. Sign-off's routing check finds the rest.
set open_nets {}
foreach {match net} [regexp -all -inline {cannot order (\S+)} $extraction_log] { lappend open_nets $net }
if {[llength $open_nets] > 0} { error "eco: [llength $open_nets] nets with open wires: $open_nets" }
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_state "after the ECO, extracted"
