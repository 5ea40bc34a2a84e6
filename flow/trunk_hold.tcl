# Holding the clock trunks aside while the routers run
# Needs wire_shapes (flow/trunk_common.tcl).

# Hold the trunks' wires aside behind blockages of their own shapes, and
# return what show_trunks needs to put them back
# The router reads a stored double-width trunk wire as a narrow one with
# faults and routes it again: 302 trunk segments came off the rule in a
# trial. Made special, a trunk net is left alone by both routers, but the
# detailed router then deleted its wire: in release 1.3's functional ECO,
# and in release run 1.4's trunk mending session, every trunk net was left
# without a wire. So each trunk wire is detached from its net while the
# routers run, every shape of it stands as a blockage on its layer (a
# via's on both of its metal layers), so that the other nets keep their
# distance, and the wire is attached again afterwards. With their guides
# left, the router stopped on the trunks (DRT-0218).
proc hide_trunks {tag trunk_nets} {
    set block [ord::get_db_block]
    set blockages {}
    set held {}
    foreach net $trunk_nets {
        foreach shape [wire_shapes $net] {
            lassign $shape is_via layers x0 y0 x1 y1
            foreach layer $layers {
                if {[$layer getType] ne "ROUTING"} continue
                lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "$tag: trunk net [$net getName] has no wire" }
        $wire detach
        lappend held $net $wire
        $net clearGuides
        $net setSpecial
    }
    puts "$tag: [llength $blockages] blockages over the trunk wires"
    return [list $blockages $held]
}

# Lift the blockages and attach each trunk's wire to its net again
proc show_trunks {tag hidden} {
    lassign $hidden blockages held
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    foreach {net wire} $held {
        if {[$net getWire] ne "NULL"} { error "$tag: the router wired trunk net [$net getName]" }
        $wire attach $net
        $net clearSpecial
    }
}

# Return every trunk wire's shapes, to compare before and after
proc trunk_shapes {trunk_nets} {
    set shapes {}
    foreach net $trunk_nets {
        lappend shapes [$net getName] [wire_shapes $net]
    }
    return $shapes
}
