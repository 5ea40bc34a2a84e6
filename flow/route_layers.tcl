# Global routing layers

# Reserve more of met1 and met2 for pins and detailed routing
# With 0.2 on both, global routing put half the wire on met1, met3 and met4
# were 16% and 8% used, and detailed routing left 38,564 met1 shorts after
# its first pass. The adjustments are set here and not at the floorplan,
# because the placer reads them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Pad tie cells before repair legalizes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
