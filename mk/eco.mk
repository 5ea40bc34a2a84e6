# Release 1.3: readout order, as an ECO on the routed base

ECO_RESULTS := $(FLOW_DIR)/results/sky130hd/zfft/eco
ECO_REPORTS := $(FLOW_DIR)/reports/sky130hd/zfft/eco
ECO_SOURCES := build/eco/src
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))"
ECO_VIEWS := build/views_eco

.PHONY: eco-synth functional-eco eco-gds eco-views eco-checks eco-layout-picture

# Synthesize the patched copy with the base's synthesis settings
$(STAMPS)/eco_synth.inputs: FORCE eco-sources $(KIT_VIEWS) $(GRADE_FILES)
	$(call hash_inputs,$(ECO_RTL_FILES) constraints/zfft_flow.sdc $(KIT_VIEWS),$(RTL_FILES) $(SYNTH_SETTINGS))

$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.inputs
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# Patch the base's last routed database
# The patch session derives the patch from the two netlists, applies it,
# sweeps the dead gates, places the new cells among the locked base cells
# and routes only the changed nets, with the trunks held. The finish session
# repairs antennas and fills. The result is extracted with the kit's rules
# in a session of its own, and its slew and capacitance pins at ss are
# counted into 5_7_functional_eco_electrical.rpt.
FUNCTIONAL_ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl
ECO_RUN_ON_ECO = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
$(STAMPS)/functional_eco.inputs: FORCE $(STAMPS)/$(ROUTED_STAGE).done $(STAMPS)/eco_synth.done
	$(call hash_inputs,$(STAMPS)/$(ROUTED_STAGE).inputs $(STAMPS)/eco_synth.inputs $(ECO_RESULTS)/1_2_yosys.v flow/functional_eco.tcl flow/eco_patch.py flow/trunk_common.tcl flow/eco.tcl,$(ROUTED))

$(STAMPS)/functional_eco.done: $(STAMPS)/functional_eco.inputs
	FUNCTIONAL_ECO_STEP=patch ECO_BASE_DATABASE=../base/$(ROUTED).odb \
	  ECO_BASE_NETLIST=$(CURDIR)/$(RESULTS)/1_2_yosys.v ECO_PATCHED_NETLIST=$(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v \
	  $(FUNCTIONAL_ECO_RUN) RUN_LOG_NAME_STEM=5_7_functional_eco_patch
	FUNCTIONAL_ECO_STEP=finish $(FUNCTIONAL_ECO_RUN) RUN_LOG_NAME_STEM=5_7_functional_eco_finish
	ECO_STEP=extract ECO_DATABASE=5_7_functional_eco.odb ECO_PARASITICS=5_7_functional_eco $(ECO_RUN_ON_ECO) RUN_LOG_NAME_STEM=5_7_functional_eco_extract
	ECO_STEP=count ECO_DATABASE=5_7_functional_eco.odb ECO_PARASITICS=5_7_functional_eco $(ECO_RUN_ON_ECO) RUN_LOG_NAME_STEM=5_7_functional_eco_count
	@touch $@

# Finish and stream the patched block
$(STAMPS)/eco_gds.inputs: FORCE $(STAMPS)/functional_eco.done
	$(call hash_inputs,$(STAMPS)/functional_eco.inputs,)

$(STAMPS)/eco_gds.done: $(STAMPS)/eco_gds.inputs
	cp $(ECO_RESULTS)/5_7_functional_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_7_functional_eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds
	@touch $@

eco-synth: $(STAMPS)/eco_synth.done
functional-eco: $(STAMPS)/functional_eco.done
eco-gds: $(STAMPS)/eco_gds.done

# Hand-off views of release 1.3
ECO_VIEW_MAKE = $(MAKE) --no-print-directory VIEWS=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_RESULTS) \
	VIEW_STAMP=$(STAMPS)/eco_gds.done VIEW_CONFIG=signoff/zfft_eco.toml VIEW_VERSION=1.3
eco-views: $(STAMPS)/eco_gds.done
	$(ECO_VIEW_MAKE) views

# Own checks on the ECO's result, each with its bad case
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_RESULTS=$(ECO_RESULTS) CHECK_REPORTS=$(ECO_REPORTS) \
	SRAM_REACH_BAD_START=$(ECO_RESULTS)/6_final.odb
ECO_OWN_CHECKS := eco-bench eco-bench-bad eco-netlist-bench-bad \
	views check-views-lef check-views-lef-bad check-views-gds check-views-gds-bad check-views-sdc check-views-sdc-bad \
	check-views-liberty check-views-liberty-bad clock-report clock-report-bad eco-trunk-compare eco-trunk-compare-bad sram-reach sram-reach-bad \
	scan-flush scan-flush-bad eco-reset-xcheck eco-reset-xcheck-bad ir-sources ir-sources-bad
ECO_VIEW_TARGETS := views check-views-lef check-views-lef-bad check-views-gds check-views-gds-bad check-views-sdc check-views-sdc-bad \
	check-views-liberty check-views-liberty-bad
