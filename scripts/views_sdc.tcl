# Hand-off constraints of one mode

# Take the inputs from the environment, as openroad passes no script arguments
foreach name {DATABASE SPEF MODE OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "usage: DATABASE=6_final.odb SPEF=ss_100C_1v60.spef MODE=func OUT=zfft_func.sdc openroad -exit scripts/views_sdc.tcl"
        exit 2
    }
}
set mode $::env(MODE)
set source_sdc [file normalize constraints/zfft_$mode.sdc]
set corner ss_100C_1v60
set version $::env(VERSION)

# Read the slow corner and the routed block
# The port budgets refer to the register nearest the mean clock arrival,
# which only the routed block with its parasitics can tell.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/flow/kit/${sram}_TT_1p8V_25C.lib
}
puts "views_sdc: reading $::env(DATABASE)"
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set design [current_design]

namespace eval views_sdc {
    variable records {}
    variable depth 0
    variable skipped [list [file normalize [info script]] [file normalize /opt/signoff/sdc.tcl]]
}

# Record every constraint command with the source lines that issued it
# Each command still reaches the timer, because the helpers that resolve
# the port budgets measure the clock tree as constrained so far.
proc views_sdc::record {name arguments} {
    variable records
    variable skipped
    set where {}
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {![dict exists $frame file] || [dict get $frame type] ne "source"} continue
        set file [file normalize [dict get $frame file]]
        if {$file in $skipped} continue
        set where [linsert $where 0 [list $file [dict get $frame line]]]
    }
    if {[llength $where]} { lappend records [list $where $name $arguments] }
}

proc views_sdc::wrap {name} {
    set original [namespace origin ::$name]
    if {$original eq "::$name"} {
        rename ::$name ::views_sdc::original_$name
        set original ::views_sdc::original_$name
    }

    # OpenSTA reads each frame's command as a list, so the body keeps to list syntax.
    proc ::$name args [string map [list ORIGINAL $original NAME $name] {
        incr ::views_sdc::depth
        if {$::views_sdc::depth == 1} { ::views_sdc::record NAME $args }
        set code [catch {uplevel 1 [linsert $args 0 ORIGINAL]} result options]
        incr ::views_sdc::depth -1
        return -options $options $result
    }]
}

foreach command [info commands ::set_*] {
    views_sdc::wrap [string range $command 2 end]
}
foreach command [concat [info commands ::create_*] [info commands ::group_path] [info commands ::unset_*] [info commands ::remove_*]] {
    views_sdc::wrap [string range $command 2 end]
}

# Read the mode's constraints at the slow corner, after the clock tree
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
puts "views_sdc: reading $source_sdc"
uplevel #0 [list source $source_sdc]

# Write objects as queries of their names
proc views_sdc::bus_pattern {names} {
    set bits {}
    set whole {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend bits $base $name
        } else {
            lappend whole $name
        }
    }
    dict for {base members} $bits {
        if {[llength $members] == [llength [get_ports -quiet "$base\[*\]"]]} {
            lappend whole "$base\[*\]"
        } else {
            lappend whole {*}$members
        }
    }
    return $whole
}

proc views_sdc::names {objects} {
    lsort -unique [lmap object $objects {
        if {[catch {get_full_name $object} name]} { get_name $object } else { set name }
    }]
}

# Brace a list of names as one word, without bracing each name
proc views_sdc::word {names} {
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_.]+$} [lindex $names 0]]} { return [lindex $names 0] }
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} { return [list $names] }
    }
    return "{[join $names]}"
}

proc views_sdc::query {type objects} {
    set names [names $objects]
    switch $type {
        Port {
            if {$names eq [names [all_inputs]]} { return {[all_inputs]} }
            if {$names eq [names [all_outputs]]} { return {[all_outputs]} }
            return "\[get_ports [word [bus_pattern $names]]\]"
        }
        Pin { return "\[get_pins [word $names]\]" }
        Instance { return "\[get_cells [word $names]\]" }
        Net { return "\[get_nets [word $names]\]" }
        Clock {
            if {$names eq [names [all_clocks]]} { return {[all_clocks]} }
            return "\[get_clocks [word [lmap object $objects { get_name $object }]]\]"
        }
        LibertyCell {
            set cells [lsort -unique [lmap object $objects { get_name $object }]]
            return "\[get_lib_cells [word [lmap cell $cells { string cat */ $cell }]]\]"
        }
        default { error "views_sdc: no query for objects of type $type" }
    }
}

