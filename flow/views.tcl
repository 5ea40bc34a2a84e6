# Timing model of one corner

# Take the inputs from the environment, as openroad passes no script arguments
foreach name {DATABASE CORNER SPEF OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "usage: DATABASE=6_final.odb CORNER=ss_100C_1v60 SPEF=CORNER.spef OUT=DIR openroad -exit flow/views.tcl"
        exit 2
    }
}
set corner $::env(CORNER)
set out $::env(OUT)
set version $::env(VERSION)
set conditions {
    ss_100C_1v60 {1.60 100.0}
    tt_025C_1v80 {1.80 25.0}
    ff_n40C_1v95 {1.95 -40.0}
}
if {![dict exists $conditions $corner]} {
    puts stderr "views: unknown corner $corner"
    exit 2
}
lassign [dict get $conditions $corner] voltage temperature
file mkdir $out

# Read the corner's cell and SRAM Liberty, the block and its parasitics
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's delays.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/flow/kit/${sram}_TT_1p8V_25C.lib
}
puts "views: reading $::env(DATABASE) and $::env(SPEF)"
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set design [$block getName]

# Read the functional constraints as the model's context
# The model keeps the mode's clocks, case analysis and the corner's grade.
# Port budgets, loads and exceptions are left to the chip. The drivers are
# kept aside and set once the pin capacitances are known.
set ignored {set_driving_cell set_input_delay set_output_delay set_load set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $ignored {
    rename ::$command ::views_ignored_$command
    proc ::$command args {}
}
set drivers {}
proc ::set_driving_cell args { lappend ::drivers $args }
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
uplevel #0 {source constraints/zfft_func.sdc}
foreach command $ignored {
    rename ::$command {}
    rename ::views_ignored_$command ::$command
}
set_propagated_clock [all_clocks]

# Time the clocks apart, as each clock's ports are modelled on their own
set groups {}
foreach clock [all_clocks] { lappend groups -group $clock }
set_clock_groups -asynchronous {*}$groups

# Take the pin capacitances from OpenSTA's own model of the block
# write_timing_model drops every derate, so its arcs are not used.
write_timing_model -library_name views_capacitance $out/zfft_${corner}_capacitance.lib
file delete $out/zfft_${corner}_capacitance.lib
proc capacitance {port} {
    get_property [get_lib_pins views_capacitance/$::design/[get_full_name $port]] capacitance
}

# Sort the ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}
set data_inputs {}
foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} { lappend data_inputs $port }
}

# Launch every data input from every clock at time zero
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Earliest or latest arrival at a pin
proc pin_arrival {pin edge side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$found eq "" || [tcl::mathfunc::$side $arrival $found] == $arrival} { set found $arrival }
    }
    $paths finish
    return $found
}

# Delay from each input port to the cells that it drives, by edge and side
# The delay is taken from the port's own arrival, which holds the clock
# edge on a clock pin.
proc port_delays {} {
    sta::worst_slack_cmd max
    set found {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set load [$connected next]
            if {$load eq $pin || [get_property $load direction] ne "input"} continue
            foreach edge {rise fall} {
                foreach side {min max} {
                    set start [pin_arrival $pin $edge $side]
                    set end [pin_arrival $load $edge $side]
                    if {$start eq "" || $end eq ""} continue
                    set delay [expr {($end - $start) * 1e9}]
                    set key [list $name $edge $side]
                    if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [dict get $found $key]] == $delay} {
                        dict set found $key $delay
                    }
                }
            }
        }
        $connected finish
    }
    return $found
}

# Set the specification's drivers, and keep apart the delay that the chip's
# timer puts in front of each pin
# That timer sees each input as one capacitance and adds the driver's delay
# into it, without the grade. The same delay is timed here, with each port
# net lumped into the pin capacitance and the derates taken off, so that the
# arcs keep the rest: the port net's own delay to its first cells and the
# grade on the driver and the net.
foreach arguments $drivers { set_driving_cell {*}$arguments }
foreach port [all_inputs] {
    set name [get_full_name $port]
    sta::set_pi_model $name [format %.5f [capacitance $port]] 0 0
    set pin [sta::find_pin $name]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set load [$connected next]
        if {$load eq $pin || [get_property $load direction] ne "input"} continue
        sta::set_elmore $name [get_full_name $load] 0
    }
    $connected finish
}
unset_timing_derate
set drive [port_delays]

# Put the grade and the port nets back
# OpenSTA keeps each net's reduced parasitics with the drive it first saw,
# so the parasitics are read again.
source build/grade/$corner.tcl
read_spef $::env(SPEF)

proc drive {port edge side} {
    set key [list $port [expr {$edge in {rise ^} ? "rise" : "fall"}] $side]
    if {![dict exists $::drive $key]} { error "views: no drive delay for [join $key { }]" }
    dict get $::drive $key
}
puts "views: [llength $drivers] drivers set, [dict size $drive] drive delays kept apart"

