# Same-net notch fill after detailed routing
#
# The router accesses a kit SRAM's met4 pin at the pin's centre, which lies
# off the met4 track grid, and turns onto the track just above the pin.
# Where the turn stands less than the met4 spacing above the pin's edge and
# reaches beyond the pin's side, the pin, the wire and the turn enclose a
# notch of one net's metal, which the router marks as a metal spacing fault
# and cannot repair, since every route that it tries leaves the pin the same
# way (u_fft.u_f64_ram's din0[28] in this floorplan: a notch 0.25 um high
# and 0.04 um wide). Metal over the notch joins shapes that are already one
# net, so it changes no connection.
#
# fill_same_net_notches reads a router report and, for each metal spacing
# marker whose only source is one signal net, on a routing layer, whose
# narrow side is below the layer's spacing and whose long side is at most
# the layer's pitch, adds the marker's rectangle to that net's wire as a
# patch, as the router writes its own patches. Every other marker is left
# for the caller to refuse. The filled rectangles are appended to a list
# file, one line each: net, layer and the rectangle in database units.
# route_check.tcl then checks each of them in a session of its own, because
# the router's checker, once loaded in a session, does not see later
# changes to the wires.
#
# Returns {filled left}: the number of markers filled and the number left.
proc fill_same_net_notches {report list_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set filled 0
    set left 0
    set done {}
    set list [open $list_file a]
    if {[file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
    } else {
        set text ""
    }
    set pattern {violation type:\s*([^\n]*\S)\s*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set total [regexp -all -line {^\s*violation type:} $text]
    set parsed 0
    foreach {-> type sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
        incr parsed
        set names {}
        set other 0
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(\S+)$} $source -> name]} {
                if {$name ni $names} { lappend names $name }
            } elseif {$source ne ""} {
                set other 1
            }
        }
        set layer [$tech findLayer $layer_name]
        set net NULL
        if {[llength $names] == 1} {
            set net [$block findNet [lindex $names 0]]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} [lindex $names 0]]] }
        }
        set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        lassign $box bx1 by1 bx2 by2
        set narrow [expr {min($bx2 - $bx1, $by2 - $by1)}]
        set long [expr {max($bx2 - $bx1, $by2 - $by1)}]
        if {$type ne "Metal Spacing" || $other || $net eq "NULL" || [$net isSpecial]
            || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"
            || $layer eq "NULL" || [$layer getType] ne "ROUTING"
            || $narrow <= 0 || $narrow >= [$layer getSpacing] || $long > [$layer getPitch]} {
            incr left
            continue
        }
        set key [list [$net getName] $layer_name {*}$box]
        if {$key in $done} {
            incr filled
            continue
        }
        lappend done $key
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $bx1 $by1
        $encoder addRect 0 0 [expr {$bx2 - $bx1}] [expr {$by2 - $by1}]
        $encoder end
        puts $list $key
        puts [format "notch_fill: %s filled on %s at (%.3f, %.3f) - (%.3f, %.3f)" \
            [$net getName] $layer_name $x1 $y1 $x2 $y2]
        incr filled
    }
    close $list
    if {$parsed != $total} { error "notch_fill: read $parsed of the $total markers in $report" }
    puts "notch_fill: $filled of $total router markers filled as same-net notches ([llength $done] rectangles), $left left"
    return [list $filled $left]
}
