# zfft flow settings

# Design
export DESIGN_NAME = zfft
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = $(abspath constraints/zfft_flow.sdc)

# Kit views
# The SRAM views are run-time copies made by the Makefile: the Liberty without
# the 0.04 ns input slew limit that stops repair at the slow corner, and the
# LEF with an antenna gate area on every input so that the flow repairs the
# nets into the macros.
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_COPIES = $(abspath build/flow/kit)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_COPIES)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_COPIES)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners
# The SRAMs have only a typical view, loaded in both corners. The fast
# corner reads a copy under its own library name, which OpenSTA needs to keep
# both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach macro,$(SRAM_MACROS),$(KIT_COPIES)/$(macro)_TT_1p8V_25C_fast.lib)

# Synthesis
# Yosys maps with the typical Liberty, about 1.8 times faster than the slow
# corner, so ABC gets a target of 6 ns for the 12 ns clock. The period is set
# here because ORFS would otherwise read 12.0 from the SDC as picoseconds.
export SYNTH_HDL_FRONTEND = slang
# The kit SRAM wrappers set the simulation model's VERBOSE parameter, which
# the Liberty view used as the black box does not have.
export SYNTH_SLANG_ARGS = -Wno-undefined-param-override
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 6000
# Map enables to a mux ahead of a plain flop. The scan twins of the enable
# flops (sedfxtp, sedfxbp) need 0.92 ns of setup on DE at the slow corner
# against 0.28 ns on D of sdfxtp, which left the trigger decision's hold
# registers 1.0 ns short.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
# The core is sized at run time from the synthesized netlist.
export PRE_FLOORPLAN_TCL = $(abspath flow/core_size.tcl)
export FOOTPRINT_TCL = $(abspath flow/pins.tcl)
export POST_FLOORPLAN_TCL = $(abspath flow/scan_replace.tcl)
export MACRO_PLACEMENT_TCL = $(abspath flow/macros.tcl)
export TAPCELL_TCL = $(abspath flow/tapcell.tcl)
export PDN_TCL = $(abspath flow/pdn.tcl)
export POST_PDN_TCL = $(abspath flow/met5_trim.tcl)
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT = 1.5
export MACRO_CHANNEL = 60
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export HOLD_SLACK_MARGIN = 0.05

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/sram_edge.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/scan_stitch.tcl)
# Buffer the ports with plain buffers. Left to itself the placer chose
# clkdlybuf4s15_1, which took about 0.6 ns of every input's budget.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PLACE_DENSITY = 0.55
# Keep free sites beside every cell. The first full pass, placed without
# padding, left 30,677 met1 shorts after the first pass of detailed routing
# while global routing saw met1 at 28% of its capacity: the shorts came from
# pin access between abutting cells, not from a lack of tracks.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Timing-driven placement keeps a register near its D-side logic. Without it,
# readout_done stood 3.6 ns of wire buffers away from spec_ready's logic.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree and routing
# The settings of the stages after placement stand in their own file, so
# that a change to them redoes the tree and routing and not the placement.
include $(dir $(lastword $(MAKEFILE_LIST)))late.mk

# ECO
# Longest wire, in um, that one driver may take in the ECO's repair
export ZFFT_MAX_WIRE_LENGTH ?= 900