# Find each input's worst check against each clock edge
# The margins are those of write_timing_model, taken with the derates:
# data arrival less capture latency plus setup time, and the reverse for
# hold, each without the drive delay of its port.
set checks {}
set roles {setup setup hold hold recovery recovery removal removal}
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check]} continue
            set role [$end check_role]
            if {![dict exists $roles $role]} {
                error "views: $name reaches a $role check at [get_full_name [$end pin]], which the model can't carry"
            }
            set clock_edge [$end target_clk_edge]
            set clock_port [get_full_name [lindex [get_property [$clock_edge clock] sources] 0]]
            set side [$end min_max]
            set data [expr {[$end data_arrival_time] * 1e9 - [drive $name $edge $side]}]
            set clock_side [expr {$side eq "max" ? "min" : "max"}]
            set latency [expr {[$end target_clk_delay] * 1e9 - [drive $clock_port [$clock_edge transition] $clock_side]}]
            set margin [expr {[$end margin] * 1e9}]
            if {$side eq "max"} {
                set value [expr {$data - $latency + $margin}]
            } else {
                set value [expr {$latency - $data + $margin}]
            }
            set key [list $name [get_name [$clock_edge clock]] [$clock_edge transition] $role]
            if {![dict exists $checks $key $edge] || $value > [dict get $checks $key $edge]} {
                dict set checks $key $edge $value
            }
        }
    }
}
puts "views: [dict size $checks] input checks"

# Find each output's early and late arrival from each clock edge over the load axis
# The axis is the load outside the block, added to the block's own wire.
set loads {0.0005 0.005 0.02 0.05 0.1 0.2}
set arrivals {}
set slews {}
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(SPEF)
    foreach clock [all_clocks] {
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        set waveform [lmap time [$clock waveform] { expr {$time * 1e9} }]
        foreach launch {rise fall} offset $waveform {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${launch}_from $clock -${edge}_to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
                    if {![$end is_output_delay]} continue
                    set side [$end min_max]
                    set key [list [get_full_name [$end pin]] [get_name $clock] $launch $side]
                    dict lappend arrivals $key $edge [expr {[$end data_arrival_time] * 1e9 - $offset - [drive $clock_port $launch $side]}]
                }
            }
        }
    }
    foreach port [all_outputs] {
        foreach side {min max} {
            foreach edge {rise fall} {
                dict lappend slews [list [get_full_name $port] $side $edge] [get_property $port slew_${side}_$edge]
            }
        }
    }
}
puts "views: [dict size $arrivals] clock-to-output arcs, early and late"

# Compare the early arrivals with the late ones
set spread 0
dict for {key edges} $arrivals {
    lassign $key output clock launch side
    if {$side ne "max"} continue
    set early [dict get $arrivals [list $output $clock $launch min]]
    foreach {edge late} $edges {which value} $early {
        set spread [expr {max($spread, $late - $value)}]
    }
}
puts [format "views: early clock-to-output is up to %.3f ns below the late one" $spread]

# Find each clock's insertion delay, early and late
proc latency_report {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5
    set text [sta::redirect_string_end]
    set found {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} { set section $from$to }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
            dict set found $section [list $early $late]
        }
    }
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach section {riserise fallfall} edge {rise fall} {
        if {![dict exists $found $section]} { error "views: no $section latency for [get_name $clock] in\n$text" }
        lassign [dict get $found $section] early late
        dict set found $section [list [expr {$early - [drive $clock_port $edge min]}] [expr {$late - [drive $clock_port $edge max]}]]
    }
    return $found
}

# Liberty text of one pin, with the early or late clock-to-output
proc values {numbers} {
    format {values ("%s") ;} [join [lmap number $numbers { format %.5f $number }] ", "]
}

proc pin_text {port side} {
    global checks arrivals slews clock_ports latencies loads
    set name [get_full_name $port]
    set text {}
    lappend text "pin (\"$name\") {"
    lappend text "  direction : [get_property $port direction] ;"
    if {[get_property $port direction] eq "input"} {
        lappend text "  capacitance : [format %.5f [capacitance $port]] ;"
    } else {

        # The clock-to-output tables already hold the block's own wire
        lappend text "  capacitance : 0.00000 ;"
    }

    # Clock insertion delay
    if {[dict exists $clock_ports $name]} {
        lappend text "  clock : true ;"
        set latency [dict get $latencies [dict get $clock_ports $name]]
        foreach tree {min max} column {0 1} {
            lappend text "  timing () {"
            lappend text "    timing_sense : positive_unate ;"
            lappend text "    timing_type : ${tree}_clock_tree_path ;"
            lappend text "    cell_rise (scalar) { [values [lindex [dict get $latency riserise] $column]] }"
            lappend text "    cell_fall (scalar) { [values [lindex [dict get $latency fallfall] $column]] }"
            lappend text "  }"
        }
    }

    # Checks against the clocks
    dict for {key edges} $checks {
        lassign $key input clock clock_edge role
        if {$input ne $name} continue
        lappend text "  timing () {"
        lappend text "    related_pin : \"[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]\" ;"
        lappend text "    timing_type : ${role}_[expr {$clock_edge eq "^" ? "rising" : "falling"}] ;"
        dict for {edge value} $edges {
            lappend text "    ${edge}_constraint (scalar) { [values [list $value]] }"
        }
        lappend text "  }"
    }

    # Clock to output
    dict for {key edges} $arrivals {
        lassign $key output clock launch arrival_side
        if {$output ne $name || $arrival_side ne $side} continue
        lappend text "  timing () {"
        lappend text "    related_pin : \"[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]\" ;"
        lappend text "    timing_type : [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}] ;"
        foreach edge {rise fall} {
            set delays [lmap {which value} $edges { if {$which ne $edge} continue; set value }]
            if {[llength $delays] != [llength $loads]} {
                if {[llength $delays]} { error "views: $name has $edge arrivals at [llength $delays] of [llength $loads] loads" }
                continue
            }
            lappend text "    cell_$edge (output_load) { [values $delays] }"
            lappend text "    ${edge}_transition (output_load) { [values [dict get $slews [list $name $side $edge]]] }"
        }
        lappend text "  }"
    }
    lappend text "}"
    return $text
}

