# Trunk net without its rule, and a sink a stage deeper

# Copy the routed database with the double-width rule taken off the clk_core
# root net, and with one register moved behind an extra buffer on its leaf
# net, both of which clock_report.tcl must refuse.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [[[$block findInst clock_trunk_clk_core_root] findITerm X] getNet]
$net setNonDefaultRule NULL
puts "clock_trunk_bad: rule removed from [$net getName]"

# Put a register of a leaf net behind a clkbuf_4 on that net
foreach inst [$block getInsts] {
    if {![string match clock_leaf_clk_core_* [$inst getName]]} continue
    set leaf_net [[$inst findITerm X] getNet]
    foreach iterm [$leaf_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_trunk_bad_extra]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set extra [odb::dbNet_create $block clock_trunk_bad_extra_out]
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm X] connect $extra
        $iterm disconnect
        $iterm connect $extra
        puts "clock_trunk_bad: [[$iterm getInst] getName] put behind clock_trunk_bad_extra"
        break
    }
    break
}
write_db $::env(BAD)
