# Global routing layers

# Reserve more of met1 and met2 for pins and detailed routing
# With 0.2 on both, global routing put half the wire on met1, met3 and met4
# were 16% and 8% used, and detailed routing left 38,564 met1 shorts after
# its first pass. With 0.45 and 0.35, and with 0.35 and 0.3, the trigger logic
# in the north outer channel overflowed on the fifth placement. The
# adjustments are set here and not at the floorplan, because the placer reads
# them too.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
# met3 and met4 stay at their full capacity. With 0.1 on both, about 20
# gcells overflowed at two hot spots, the dout1 pins at the south SRAMs' top
# edge (the met4 obstruction reaches 0.18 um into the gcell above) and the
# trigger logic in the north outer channel; with 0.0 none did.
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Pad tie cells before repair legalizes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the clock nets on met3 and met4
# In the first full pass 1.1 mm of trunk, 394 um of it in one run, was routed
# on met2 and met1 at the default width, where the trunk rule has no width.
set_routing_layers -signal met1-met4 -clock met3-met4

# Bound the repair's wire length
source [file join [file dirname [info script]] repair_bound.tcl]

# Leave room for the antenna diodes
# The stage's repair runs before its antenna repair, whose diodes load the
# nets after it: 20% of the transition and load limits is kept free.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