# Write the late model, and the early one for the timer's min analysis
# A Liberty arc holds one delay, so the early clock-to-output has a file of its own.
set latencies {}
foreach clock [all_clocks] { dict set latencies [get_name $clock] [latency_report $clock] }
set area [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) ** 2}]
foreach side {max min} suffix {{} _early} {
    set library ${design}_$corner$suffix
    set path $out/$library.lib
    set channel [open $path w]
    puts $channel "/* $design timing model, version $version, corner $corner, [expr {$side eq "max" ? "late" : "early"}] clock-to-output"
    puts $channel "   Generated by flow/views.tcl from the routed block and its sign-off parasitics, in functional"
    puts $channel "   mode with the long-life grade at $corner applied, at the transitions of the specification's"
    puts $channel "   port drivers and without their delay. Do not edit. */"
    puts $channel "library ($library) {"
    puts $channel "  comment : \"$design $version, $corner, long-life grade applied\" ;"
    puts $channel "  revision : $version ;"
    puts $channel "  delay_model : table_lookup ;"
    puts $channel "  time_unit : \"1ns\" ;"
    puts $channel "  voltage_unit : \"1V\" ;"
    puts $channel "  current_unit : \"1mA\" ;"
    puts $channel "  pulling_resistance_unit : \"1kohm\" ;"
    puts $channel "  leakage_power_unit : \"1nW\" ;"
    puts $channel "  capacitive_load_unit (1, pf) ;"
    foreach threshold {input_threshold_pct output_threshold_pct} {
        puts $channel "  ${threshold}_rise : 50 ;"
        puts $channel "  ${threshold}_fall : 50 ;"
    }
    foreach {threshold value} {slew_lower_threshold_pct 20 slew_upper_threshold_pct 80} {
        puts $channel "  ${threshold}_rise : $value ;"
        puts $channel "  ${threshold}_fall : $value ;"
    }
    puts $channel "  nom_process : 1.0 ;"
    puts $channel "  nom_voltage : $voltage ;"
    puts $channel "  nom_temperature : $temperature ;"
    puts $channel "  operating_conditions ($corner) {"
    puts $channel "    process : 1.0 ;"
    puts $channel "    voltage : $voltage ;"
    puts $channel "    temperature : $temperature ;"
    puts $channel "  }"
    puts $channel "  default_operating_conditions : $corner ;"
    puts $channel "  lu_table_template (output_load) {"
    puts $channel "    variable_1 : total_output_net_capacitance ;"
    puts $channel "    index_1 (\"[join $loads {, }]\") ;"
    puts $channel "  }"

    # Bus types
    set buses {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [get_full_name $port] -> base index]} { dict lappend buses $base $index }
    }
    dict for {base indices} $buses {
        set high [tcl::mathfunc::max {*}$indices]
        set low [tcl::mathfunc::min {*}$indices]
        puts $channel "  type ($base) {"
        puts $channel "    base_type : array ;"
        puts $channel "    data_type : bit ;"
        puts $channel "    bit_width : [expr {$high - $low + 1}] ;"
        puts $channel "    bit_from : $high ;"
        puts $channel "    bit_to : $low ;"
        puts $channel "  }"
    }

    # Cell and pins
    puts $channel "  cell ($design) {"
    puts $channel "    area : [format %.3f $area] ;"
    puts $channel "    is_macro_cell : true ;"
    puts $channel "    dont_touch : true ;"
    puts $channel "    dont_use : true ;"
    puts $channel "    interface_timing : true ;"
    set written {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            foreach line [pin_text $port $side] { puts $channel "    $line" }
            continue
        }
        if {$base in $written} continue
        lappend written $base
        puts $channel "    bus (\"$base\") {"
        puts $channel "      bus_type : $base ;"
        puts $channel "      direction : [get_property $port direction] ;"
        set members [lmap member [get_ports "$base\[*\]"] { get_full_name $member }]
        foreach member [lsort -dictionary -decreasing $members] {
            foreach line [pin_text [get_ports $member] $side] { puts $channel "      $line" }
        }
        puts $channel "    }"
    }
    puts $channel "  }"
    puts $channel "}"
    close $channel
    puts "views: wrote $path"
}
