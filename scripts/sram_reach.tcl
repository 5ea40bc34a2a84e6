# SRAM pin reach and outer channels

# Usage: DATABASE=x.odb [SPEF=x.spef] [REPORT=file] openroad -exit scripts/sram_reach.tcl
# Without SPEF the nets are estimated from placement.
foreach name {DATABASE} {
    if {![info exists ::env($name)]} {
        puts stderr "usage: DATABASE=x.odb ?SPEF=x.spef? ?REPORT=file? openroad -exit scripts/sram_reach.tcl"
        exit 2
    }
}
set failures 0
set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}
proc fail {text} {
    global failures
    incr failures
    say "sram_reach: FAIL $text"
}

# Read the slow corner and the block
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set source "parasitics from $::env(SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
}
say "sram_reach: $::env(DATABASE), $source"

# Measure each SRAM input pin's distance to its driver
set far_limit 50.0
set far 0
set inputs 0
set worst {0 ""}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "[llength $macros] macros found, 8 expected" }
foreach macro $macros {
    set macro_far 0
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        incr inputs
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > $far_limit} {
            incr far
            incr macro_far
            if {$far <= 20} {
                say [format "sram_reach:   %s/%s from %s (%s), %.1f um" [$macro getName] [[$iterm getMTerm] getName] \
                    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance]
            }
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance "[$macro getName]/[[$iterm getMTerm] getName] from [[$driver getInst] getName]"]
            }
        }
    }
    say [format "sram_reach: %-28s %3d inputs driven from over %.0f um" [$macro getName] $macro_far $far_limit]
}
say [format "sram_reach: %d of %d SRAM inputs driven from over %.0f um (target 0), worst %.1f um at %s" \
    $far $inputs $far_limit {*}$worst]
if {$far > 0} { fail "$far SRAM inputs are driven from over $far_limit um" }

# Measure the load on each dout1 pin
set cap_limit 0.02756
set heavy 0
set outputs 0
set worst {0 ""}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr outputs
        sta::redirect_string_begin
        report_net -digits 5 [[$iterm getNet] getName]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)(-([0-9.]+))?} $text -> low dash high]} {
            fail "no total capacitance in the net report of [[$iterm getNet] getName]"
            continue
        }
        set load [expr {$high ne "" ? $high : $low}]
        if {$load > $cap_limit} {
            incr heavy
            if {$load > [lindex $worst 0]} { set worst [list $load "[$macro getName]/[[$iterm getMTerm] getName]"] }
        }
    }
}
say [format "sram_reach: %d of %d dout1 pins over %.2f fF (target 0), worst %.1f fF %s" \
    $heavy $outputs [expr {$cap_limit * 1000}] [expr {[lindex $worst 0] * 1000}] [lindex $worst 1]]
if {$outputs != 256} { fail "$outputs dout1 pins connected, 256 expected" }
if {$heavy > 0} { fail "$heavy dout1 pins over their load limit" }

# Sort the cells of the outer channels
set south_edge 1e12
set north_edge -1e12
foreach macro $macros {
    set box [$macro getBBox]
    set south_edge [expr {min($south_edge, [$box yMin])}]
    set north_edge [expr {max($north_edge, [$box yMax])}]
}
# Mark the cells between each dout1 pin and its register
proc mark_cone {net depth} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        set ::read_cells([$inst getName]) 1
        if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { mark_cone [$output getNet] [expr {$depth - 1}] }
        }
    }
}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { mark_cone [$iterm getNet] 3 }
    }
}
# An output register at its pin drives a port of the block, through at
# most the port's buffer and a few repair buffers
proc reaches_port {net depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || ![string match *__buf_* [[[$load getInst] getMaster] getName]]} continue
        set output [[$load getInst] findITerm X]
        if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] 4]} { return 1 }
    }
    return 0
}
set kinds {read 0 port 0 clock 0 buffer 0 physical 0 other 0}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > $south_edge && $middle < $north_edge} continue
    set name [$inst getName]
    set cell [$master getName]
    if {[$master getType] ne "CORE" || [regexp {tapvpwrvgnd|fill|decap|diode} $cell]} {
        dict incr kinds physical
    } elseif {[info exists ::read_cells($name)] || [regexp {\.(rd_data|read_pending)} $name]} {
        dict incr kinds read
    } elseif {[$inst findITerm CLK] ne "NULL" && [drives_port $inst]} {
        dict incr kinds port
    } elseif {[regexp {clkbuf|clkinv|dlclkp|clock_|clkload} "$cell $name"]} {
        dict incr kinds clock
    } elseif {[regexp {__(buf|inv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} $cell]} {
        dict incr kinds buffer
    } else {
        dict incr kinds other
        if {[llength $others] < 5} { lappend others $name }
    }
}
say [format "sram_reach: outer channels hold %d read-register cells, %d output registers at their pins, %d clock cells, %d buffers, %d physical cells and %d other cells (target 0) %s" \
    [dict get $kinds read] [dict get $kinds port] [dict get $kinds clock] [dict get $kinds buffer] [dict get $kinds physical] [dict get $kinds other] $others]
if {[dict get $kinds other] > 0} { fail "[dict get $kinds other] logic cells in the outer channels" }

# Write the report
if {[info exists ::env(REPORT)]} {
    set handle [open $::env(REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
}
if {$failures} {
    puts "sram_reach: FAIL, $failures targets missed"
    exit 1
}
puts "sram_reach: PASS"
