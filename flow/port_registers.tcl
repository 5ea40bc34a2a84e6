# Output registers at their pins

# An output whose last register drives nothing but the port (and its own
# scan input) gets that register fixed beside its pin before global
# placement, so that the wire from the logic has the whole cycle and the
# port net is a few microns long. Left to the placer, the trig_done register stood beside the averager
# and drove 1.7 mm of wire to the trigger pins, 0.945 ns of transition at
# ss_100C_1v60. Registers that also feed logic stay with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set worst 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { incr other_loads }
    }
    if {$other_loads} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set worst [expr {max($worst, [place_near_point $inst $x $y])}]
    puts [format "port_registers: %s beside %s" [$inst getName] [$bterm getName]]
    incr placed
}
puts [format "port_registers: %d output registers beside their pins, at most %.1f um from the pin's x" \
    $placed [expr {$worst / double($dbu)}]]
