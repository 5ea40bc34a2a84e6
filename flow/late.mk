# zfft flow settings of the clock tree and routing stages

# The read registers, fixed before global placement, are released to the
# legalizer here. The setting stands in this file so that a change to it
# redoes legalization and not global placement.
export PRE_DETAIL_PLACE_TCL = $(abspath flow/detail_place.tcl)

# The trunk hook builds both trunks and hands the tree builder its roots
# through CTS_ARGS. The flow's SDC is read again after the tree, when
# SDC_FILE is unset, so its path travels under a name of its own. The stock
# antenna repair is skipped because the route hook repairs with a margin.
export ZFFT_FLOW_SDC = $(abspath constraints/zfft_flow.sdc)
export PRE_CTS_TCL = $(abspath flow/cts_trunk.tcl)
export POST_CTS_TCL = $(abspath flow/post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
# Trunk buffers with every signal pin this far (um) clear of the met4 supply
# stripes, fixed there before legalization, so that each pin can rise to
# met4 beside the stripe. 0 keeps the placement of release 1.1.
export ZFFT_TRUNK_STRIPE_CLEARANCE ?= 1.0
# Trunk buffers that share a branch point stand up to this far (um) along
# each axis from it towards their loads, so that two of them are at least
# one stripe pitch (13.57 um) apart across the stripes. 0 keeps release
# 1.1's placement.
export ZFFT_TRUNK_SPREAD ?= 12
# Sign-off holds clock pins to 150 ps of transition at the typical corner,
# and a clkbuf_16 reaches that at about 0.12 pF. With clusters of 40 sinks
# within 120 um and no limit on wire length, leaf and upper nets carried
# up to 0.25 pF, and 1,031 clock pins read over 150 ps at placement.
# A repeater every 100 um doubled the builder's levels below each gate: on
# the flipped floorplan the latest sinks arrived at 4.60 ns at ss on
# placement parasitics, and 4.48 ns (skew 0.39 ns) with one every 400 um.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
export PRE_GLOBAL_ROUTE_TCL = $(abspath flow/route_layers.tcl)
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/route_antennas.tcl)
export SKIP_ANTENNA_REPAIR = 1
