# Abstract LEF and netlists of the routed block

# Take the inputs from the environment, as openroad passes no script arguments
foreach name {DATABASE CELL_LEF OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "usage: DATABASE=6_final.odb CELL_LEF=sky130_fd_sc_hd_merged.lef OUT=DIR openroad -exit scripts/views_layout.tcl"
        exit 2
    }
}
set out $::env(OUT)
file mkdir $out
set version $::env(VERSION)
puts "views_layout: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$die dx]
set height [$die dy]
set obstructed {li1 met1 met2 met3 met4}

proc micron {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Shift a box to the macro's origin
proc place {xa ya xb yb} {
    list [expr {$xa - $::x0}] [expr {$ya - $::y0}] [expr {$xb - $::x0}] [expr {$yb - $::y0}]
}

proc rect_text {rect} {
    lassign $rect xa ya xb yb
    return "RECT [micron $xa] [micron $ya] [micron $xb] [micron $yb] ;"
}

# Read the kit cells' antenna areas
set antenna {}
set channel [open $::env(CELL_LEF)]
set macro ""
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
        dict set antenna $macro/$pin $kind [expr {[dict exists $antenna $macro/$pin $kind] ? [dict get $antenna $macro/$pin $kind] + $area : $area}]
    }
}
close $channel

# Sum the gate and diffusion areas on a port's net inside the block
proc net_antenna {bterm} {
    set totals {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
            error "views_layout: [$bterm getName] reaches [$master getName], whose antenna areas are not read"
        }
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {![dict exists $::antenna $key]} continue
        dict for {kind area} [dict get $::antenna $key] {
            dict set totals $kind [expr {[dict get $totals $kind] + $area}]
        }
    }
    return $totals
}

# Collect each pin's shapes
set signal_pins {}
set supply_pins {}
set cutouts {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![llength $shapes]} { error "views_layout: pin [$bterm getName] has no shape" }
    if {$type in {POWER GROUND}} {

        # Add the met5 straps over the SRAMs, which stand on the chip's met5 tracks
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                lappend shapes [list met5 [place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        dict set supply_pins [$bterm getName] [list $type $shapes]
    } else {
        dict set signal_pins [$bterm getName] [list [$bterm getIoType] $type $shapes [net_antenna $bterm]]
    }
    foreach shape $shapes {
        lassign $shape layer rect
        dict lappend cutouts $layer $rect
    }
}

# Cut a hole out of a list of rectangles
proc subtract {rects hole} {
    lassign $hole ha hb hc hd
    set kept {}
    foreach rect $rects {
        lassign $rect xa ya xb yb
        if {$hc <= $xa || $ha >= $xb || $hd <= $ya || $hb >= $yb} {
            lappend kept $rect
            continue
        }
        if {$ha > $xa} { lappend kept [list $xa $ya $ha $yb] }
        if {$hc < $xb} { lappend kept [list $hc $ya $xb $yb] }
        set left [expr {max($xa, $ha)}]
        set right [expr {min($xb, $hc)}]
        if {$hb > $ya} { lappend kept [list $left $ya $right $hb] }
        if {$hd < $yb} { lappend kept [list $left $hd $right $yb] }
    }
    return $kept
}

# Obstruct each layer up to met4 but for the pins and their spacing
# The cut-outs keep the chip's wires and vias on a pin clear of the
# obstruction, which would otherwise count as a short at the chip level.
set obstructions {}
foreach layer_name $obstructed {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set rects [list [list 0 0 $width $height]]
    if {[dict exists $cutouts $layer_name]} {
        foreach rect [dict get $cutouts $layer_name] {
            lassign $rect xa ya xb yb
            set rects [subtract $rects [list [expr {max(0, $xa - $spacing)}] [expr {max(0, $ya - $spacing)}] \
                [expr {min($width, $xb + $spacing)}] [expr {min($height, $yb + $spacing)}]]]
        }
    }
    dict set obstructions $layer_name [lsort -index 1 -integer [lsort -index 0 -integer $rects]]
}

# Write the LEF
set channel [open $out/$design.lef w]
puts $channel "# $design abstract, version $version"
puts $channel "# Generated by scripts/views_layout.tcl from the routed block. Do not edit."
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS $dbu ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $design [micron [expr {-$x0}]] [micron [expr {-$y0}]] ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  SIZE [micron $width] BY [micron $height] ;"
puts $channel "  SYMMETRY X Y ;"

foreach name [lsort -dictionary [dict keys $signal_pins]] {
    lassign [dict get $signal_pins $name] direction use shapes areas
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION $direction ;"
    puts $channel "    USE $use ;"
    dict for {kind area} $areas {
        if {$area > 0} { puts $channel "    $kind [format %.4f $area] ;" }
    }
    puts $channel "    PORT"
    foreach shape $shapes {
        lassign $shape layer rect
        puts $channel "      LAYER $layer ;"
        puts $channel "        [rect_text $rect]"
    }
    puts $channel "    END"
    puts $channel "  END $name"
}

foreach name [lsort [dict keys $supply_pins]] {
    lassign [dict get $supply_pins $name] type shapes
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION INOUT ;"
    puts $channel "    USE $type ;"
    puts $channel "    PORT"
    foreach layer_name [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
        set rects [lmap shape $shapes { if {[lindex $shape 0] ne $layer_name} continue; lindex $shape 1 }]
        if {![llength $rects]} continue
        puts $channel "      LAYER $layer_name ;"
        foreach rect [lsort -index 1 -integer [lsort -index 0 -integer $rects]] { puts $channel "        [rect_text $rect]" }
    }
    puts $channel "    END"
    puts $channel "  END $name"
}

puts $channel "  OBS"
dict for {layer_name rects} $obstructions {
    puts $channel "    LAYER $layer_name ;"
    foreach rect $rects { puts $channel "      [rect_text $rect]" }
}
puts $channel "  END"
puts $channel "END $design"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
set count 0
dict for {layer_name rects} $obstructions { incr count [llength $rects] }
puts "views_layout: wrote $out/$design.lef: [dict size $signal_pins] signal pins, [dict size $supply_pins] supply pins, $count obstruction rectangles"

# Write the netlists, without and with supply pins
# Fill and well-tap cells have no signal pin and no device, so they are left out.
set used {}
foreach inst [$block getInsts] { dict set used [[$inst getMaster] getName] [$inst getMaster] }
set physical {}
dict for {name master} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical $name }
}
set physical [lsort $physical]
foreach {suffix options} {.v {} .pg.v -include_pwr_gnd} {
    set path $out/$design$suffix
    write_verilog {*}$options -remove_cells $physical $path.body
    set channel [open $path w]
    puts $channel "// $design netlist[expr {$options eq "" ? "" : " with supply pins"}], version $version"
    puts $channel "// Written by scripts/views_layout.tcl from the routed block, without the cells [join $physical {, }]. Do not edit."
    set body [open $path.body]
    fcopy $body $channel
    close $body
    close $channel
    file delete $path.body
    puts "views_layout: wrote $path"
}