ECO_OWN_TARGETS := eco-bench eco-bench-bad eco-netlist-bench-bad eco-trunk-compare eco-trunk-compare-bad eco-reset-xcheck eco-reset-xcheck-bad

# Trunk segments of the ECO's result against the base's
# Each clock report lists every trunk segment with its layer, width, length,
# rule and end points, and the ECO must leave that list as it was. The bad
# case compares the base's list with the report of clock-report-bad, whose
# database has a trunk net without its rule and an extra trunk buffer.
ECO_TRUNK_LIST = awk '/^Clock trunk segments/ {keep = 1} /^Clock insertion/ {keep = 0} keep && /^(clk_|clock_trunk)/' $(1) > $(2)
define ECO_TRUNK_COMPARE
	@for report in $(1) $(2); do \
	  [ -f $$report ] || { echo "$(3): FAIL, no $$report; run the clock report first"; exit 1; }; done
	@mkdir -p build/eco
	@$(call ECO_TRUNK_LIST,$(1),build/eco/$(3)_base.txt)
	@$(call ECO_TRUNK_LIST,$(2),build/eco/$(3)_other.txt)
	@[ -s build/eco/$(3)_base.txt ] || { echo "$(3): FAIL, no trunk segment in $(1)"; exit 1; }
	@if ! diff build/eco/$(3)_base.txt build/eco/$(3)_other.txt > build/eco/$(3).diff; then \
	  head -6 build/eco/$(3).diff; \
	  echo "$(3): FAIL, $$(grep -c '^[<>]' build/eco/$(3).diff) trunk segment lines differ between $(1) and $(2)"; exit 1; fi
	@echo "$(3): PASS, the $$(wc -l < build/eco/$(3)_base.txt) trunk segments of $(1) and $(2) are the same"
endef

.PHONY: eco-trunk-compare eco-trunk-compare-bad
eco-trunk-compare:
	$(call ECO_TRUNK_COMPARE,$(REPORTS)/clock.rpt,$(ECO_REPORTS)/clock.rpt,eco-trunk-compare)

eco-trunk-compare-bad:
	@echo "eco-trunk-compare-bad: the report of clock-report-bad must differ from the base's"
	@if $(MAKE) --no-print-directory eco-trunk-compare-against REPORT_AGAINST=build/flow-scratch/clock_trunk_bad.rpt \
	    > build/eco/trunk_compare_bad.log 2>&1; then \
	  cat build/eco/trunk_compare_bad.log; echo "eco-trunk-compare-bad: FAIL, the bad trunk passed"; exit 1; fi
	@grep "trunk segment lines differ" build/eco/trunk_compare_bad.log || \
	  { cat build/eco/trunk_compare_bad.log; echo "eco-trunk-compare-bad: FAIL, not failed on the segment list"; exit 1; }
	@echo "eco-trunk-compare-bad: PASS"

.PHONY: eco-trunk-compare-against
eco-trunk-compare-against:
	$(call ECO_TRUNK_COMPARE,$(REPORTS)/clock.rpt,$(REPORT_AGAINST),eco-trunk-compare-against)

# Four-state reset simulation of the patched RTL
# The bad case adds the base's planted fault on top of the ECO's patch.
.PHONY: eco-reset-xcheck eco-reset-xcheck-bad
eco-reset-xcheck:
	scripts/reset_xcheck.sh --patch eco/readout_order_rtl.patch

eco-reset-xcheck-bad:
	@mkdir -p build/eco
	@echo "eco-reset-xcheck-bad: a spec_valid without reset on the patched RTL must fail"
	cat eco/readout_order_rtl.patch tests/cases/reset_xcheck_spec_valid_unreset.patch > build/eco/reset_xcheck_bad.patch
	@status=0; scripts/reset_xcheck.sh --patch build/eco/reset_xcheck_bad.patch || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco-reset-xcheck-bad: FAIL, the run ended with status $$status, not as a failed check"; exit 1; fi
	@grep -q "^ERROR.*spec_valid" build/scan/reset_xcheck_patched/run.log || \
	  { echo "eco-reset-xcheck-bad: FAIL, no spec_valid error in the log"; exit 1; }
	@echo "eco-reset-xcheck-bad: PASS"

# Run every own check on the ECO's result and list the failures
eco-checks: $(STAMPS)/eco_gds.done
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  if echo " $(ECO_VIEW_TARGETS) " | grep -q " $$check "; then \
	    $(ECO_VIEW_MAKE) NUM_CORES=4 $$check || failed="$$failed $$check"; \
	  elif echo " $(ECO_OWN_TARGETS) " | grep -q " $$check "; then \
	    $(MAKE) --no-print-directory NUM_CORES=4 $$check || failed="$$failed $$check"; \
	  else \
	    $(ECO_CHECK_MAKE) NUM_CORES=4 $$check || failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# Routed layout picture of the ECO's result
eco-layout-picture: $(STAMPS)/eco_gds.done
	DATABASE=$(ECO_RESULTS)/6_final.odb DEF=build/flow-scratch/eco_6_final.def $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=build/flow-scratch/eco_6_final.def \
	  -rd picture=$(ECO_REPORTS)/6_final.png -rd lefs="$(LEF_FILES)"