# Check that a query finds exactly the objects it stands for
proc views_sdc::confirm {text objects} {
    set found [uplevel #0 [list subst $text]]
    if {[names $found] ne [names $objects]} {
        error "views_sdc: $text finds [llength $found] objects, not the [llength $objects] it stands for"
    }
}

proc views_sdc::argument {word} {
    set handle {^_[0-9a-f]+_p_([A-Za-z]+)$}
    if {[llength $word] > 0 && [string is list $word]} {
        set groups {}
        foreach item $word {
            if {![regexp $handle $item -> type]} { set groups {}; break }
            dict lappend groups $type $item
        }
        if {[dict size $groups]} {
            set parts {}
            dict for {type objects} $groups {
                set text [query $type $objects]
                confirm $text $objects
                lappend parts $text
            }
            return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
        }
    }
    if {$word eq $::design} { return {[current_design]} }
    return [list $word]
}

proc views_sdc::line {name arguments} {
    join [concat $name [lmap word $arguments { argument $word }]]
}

# Split each source file into top-level commands
proc views_sdc::commands {file} {
    variable parsed
    if {[info exists parsed($file)]} { return $parsed($file) }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set spans {}
    set text ""
    set start 0
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
            set start $number
        }
        append text $line \n
        if {[info complete $text]} {
            lappend spans [list $start $number]
            set text ""
        }
    }
    set parsed($file) [list $lines $spans]
}

proc views_sdc::command_at {file line} {
    lassign [commands $file] lines spans
    set index 0
    foreach span $spans {
        lassign $span first last
        if {$line >= $first && $line <= $last} { return $index }
        incr index
    }
    error "views_sdc: line $line of $file is in no command"
}

# Comments and blank lines of a file between two line numbers, code left out
proc views_sdc::filler {file from to} {
    lassign [commands $file] lines spans
    set kept {}
    for {set number $from} {$number <= $to} {incr number} {
        set inside 0
        foreach span $spans {
            if {$number >= [lindex $span 0] && $number <= [lindex $span 1]} { set inside 1 }
        }
        if {$inside} continue
        lappend kept [string trimright [lindex $lines [expr {$number - 1}]]]
    }
    return $kept
}

# Lay out the recorded commands with the source's comments
set body {}
set done [dict create]
set propagate 0
set title_end [lsearch -exact [lindex [views_sdc::commands $source_sdc] 0] ""]
dict set done $source_sdc [list -1 [expr {$title_end + 1}]]
foreach record $views_sdc::records {
    lassign $record where name arguments
    foreach place $where {
        lassign $place file line
        set index [views_sdc::command_at $file $line]
        set spans [lindex [views_sdc::commands $file] 1]
        if {![dict exists $done $file]} {
            dict set done $file {-1 0}
            lappend body ""
        }
        lassign [dict get $done $file] last_index last_line
        if {$index <= $last_index} continue
        set first [lindex $spans $index 0]
        set gap [views_sdc::filler $file [expr {$last_line + 1}] [expr {$first - 1}]]
        if {$propagate && [lsearch -exact $gap ""] >= 0} {
            lappend body "# The clocks run through the block's own tree" "set_propagated_clock \[all_clocks\]"
            set propagate 0
        }
        lappend body {*}$gap
        dict set done $file [list $index [lindex $spans $index 1]]
    }
    set text [views_sdc::line $name $arguments]
    if {$text ni $body} { lappend body $text }
    if {$name in {create_clock create_generated_clock}} { set propagate 1 }
}
if {$propagate} { lappend body "# The clocks run through the block's own tree" "set_propagated_clock \[all_clocks\]" }

# Drop repeated blank lines
set lines {}
foreach line $body {
    if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} continue
    lappend lines $line
}
while {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

# Write the file
set channel [open $::env(OUT) w]
puts $channel "# $design constraints, $mode mode, version $version"
puts $channel "# Generated by scripts/views_sdc.tcl from constraints/zfft_$mode.sdc on the routed block, with the"
puts $channel "# long-life grade at $corner and each port budget's reference register resolved. Do not edit."
puts $channel ""
puts $channel "set sdc_version 2.1"
puts $channel "set_units -time ns -capacitance pF"
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts "views_sdc: wrote $::env(OUT) from [llength $views_sdc::records] constraint commands"
