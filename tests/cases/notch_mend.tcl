# Fill the notches of a routing check's report (the bad case's second half)
# Reads DATABASE, fills the same-net notches that the report REPORT marks,
# and writes the database to MENDED and the filled rectangles to BOXES.
foreach name {DATABASE REPORT MENDED BOXES} {
    if {![info exists ::env($name)]} { error "notch_mend: $name is not set" }
}
read_db $::env(DATABASE)
source [file join [file dirname [info script]] .. .. flow notch_fill.tcl]
close [open $::env(BOXES) w]
lassign [fill_same_net_notches $::env(REPORT) $::env(BOXES)] filled left
if {$filled == 0 || $left > 0} { error "notch_mend: $filled markers filled and $left left in $::env(REPORT)" }
write_db $::env(MENDED)
