# Routing check of the filled notches, in a session of its own
# The router's rule checker runs on DATABASE over each rectangle of the list
# file BOXES (written by fill_same_net_notches), widened by 1 um on every
# side, and writes its markers to REPORT. The check fails on any marker, on
# a missing list or report, and on a line of the list that it cannot read.
# It runs in a fresh session, because in a session that has already routed
# or checked, the checker read the block as it stood then and missed later
# changes to the wires. It checks only the filled places: over the whole
# block, the checker alone also marks the clock trunks' double-width wires,
# which it reads at the default width, and shapes inside standard cells on
# li1, where the routing stage's own checks and sign-off find none.
foreach name {DATABASE BOXES REPORT} {
    if {![info exists ::env($name)]} { error "route_check: $name is not set" }
}
if {![file readable $::env(BOXES)]} { error "route_check: no list of filled notches $::env(BOXES)" }
set handle [open $::env(BOXES)]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[string trim [join $lines ""]] eq ""} { set lines {} }

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {1 * $dbu}]
file delete -force $::env(REPORT)
set all [open $::env(REPORT) w]
set markers 0
set index 0
foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+(-?[0-9]+)$} [string trim $line] -> net layer x1 y1 x2 y2]} {
        error "route_check: unreadable line in $::env(BOXES): $line"
    }
    set part $::env(REPORT).$index
    file delete -force $part
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $part
    if {![file exists $part]} { error "route_check: the checker wrote no report $part" }
    set part_handle [open $part]
    set text [read $part_handle]
    close $part_handle
    file delete $part
    set found [regexp -all -line {^\s*violation type:} $text]
    puts [format "route_check: %s on %s at (%.3f, %.3f) - (%.3f, %.3f): %d router markers" $net $layer \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $found]
    puts -nonewline $all $text
    incr markers $found
    incr index
}
close $all
puts "route_check: [file tail $::env(DATABASE)]: [llength $lines] filled notches checked, $markers router markers"
if {$markers > 0} { error "route_check: FAIL, $markers router markers in $::env(REPORT)" }
puts "route_check: PASS"
