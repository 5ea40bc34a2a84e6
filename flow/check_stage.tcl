# Placed-stage checks and timing report

# Take the database from DATABASE, as openroad passes no script arguments
if {![info exists ::env(DATABASE)]} {
    puts stderr "usage: DATABASE=STAGE.odb openroad -exit flow/check_stage.tcl"
    exit 2
}
set database $::env(DATABASE)
set report "[file rootname $database].check.rpt"
set failures {}
proc fail {message} {
    global failures
    puts "check_stage: FAIL $message"
    lappend failures $message
}

# Load both corners as the flow does
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/flow/kit"}]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
    read_liberty -corner slow $kit/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast $kit/${sram}_TT_1p8V_25C_fast.lib
}
puts "check_stage: reading $database"
read_db $database

# Read the committed SDC and count names that match nothing
set unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[regexp {not found|no valid objects} $message]} { incr ::unmatched }
    ::sta::sta_warn_unchecked $id $message
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/zfft_flow.sdc"}]
puts "check_stage: reading $sdc"
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
if {$unmatched} { fail "$unmatched constraint names match nothing" }

# Check that every endpoint is constrained
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
puts "check_stage: check_setup"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
    puts $setup_text
    fail "check_setup reports problems"
}

# Only the asynchronous resets may lack an input delay
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing [sta::redirect_string_end]
foreach line [split $missing "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning* $port]} continue
    if {$port ni {rst_core_n rst_ring_n}} { fail "input $port has no input delay" }
}

# Check the macros
puts "check_stage: macros"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the 5 nm manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {$first >= $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] != 8} { fail "expected 8 macros, found [llength $macros]" }

# Check legal placement once the cells are legalized
if {[file tail $database] in {3_5_place_dp.odb 3_place.odb}} {
    set legal 1
    if {[catch {check_placement -verbose} result]} {
        fail "check_placement: $result"
    }
}

# Check every supply
foreach net {VPWR VGND} {
    puts "check_stage: check_power_grid -net $net"
    set grid_options {}
    if {![info exists legal]} { lappend grid_options -floorplanning }
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file [file rootname $report].$net.rpt} result]} {
        fail "supply $net: $result"
    } elseif {$result ne "" && $result != 1} {
        fail "supply $net is not fully connected"
    }
}

# Report timing with the grade, OCV and uncertainty
puts "check_stage: timing report in $report"
set handle [open $report w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc in_ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }
puts $handle "database $database"
puts $handle "setup worst slack at slow: [in_ns [sta::worst_slack_scene $slow max]] ns"
puts $handle "setup total negative slack at slow: [in_ns [sta::total_negative_slack_scene_cmd $slow max]] ns"
puts $handle "hold worst slack at fast: [in_ns [sta::worst_slack_scene $fast min]] ns"
puts $handle "hold total negative slack at fast: [in_ns [sta::total_negative_slack_scene_cmd $fast min]] ns"
close $handle
puts [exec cat $report]
sta::redirect_file_append_begin $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3
sta::redirect_file_end

if {[llength $failures]} {
    puts "check_stage: [llength $failures] failures"
    exit 1
}
puts "check_stage: PASS"
