# Bad case of the trunk spacing check: a trunk's met4 wire end 0.28 um from
# a supply stripe
# Reads DATABASE, finds the VPWR stripe on met4 nearest to the driver of
# trunk clock_trunk_clk_core_branch_2_7_out, and adds to that trunk's wire
# a met4 segment at the trunk rule's width, 1.5 um long, whose end lies
# 0.28 um from the stripe's east edge at the height of the driver's output
# pin: the shape that the release 1.4 run's trunk route left at that
# trunk. Writes the database to BAD.
foreach name {DATABASE BAD} {
    if {![info exists ::env($name)]} { error "trunk_near_stripe: $name is not set" }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set net [$block findNet clock_trunk_clk_core_branch_2_7_out]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "trunk_near_stripe: no routed trunk clock_trunk_clk_core_branch_2_7_out" }
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "trunk_near_stripe: no rule clock_trunk" }
set width [[$rule getLayerRule $met4] getWidth]
set pin [[[$block findInst clock_trunk_clk_core_branch_2_7] findITerm X] getBBox]
set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
set stripe {}
foreach swire [[$block findNet VPWR] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $met4} continue
        if {[$box yMin] > $py || [$box yMax] < $py} continue
        if {$stripe eq {} || abs([$box xMax] - $px) < abs([$stripe xMax] - $px)} { set stripe $box }
    }
}
if {$stripe eq {}} { error "trunk_near_stripe: no VPWR stripe on met4 across y = $py" }
# A horizontal segment of the rule's width, which the encoder extends past
# each end point by half that width
set layer_rule [$rule getLayerRule $met4]
set xa [expr {[$stripe xMax] + 280 + $width / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $met4 ROUTED $layer_rule
$encoder addPoint $xa $py
$encoder addPoint [expr {$xa + 900}] $py
$encoder end
write_db $::env(BAD)
puts "trunk_near_stripe: met4 from ([expr {$xa - $width / 2}], $py) dbu on [$net getName], 280 dbu east of the VPWR stripe at x = [$stripe xMax]"
