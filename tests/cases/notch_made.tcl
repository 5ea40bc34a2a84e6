# Bad case of the routing check and the notch fill: a same-net notch made
# at an SRAM pin
# Reads DATABASE and adds to the wire of the net on u_fft.u_f64_ram's
# din0[27] the shapes that the router left at din0[28] on the release 1.4
# layout: a wire 0.04 um inside each side of the pin from the pin up to
# 0.55 um above its top edge, and a turn from 0.25 to 0.55 um above that
# edge reaching 0.09 um beyond the pin's west side. The notch between the
# pin's top edge and the turn is 0.25 um high, under the met4 spacing of
# 0.3 um. Writes the database to BAD and the notch's rectangle, as
# fill_same_net_notches lists it, to BOXES.
foreach name {DATABASE BAD BOXES} {
    if {![info exists ::env($name)]} { error "notch_made: $name is not set" }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set inst [$block findInst u_fft.u_f64_ram.u_macro]
if {$inst eq "NULL"} { error "notch_made: no u_fft.u_f64_ram.u_macro" }
set iterm [$inst findITerm {din0[27]}]
if {$iterm eq "NULL"} { error "notch_made: no din0\[27\] on [$inst getName]" }
set net [$iterm getNet]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "notch_made: din0\[27\] has no routed net" }

# The pin's rectangle in the block's coordinates: the kit's din pins are one
# met4 rectangle each
set pin {}
foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $met4} { error "notch_made: din0\[27\] has a shape off met4" }
    }
}
set bbox [$iterm getBBox]
set pin [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
lassign $pin px1 py1 px2 py2
if {$py2 != [[$inst getBBox] yMax]} { error "notch_made: din0\[27\] is not on the macro's top edge" }

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
foreach {x1 y1 x2 y2} [list \
        [expr {$px1 + 40}] [expr {$py2 - 530}] [expr {$px2 - 40}] [expr {$py2 + 550}] \
        [expr {$px1 - 90}] [expr {$py2 + 250}] [expr {$px2 - 40}] [expr {$py2 + 550}]] {
    $encoder newPath $met4 ROUTED
    $encoder addPoint $x1 $y1
    $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
}
$encoder end
set handle [open $::env(BOXES) w]
puts $handle "[$net getName] met4 $px1 $py2 [expr {$px2 - 40}] [expr {$py2 + 250}]"
close $handle
write_db $::env(BAD)
puts "notch_made: notch made on [$net getName] above [$inst getName]/din0\[27\] at ($px1, $py2) dbu"
