# zfft build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/sky130hd/zfft/base
LOGS := $(FLOW_DIR)/logs/sky130hd/zfft/base
REPORTS := $(FLOW_DIR)/reports/sky130hd/zfft/base
STAMPS := $(FLOW_DIR)/stamps
KIT := $(FLOW_DIR)/kit
GRADE := build/grade

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	$(if $(RTL),VERILOG_FILES="$(RTL)")
OPENROAD = KIT=$(KIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

RTL ?=
RTL_FILES = $(if $(RTL),$(RTL),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lef $(KIT)/$(macro)_TT_1p8V_25C.lib $(KIT)/$(macro)_TT_1p8V_25C_fast.lib)
GRADE_FILES := $(GRADE)/ss_100C_1v60.tcl $(GRADE)/ff_n40C_1v95.tcl $(GRADE)/tt_025C_1v80.tcl

.PHONY: all grade check-grade synth floorplan place gp check-place check-floorplan check-floorplan-bad check-place-bad early picture layout-picture cts route eco gds clock-budget clock-report clock-report-bad trunk-route clean-flow FORCE
all: place

# Long-life grade
grade: $(GRADE_FILES)

$(GRADE_FILES) &: scripts/grade.tcl scripts/grade_table.tsv signoff/zfft.limits.toml $(wildcard $(SRAM_DIR)/lib/*.lib) $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__*.lib)
	tclsh scripts/grade.tcl -out $(GRADE)

check-grade: grade
	@mkdir -p build/flow-scratch
	@for input in tests/cases/grade_*.tsv; do \
	  echo "check-grade: $$input must be refused"; \
	  if tclsh scripts/grade.tcl -table $$input -out build/flow-scratch/grade-refused >build/flow-scratch/grade-refused.log 2>&1; then \
	    cat build/flow-scratch/grade-refused.log; echo "check-grade: FAIL, $$input was accepted"; exit 1; \
	  fi; \
	  grep "REFUSED" build/flow-scratch/grade-refused.log; \
	done
	@echo "check-grade: PASS"

# Run-time copies of the SRAM views
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(KIT)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(KIT)/%_TT_1p8V_25C_fast.lib: $(KIT)/%_TT_1p8V_25C.lib
	sed -e '1s/^library *(\([^)]*\))/library (\1_fast)/' $< > $@

SYNTH_SETTINGS = $(shell grep -E '^export (DESIGN|PLATFORM|VERILOG|SDC|ADDITIONAL|SYNTH|ABC|ADDER)' flow/config.mk)

# Stage inputs by content
# Each .inputs file is rewritten only when the hash of what the stage reads
# changes, so a stage is redone on a change of content and never of date.
define hash_inputs
	@mkdir -p $(STAMPS) build/flow-scratch
	@{ sha256sum $(1); printf '%s\n' '$(subst ','"'"',$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.inputs: FORCE $(KIT_VIEWS) $(GRADE_FILES)
	$(call hash_inputs,$(RTL_FILES) constraints/zfft_flow.sdc $(KIT_VIEWS),$(RTL_FILES) $(SYNTH_SETTINGS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(STAMPS)/floorplan.inputs: FORCE $(STAMPS)/synth.done
	$(call hash_inputs,$(RESULTS)/1_2_yosys.v flow/config.mk constraints/zfft_flow.sdc $(GRADE_FILES) flow/core_size.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/met5_trim.tcl flow/macro_rows.tcl,)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	@touch $@

$(STAMPS)/gp.inputs: FORCE $(STAMPS)/floorplan.done
	$(call hash_inputs,$(STAMPS)/floorplan.inputs flow/config.mk flow/sram_edge.tcl flow/port_registers.tcl flow/scan_stitch.tcl,)

# Pins are placed with the floorplan, so the pin placement step is a copy.
$(STAMPS)/gp.done: $(STAMPS)/gp.inputs
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	@touch $@

$(STAMPS)/place.inputs: FORCE $(STAMPS)/gp.done
	$(call hash_inputs,$(STAMPS)/gp.inputs flow/late.mk flow/detail_place.tcl flow/repair_bound.tcl,)

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# Flow stages
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gp: $(STAMPS)/gp.done
	DATABASE=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/check_stage.tcl
place: $(STAMPS)/place.done
	DATABASE=$(RESULTS)/3_5_place_dp.odb $(OPENROAD) flow/check_stage.tcl

check-place: $(STAMPS)/gp.done
	DATABASE=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/check_stage.tcl

check-place-bad: $(STAMPS)/gp.done
	@mkdir -p build/flow-scratch
	@echo "check-place-bad: tests/cases/sdc_unmatched.sdc must fail"
	@if SDC=tests/cases/sdc_unmatched.sdc DATABASE=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/check_stage.tcl \
	    > build/flow-scratch/check_place_bad.log 2>&1; then \
	  cat build/flow-scratch/check_place_bad.log; echo "check-place-bad: FAIL, the bad constraints passed"; exit 1; fi
	@grep "check_stage: FAIL .*constraint names match nothing" build/flow-scratch/check_place_bad.log || \
	  { tail -20 build/flow-scratch/check_place_bad.log; echo "check-place-bad: FAIL, not failed on the unmatched names"; exit 1; }
	@echo "check-place-bad: PASS"

# Floorplan and scan targets
check-floorplan: $(STAMPS)/gp.done
	DATABASE=$(RESULTS)/3_3_place_gp.odb SETTINGS=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(STAMPS)/gp.done
	@mkdir -p build/flow-scratch
	@echo "check-floorplan-bad: tests/cases/floorplan_bad.mk must fail"
	@if DATABASE=$(RESULTS)/3_3_place_gp.odb SETTINGS=tests/cases/floorplan_bad.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/flow-scratch/check_floorplan_bad.log 2>&1; then \
	  cat build/flow-scratch/check_floorplan_bad.log; echo "check-floorplan-bad: FAIL, the bad settings passed"; exit 1; fi
	@for item in "starting utilization target 60%" "macro channel 40" "top routing layer met5"; do \
	  grep "check_floorplan: FAIL settings: .*$$item" build/flow-scratch/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: FAIL, no failure for $$item"; exit 1; }; done
	@echo "check-floorplan-bad: PASS"

# Constraints and taps before routing
early: $(STAMPS)/gp.done
	signoff run signoff/zfft.toml --early $(RESULTS)/3_3_place_gp.odb

# Layout picture
LEF_FILES = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAM_MACROS),$(CURDIR)/$(KIT)/$(macro).lef)
picture: $(STAMPS)/place.done
	DATABASE=$(RESULTS)/3_place.odb DEF=build/flow-scratch/3_place.def $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=build/flow-scratch/3_place.def \
	  -rd picture=$(REPORTS)/3_place.png -rd lefs="$(LEF_FILES)"

# Routed layout picture (runs/layout.png)
layout-picture: $(STAMPS)/gds.done
	DATABASE=$(RESULTS)/6_final.odb DEF=build/flow-scratch/6_final.def $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=build/flow-scratch/6_final.def \
	  -rd picture=$(REPORTS)/6_final.png -rd lefs="$(LEF_FILES)"

# Later stages
# The tree, routing and GDS steps start from the placed database. Each stamp
# hashes the hooks that its stage sources, so a changed hook redoes the stage.
$(STAMPS)/cts.inputs: FORCE $(STAMPS)/place.done
	$(call hash_inputs,$(STAMPS)/place.inputs flow/config.mk flow/late.mk constraints/zfft_flow.sdc flow/cts_trunk.tcl flow/post_cts.tcl flow/clock_tree_report.tcl flow/port_clock.tcl flow/repair_bound.tcl,$(ZFFT_TRUNK_STRIPE_CLEARANCE) $(ZFFT_TRUNK_SPREAD))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	@touch $@

$(STAMPS)/route.inputs: FORCE $(STAMPS)/cts.done
	$(call hash_inputs,$(STAMPS)/cts.inputs flow/route_layers.tcl flow/repair_bound.tcl flow/route_antennas.tcl,)

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-route
	@touch $@

# The ECO reads the filled route and makes two passes, each on the kit-rule
# extraction of its input: a repair pass and a recheck pass that repairs
# what the first pass's antenna diodes pushed over the limits. Each routes
# again only the nets that it changed and the clock trunks. The extraction
# runs in a session of its own, because it rewrites the wires that it reads.
# The stage writes its slew and capacitance count at ss to
# 5_4_eco_electrical.rpt, which make signoff prints.
# Each pass fills the same-net notches that the router leaves
# (flow/notch_fill.tcl) and lists them; a session of its own then checks
# each listed place of the pass's result with the router's checker
# (flow/route_check.tcl).
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ROUTE_CHECK_FILES := flow/notch_fill.tcl flow/route_check.tcl
# $(call route_check,stage): check the listed notches of stage's result
define route_check
	DATABASE=$(RESULTS)/$(1).odb BOXES=$(REPORTS)/$(1)_notches.txt REPORT=$(REPORTS)/$(1)_route_check.rpt \
	  $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(LOGS)/$(1)_route_check.log
endef
$(STAMPS)/eco.inputs: FORCE $(STAMPS)/route.done
	$(call hash_inputs,$(STAMPS)/route.inputs flow/eco.tcl flow/port_clock.tcl $(ROUTE_CHECK_FILES),$(shell grep -E '^export ZFFT_MAX_WIRE_LENGTH' flow/config.mk) $(ZFFT_MAX_WIRE_LENGTH))

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	ECO_STEP=extract ECO_DATABASE=5_3_fillcell.odb ECO_PARASITICS=5_4_eco_before $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_STEP=repair $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco
	$(call route_check,5_4_eco_repaired)
	ECO_STEP=extract ECO_DATABASE=5_4_eco_repaired.odb ECO_PARASITICS=5_4_eco_repaired $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract_repaired
	ECO_STEP=recheck $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_recheck
	$(call route_check,5_4_eco)
	@touch $@

# Clock trunk route on the ECO's result
# The first session moves the other nets' met2, met3 and met1 off the trunk
# pins, and their met3 and met4 off corridors over the trunk cells, routes
# them again around those and repairs their antennas. The
# second routes only the trunks again, from met3 up, into 5_5_trunk.odb,
# and stops on a trunk net's antenna violation or trunk wire on met1 or
# met2. The third routes the other nets of the second's router markers and
# antenna violations again on every layer, around the trunks, repairs their
# antennas, and stops on any marker, antenna violation or trunk wire off the
# rule; its result is 5_6_trunk_mend.odb. That result is extracted with the
# kit's rules in a session of its own and its slew and capacitance pins at
# ss are counted into 5_6_trunk_mend_electrical.rpt; the slew repair below
# starts from them, and make signoff reads its count,
# 5_6_trunk_repaired_electrical.rpt, in place of the ECO's. ZFFT_TRUNK_ROUTE=1, the default since
# release 1.2, puts the stage in the chain to the GDS; 0 makes the GDS from
# the ECO's result, as in release 1.1, whose trunk wire left met1 and met2
# stubs at the pins. make trunk-route runs the stage and the slew repair.
ZFFT_TRUNK_ROUTE ?= 1
# The clearing session has a stamp of its own, so that a change to the
# later sessions starts from its result.
TRUNK_CLEAR_FILES := flow/trunk_clear.tcl flow/trunk_common.tcl $(ROUTE_CHECK_FILES)
TRUNK_ROUTE_FILES := flow/trunk_route.tcl flow/trunk_mend.tcl flow/trunk_hold.tcl flow/eco.tcl
$(STAMPS)/trunk_clear.inputs: FORCE $(STAMPS)/eco.done
	$(call hash_inputs,$(STAMPS)/eco.inputs $(TRUNK_CLEAR_FILES),)

$(STAMPS)/trunk_clear.done: $(STAMPS)/trunk_clear.inputs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_clear.tcl RUN_LOG_NAME_STEM=5_5_trunk_clear
	$(call route_check,5_5_trunk_clear)
	@touch $@

$(STAMPS)/trunk.inputs: FORCE $(STAMPS)/trunk_clear.done
	$(call hash_inputs,$(STAMPS)/trunk_clear.inputs $(TRUNK_ROUTE_FILES),)

$(STAMPS)/trunk.done: $(STAMPS)/trunk.inputs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_5_trunk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_mend.tcl RUN_LOG_NAME_STEM=5_6_trunk_mend
	$(call route_check,5_6_trunk_mend)
	ECO_STEP=extract ECO_DATABASE=5_6_trunk_mend.odb ECO_PARASITICS=5_6_trunk_mend $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_trunk_extract
	ECO_STEP=count ECO_DATABASE=5_6_trunk_mend.odb ECO_PARASITICS=5_6_trunk_mend $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_trunk_count
	@touch $@

trunk-route: $(STAMPS)/trunk_repair.done

# Slew repair after the trunk route stage
# The session reads the mending session's result and extraction, upsizes
# the driver of each net with a pin over its slew or capacitance limit at
# ss, legalizes those cells alone and routes their nets again with the
# trunks held aside (flow/trunk_repair.tcl); with nothing to repair its
# result is the mending session's. That result is checked, extracted and
# counted as the ECO's is.
$(STAMPS)/trunk_repair.inputs: FORCE $(STAMPS)/trunk.done
	$(call hash_inputs,$(STAMPS)/trunk.inputs flow/trunk_repair.tcl,)

$(STAMPS)/trunk_repair.done: $(STAMPS)/trunk_repair.inputs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl RUN_LOG_NAME_STEM=5_6_trunk_repair
	$(call route_check,5_6_trunk_repaired)
	ECO_STEP=extract ECO_DATABASE=5_6_trunk_repaired.odb ECO_PARASITICS=5_6_trunk_repaired $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_trunk_repaired_extract
	ECO_STEP=count ECO_DATABASE=5_6_trunk_repaired.odb ECO_PARASITICS=5_6_trunk_repaired $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_trunk_repaired_count
	@touch $@

# The finishing steps read 5_route.odb and 5_route.sdc, which the route stage
# copies from the filled route, so the last routed result takes their place.
ifeq ($(ZFFT_TRUNK_ROUTE),1)
ROUTED_STAGE := trunk_repair
ROUTED := 5_6_trunk_repaired
else
ROUTED_STAGE := eco
ROUTED := 5_4_eco
endif
$(STAMPS)/gds.inputs: FORCE $(STAMPS)/$(ROUTED_STAGE).done
	$(call hash_inputs,$(STAMPS)/$(ROUTED_STAGE).inputs,$(ROUTED))

$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	cp $(RESULTS)/$(ROUTED).odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/$(ROUTED).sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	@touch $@

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
gds: $(STAMPS)/gds.done

# Own checks of a routed result
# They read the base's results unless CHECK_RESULTS and CHECK_REPORTS name
# the ECO's.
CHECK_RESULTS ?= $(RESULTS)
CHECK_REPORTS ?= $(REPORTS)

# Clock trunks, insertion delay and skew of the routed block
# Clock stage budget in the plan (doc/clock_budget.rst)
clock-budget: $(GRADE_FILES)
	$(PYTHON) scripts/clock_budget.py --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --grade $(GRADE)/ss_100C_1v60.tcl --out doc/clock_budget.rst

clock-report: $(STAMPS)/gds.done
	DATABASE=$(CHECK_RESULTS)/6_final.odb REPORT=$(CHECK_REPORTS)/clock.rpt $(OPENROAD) scripts/clock_report.tcl

clock-report-bad: $(STAMPS)/gds.done
	@mkdir -p build/flow-scratch
	@echo "clock-report-bad: a trunk net without its rule and a sink a stage deeper must fail"
	DATABASE=$(CHECK_RESULTS)/6_final.odb BAD=build/flow-scratch/clock_trunk_bad.odb $(OPENROAD) tests/cases/clock_trunk_bad.tcl
	@if DATABASE=build/flow-scratch/clock_trunk_bad.odb REPORT=build/flow-scratch/clock_trunk_bad.rpt PARASITICS=placement $(OPENROAD) scripts/clock_report.tcl; then \
	  echo "clock-report-bad: FAIL, the bad trunk passed"; exit 1; fi
	@grep "FAIL trunk net .* has no non-default rule" build/flow-scratch/clock_trunk_bad.rpt
	@grep "FAIL clk_core sinks at 6 to 7 stages, the plan has 6" build/flow-scratch/clock_trunk_bad.rpt
	@echo "clock-report-bad: PASS"

# SRAM pin reach and outer channels, at placement and after routing
.PHONY: sram-reach-place sram-reach sram-reach-bad
SRAM_REACH_BAD_START ?= $(RESULTS)/3_place.odb
SRAM_REACH = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd $(OPENROAD) scripts/sram_reach.tcl
sram-reach-place: $(STAMPS)/place.done
	DATABASE=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/sram_reach_place.rpt $(SRAM_REACH)

sram-reach: $(STAMPS)/gds.done
	DATABASE=$(CHECK_RESULTS)/6_final.odb SPEF=$(CHECK_RESULTS)/6_final.spef REPORT=$(CHECK_REPORTS)/sram_reach.rpt $(SRAM_REACH)

sram-reach-bad: $(STAMPS)/place.done
	@mkdir -p build/flow-scratch
	@echo "sram-reach-bad: a read register moved 400 um from its SRAM must fail"
	DATABASE=$(SRAM_REACH_BAD_START) BAD=build/flow-scratch/sram_reach_bad.odb $(OPENROAD) tests/cases/sram_reach_far_register.tcl
	@if DATABASE=build/flow-scratch/sram_reach_bad.odb $(SRAM_REACH) > build/flow-scratch/sram_reach_bad.log 2>&1; then \
	  cat build/flow-scratch/sram_reach_bad.log; echo "sram-reach-bad: FAIL, the moved register passed"; exit 1; fi
	@grep "sram_reach: FAIL .* dout1 pins over their load limit" build/flow-scratch/sram_reach_bad.log || \
	  { tail -20 build/flow-scratch/sram_reach_bad.log; echo "sram-reach-bad: FAIL, not failed on the dout1 load"; exit 1; }
	@echo "sram-reach-bad: PASS"

# Trunk spacing from the supply wires on the routed block, and the bad case
# trunk-supply-check lists each place of the final database where a trunk's
# met3 or met4, at the width it was routed at, lies under the layer's
# spacing from a supply wire, and fails on any. trunk-supply-check-bad adds
# a trunk met4 end 0.28 um from a VPWR stripe
# (tests/cases/trunk_near_stripe.tcl): the check must fail on it.
.PHONY: trunk-supply-check trunk-supply-check-bad
trunk-supply-check: $(STAMPS)/gds.done
	DATABASE=$(CHECK_RESULTS)/6_final.odb REPORT=$(CHECK_REPORTS)/6_final_trunk_supply_gaps.txt \
	  $(OPENROAD) flow/trunk_supply_check.tcl

trunk-supply-check-bad: $(STAMPS)/gds.done
	@mkdir -p build/flow-scratch
	@echo "trunk-supply-check-bad: a trunk's met4 end 0.28 um from a VPWR stripe must fail"
	DATABASE=$(CHECK_RESULTS)/6_final.odb BAD=build/flow-scratch/trunk_near_stripe.odb \
	  $(OPENROAD) tests/cases/trunk_near_stripe.tcl
	@if DATABASE=build/flow-scratch/trunk_near_stripe.odb REPORT=build/flow-scratch/trunk_near_stripe.txt \
	    $(OPENROAD) flow/trunk_supply_check.tcl > build/flow-scratch/trunk_near_stripe.log 2>&1; then \
	  cat build/flow-scratch/trunk_near_stripe.log; echo "trunk-supply-check-bad: FAIL, the trunk end passed"; exit 1; fi
	@grep -E "trunk_supply_check: FAIL, 1 trunk places" build/flow-scratch/trunk_near_stripe.log || \
	  { tail -20 build/flow-scratch/trunk_near_stripe.log; echo "trunk-supply-check-bad: FAIL, not failed on the one place"; exit 1; }
	@grep -E "^clock_trunk_clk_core_branch_2_7_out met4 0.280 " build/flow-scratch/trunk_near_stripe.txt || \
	  { echo "trunk-supply-check-bad: FAIL, the place is not listed"; exit 1; }
	@echo "trunk-supply-check-bad: PASS"

# Filled notches of the routed block, and the bad case
# route-check checks every notch that the ECO and trunk stages filled, on
# the final database. route-check-bad makes a same-net notch of the shape
# that the router left at an SRAM pin (tests/cases/notch_made.tcl): the
# check must fail on it, and pass once notch_fill has filled it.
.PHONY: route-check route-check-bad
NOTCH_LISTS = $(foreach stage,5_4_eco_repaired 5_4_eco $(if $(filter 1,$(ZFFT_TRUNK_ROUTE)),5_5_trunk_clear 5_6_trunk_mend 5_6_trunk_repaired),$(CHECK_REPORTS)/$(stage)_notches.txt)
route-check: $(STAMPS)/gds.done
	@mkdir -p build/flow-scratch
	cat $(NOTCH_LISTS) > build/flow-scratch/notches.txt
	DATABASE=$(CHECK_RESULTS)/6_final.odb BOXES=build/flow-scratch/notches.txt REPORT=$(CHECK_REPORTS)/6_final_route_check.rpt \
	  $(OPENROAD) flow/route_check.tcl

route-check-bad: $(STAMPS)/gds.done
	@mkdir -p build/flow-scratch
	@echo "route-check-bad: a same-net notch at u_fft.u_f64_ram's din0[27] must fail, and pass once filled"
	DATABASE=$(CHECK_RESULTS)/6_final.odb BAD=build/flow-scratch/notch_bad.odb BOXES=build/flow-scratch/notch_bad.txt \
	  $(OPENROAD) tests/cases/notch_made.tcl
	@if DATABASE=build/flow-scratch/notch_bad.odb BOXES=build/flow-scratch/notch_bad.txt REPORT=build/flow-scratch/notch_bad.rpt \
	    $(OPENROAD) flow/route_check.tcl > build/flow-scratch/notch_bad.log 2>&1; then \
	  cat build/flow-scratch/notch_bad.log; echo "route-check-bad: FAIL, the notch passed"; exit 1; fi
	@grep -E "route_check: FAIL, [0-9]+ router markers" build/flow-scratch/notch_bad.log || \
	  { tail -20 build/flow-scratch/notch_bad.log; echo "route-check-bad: FAIL, not failed on router markers"; exit 1; }
	@grep -A2 "violation type: Metal Spacing" build/flow-scratch/notch_bad.rpt | grep "on Layer met4" || \
	  { echo "route-check-bad: FAIL, no met4 spacing marker at the notch"; exit 1; }
	DATABASE=build/flow-scratch/notch_bad.odb REPORT=build/flow-scratch/notch_bad.rpt MENDED=build/flow-scratch/notch_mended.odb \
	  BOXES=build/flow-scratch/notch_mended.txt $(OPENROAD) tests/cases/notch_mend.tcl
	DATABASE=build/flow-scratch/notch_mended.odb BOXES=build/flow-scratch/notch_mended.txt REPORT=build/flow-scratch/notch_mended.rpt \
	  $(OPENROAD) flow/route_check.tcl
	@echo "route-check-bad: PASS"

# Hand-off views
.PHONY: signoff
include mk/views.mk

# Supply feed points for static IR drop
# The committed list must match the routed block's straps.
.PHONY: ir-sources ir-sources-bad
ir-sources: $(STAMPS)/gds.done
	DATABASE=$(CHECK_RESULTS)/6_final.odb OUT=build/flow-scratch/ir_sources.toml $(OPENROAD) scripts/ir_sources.tcl
	@if ! cmp -s build/flow-scratch/ir_sources.toml signoff/ir_sources.toml; then \
	  echo "ir-sources: FAIL, signoff/ir_sources.toml differs from build/flow-scratch/ir_sources.toml"; exit 1; fi
	@echo "ir-sources: PASS"
ir-sources-bad: ir-sources
	@echo "ir-sources-bad: a list with one feed point moved must fail"
	@sed -e '0,/"met4", /s/"met4", \([0-9]*\)\./"met4", 1\1./' signoff/ir_sources.toml > build/flow-scratch/ir_sources_bad.toml
	@if cmp -s build/flow-scratch/ir_sources.toml build/flow-scratch/ir_sources_bad.toml; then \
	  echo "ir-sources-bad: FAIL, the moved point passed"; exit 1; fi
	@echo "ir-sources-bad: PASS"

# Whole sign-off from a clean checkout: the command and the project's own checks
# The sign-off command runs on 8 cores beside the own checks on 4. It writes
# its figures to runs/signoff.csv and its output to a log, which is printed
# when it ends, with the slew and capacitance count of the last routed
# stage. Every check runs even when an earlier one fails, and the target
# fails if any did, or if the count is not zero.
SIGNOFF_OWN_CHECKS := route-check route-check-bad trunk-supply-check trunk-supply-check-bad views check-views-lef check-views-lef-bad check-views-gds check-views-gds-bad check-views-sdc check-views-sdc-bad check-views-liberty check-views-liberty-bad clock-report clock-report-bad sram-reach sram-reach-bad scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad ir-sources ir-sources-bad
SIGNOFF_LOG := build/signoff-run.log
ECO_ELECTRICAL := $(REPORTS)/$(ROUTED)_electrical.rpt
signoff: $(STAMPS)/gds.done
	@failed=""; \
	signoff run signoff/zfft.toml -D results=$(RESULTS) -j 8 --record > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory NUM_CORES=4 $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff-run"; \
	cat $(SIGNOFF_LOG); \
	if ! grep -E '^eco: [0-9]+ slew and [0-9]+ capacitance pins' $(ECO_ELECTRICAL); then \
	  echo "signoff: no slew and capacitance count in $(ECO_ELECTRICAL)"; failed="$$failed electrical"; \
	elif ! grep -qE '^eco: 0 slew and 0 capacitance pins' $(ECO_ELECTRICAL); then \
	  tail -n +2 $(ECO_ELECTRICAL); failed="$$failed electrical"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

clean-flow:
	rm -rf $(FLOW_DIR)

# Function: model, bench, coverage and mutants
.PHONY: ci bench test-aligner function
bench:
	tests/run_bench.sh

test-aligner:
	tests/aligner/run.sh

function:
	signoff run signoff/zfft.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Four-state reset simulation and scan shift simulation
.PHONY: reset-xcheck reset-xcheck-bad scan-flush scan-flush-bad scan-flush-placed
reset-xcheck:
	scripts/reset_xcheck.sh

reset-xcheck-bad:
	@echo "reset-xcheck-bad: a spec_valid without reset must fail"
	@status=0; scripts/reset_xcheck.sh --patch tests/cases/reset_xcheck_spec_valid_unreset.patch || status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-xcheck-bad: FAIL, the run ended with status $$status, not as a failed check"; exit 1; fi
	@grep -q "^ERROR.*spec_valid" build/scan/reset_xcheck_patched/run.log || \
	  { echo "reset-xcheck-bad: FAIL, no spec_valid error in the log"; exit 1; }
	@echo "reset-xcheck-bad: PASS"

scan-flush: $(STAMPS)/gds.done
	$(PYTHON) scripts/scan_flush.py --odb $(CHECK_RESULTS)/6_final.odb

scan-flush-bad: $(STAMPS)/gds.done
	@mkdir -p build/flow-scratch
	@echo "scan-flush-bad: a scan enable tied low in chain 3 must fail"
	@if $(PYTHON) scripts/scan_flush.py --odb $(CHECK_RESULTS)/6_final.odb --edit tests/cases/scan_flush_scan_enable_low.txt \
	    > build/flow-scratch/scan_flush_bad.log 2>&1; then \
	  cat build/flow-scratch/scan_flush_bad.log; echo "scan-flush-bad: FAIL, the broken chain passed"; exit 1; fi
	@grep "SCAN FLUSH SIM FAIL" build/flow-scratch/scan_flush_bad.log || \
	  { tail -20 build/flow-scratch/scan_flush_bad.log; echo "scan-flush-bad: FAIL, not failed in the simulation"; exit 1; }
	@echo "scan-flush-bad: PASS"

scan-flush-placed: $(STAMPS)/gp.done
	$(PYTHON) scripts/scan_flush.py --odb $(RESULTS)/3_3_place_gp.odb

# SRAM port check: a delay line that reads the word it writes must stop the bench
.PHONY: sram-collision-bad
sram-collision-bad:
	@mkdir -p build/bench_patched
	@echo "sram-collision-bad: a delay-line read address reset onto the write address must fail"
	@status=0; tests/run_bench.sh --patch tests/cases/sram_collision_read_reset.patch \
	    > build/bench_patched/bench.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 build/bench_patched/bench.log; \
	  echo "sram-collision-bad: FAIL, the bench ended with status $$status, not as a failed run"; exit 1; fi
	@failed=$$(grep -c "^bench: .* FAIL (" build/bench_patched/bench.log || true); \
	caught=$$(grep -c "Assertion failed in zfft_tb.dut.u_fft.u_f[0-9]*_ram.ports_apart" build/bench_patched/bench.log || true); \
	echo "sram-collision-bad: $$failed runs failed, $$caught on the port assertion"; \
	if [ "$$caught" -eq 0 ] || [ "$$caught" -ne "$$failed" ]; then \
	  grep "^bench:" build/bench_patched/bench.log; echo "sram-collision-bad: FAIL, not every run failed on the port assertion"; exit 1; fi
	@echo "sram-collision-bad: PASS"

# Delay-line port checks: each planted fault must stop every bench run on its
# own assertion
.PHONY: delay-line-bad
DELAY_LINE_CASES := delay_line_write_held:u_f128_check.writes_with_reads \
	delay_line_read_start:u_f[0-9]*_check.read_ahead \
	delay_line_half_word:u_f64_check.whole_word
delay-line-bad:
	@for item in $(DELAY_LINE_CASES); do \
	  name=$${item%%:*}; assertion=$${item#*:}; folder=build/delay_line_bad/$$name; \
	  echo "delay-line-bad: tests/cases/$$name.patch must fail every run on $$assertion"; \
	  mkdir -p $$folder; status=0; \
	  BENCH_BUILD=$$folder tests/run_bench.sh --patch tests/cases/$$name.patch > $$folder/bench.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $$folder/bench.log; \
	    echo "delay-line-bad: FAIL, the bench ended with status $$status, not as a failed run"; exit 1; fi; \
	  runs=$$(grep -c -E "^bench: [a-z_]+ +[0-9.]+  " $$folder/bench.log || true); \
	  failed=$$(grep -c "^bench: .* FAIL (" $$folder/bench.log || true); \
	  caught=$$(grep -l "Assertion failed in zfft_tb.dut.u_fft.$$assertion" $$folder/*.log | grep -c -v "/bench.log$$" || true); \
	  echo "delay-line-bad: $$failed of $$runs runs failed, $$caught on $$assertion"; \
	  if [ "$$runs" -eq 0 ] || [ "$$failed" -ne "$$runs" ] || [ "$$caught" -ne "$$runs" ]; then \
	    grep "^bench:" $$folder/bench.log; echo "delay-line-bad: FAIL, not every run failed on $$assertion"; exit 1; fi; \
	done
	@echo "delay-line-bad: PASS"

# Readout end: each planted fault of trig_armed must stop every bench run on
# its own error
.PHONY: readout-armed-bad
readout-armed-bad:
	@for item in "readout_armed_at_bin_511:trig_armed high while a readout is pending" \
	    "readout_armed_late:trig_armed 0 after the edge that follows the transfer" \
	    "readout_armed_early:trig_armed high after the edge that transferred"; do \
	  name=$${item%%:*}; error=$${item#*:}; folder=build/readout_armed_bad/$$name; \
	  echo "readout-armed-bad: tests/cases/$$name.patch must fail every run on \"$$error\""; \
	  mkdir -p $$folder; status=0; \
	  BENCH_BUILD=$$folder tests/run_bench.sh --patch tests/cases/$$name.patch > $$folder/bench.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $$folder/bench.log; \
	    echo "readout-armed-bad: FAIL, the bench ended with status $$status, not as a failed run"; exit 1; fi; \
	  runs=$$(grep -c -E "^bench: [a-z_]+ +[0-9.]+  " $$folder/bench.log || true); \
	  failed=$$(grep -c "^bench: .* FAIL (" $$folder/bench.log || true); \
	  caught=$$(awk -v error="$$error" '/^bench: [a-z_]+ +[0-9.]+ +FAIL/ { first = 1; next } \
	    /^bench:     ERROR/ && first { first = 0; if (index($$0, error)) caught++ } END { print caught + 0 }' $$folder/bench.log); \
	  echo "readout-armed-bad: $$failed of $$runs runs failed, $$caught first on the error"; \
	  if [ "$$runs" -eq 0 ] || [ "$$failed" -ne "$$runs" ] || [ "$$caught" -ne "$$runs" ]; then \
	    grep "^bench:" $$folder/bench.log; echo "readout-armed-bad: FAIL, not every run failed first on the error"; exit 1; fi; \
	done
	@echo "readout-armed-bad: PASS"

# Window rounding bit: forcing low[2] of the multiplier changes no product,
# and forcing low[15] must
.PHONY: window-rounding window-rounding-bad
window-rounding:
	$(PYTHON) model/check_window_rounding.py --register low --bit 2 --value 1

window-rounding-bad:
	@mkdir -p build/model
	@echo "window-rounding-bad: low[15] stuck at 1 must change a product"
	@if $(PYTHON) model/check_window_rounding.py --register low --bit 15 --value 1 > build/model/window_rounding_bad.log 2>&1; then \
	  cat build/model/window_rounding_bad.log; echo "window-rounding-bad: FAIL, the forced bit passed"; exit 1; fi
	@grep "check_window_rounding: FAIL, low\[15\] stuck at 1 changes" build/model/window_rounding_bad.log || \
	  { cat build/model/window_rounding_bad.log; echo "window-rounding-bad: FAIL, not failed on a changed product"; exit 1; }
	@echo "window-rounding-bad: PASS"

# Continuous integration: the test command
ci: check-grade bench sram-collision-bad delay-line-bad readout-armed-bad mend-bad reset-bad test-aligner function reset-xcheck reset-xcheck-bad \
	gp check-place-bad check-floorplan check-floorplan-bad scan-flush-placed early
	@echo "ci: $(words $^) passed, 0 failed"

FORCE:

include mk/bench_bad.mk

