# Hand-off views and their checks

# RESULTS may name another run's results folder, whose views are then built
# without running the flow. VIEW_RESULTS, VIEW_STAMP, VIEW_CONFIG and
# VIEW_VERSION can name another layout's results, stage, sign-off
# configuration and release.
VIEWS ?= build/views
VIEW_RESULTS ?= $(RESULTS)
VIEW_STAMP ?= $(STAMPS)/gds.done
VIEW_CONFIG ?= signoff/zfft.toml
VIEW_VERSION ?= 1.4
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_THREADS ?= 2
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_STA = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_ROUTED = $(if $(filter $(FLOW_DIR)/%,$(VIEW_RESULTS)),$(VIEW_STAMP)) $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds
VIEW_CHECKS := $(VIEWS)/checks
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

VIEW_FILES := $(VIEWS)/zfft.gds $(VIEWS)/zfft.lef $(VIEWS)/zfft.v $(VIEWS)/zfft.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/zfft_$(corner).lib $(VIEWS)/zfft_$(corner)_early.lib $(VIEWS)/zfft_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/zfft_$(mode).sdc)

.PHONY: views check-views-lef check-views-lef-bad check-views-liberty check-views-liberty-bad \
	check-views-sdc check-views-sdc-bad check-views-gds check-views-gds-bad
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# Sign-off parasitics
# signoff extracts each corner with the kit's rules and its own via
# resistances. Its SPEF is handed off as it is. Its timing step reads the
# constraints, which source the grade.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/signoff/parasitics/$(corner).spef) &: $(VIEW_ROUTED) $(KIT_VIEWS) $(GRADE_FILES)
	signoff run $(VIEW_CONFIG) --only parasitics --out $(VIEWS)/signoff -D results=$(VIEW_RESULTS) -j $(VIEW_THREADS)

$(VIEWS)/zfft_%.spef: $(VIEWS)/signoff/parasitics/%.spef
	cp $< $@

# Layout, abstract and netlists
$(VIEWS)/zfft.gds: $(VIEW_ROUTED)
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.gds $@

$(VIEWS)/zfft.lef $(VIEWS)/zfft.v $(VIEWS)/zfft.pg.v &: $(VIEW_ROUTED) scripts/views_layout.tcl
	DATABASE=$(VIEW_RESULTS)/6_final.odb CELL_LEF=$(CELL_LEF) OUT=$(VIEWS) VERSION=$(VIEW_VERSION) $(VIEW_OPENROAD) scripts/views_layout.tcl

# Timing models, one session for each corner
$(VIEWS)/zfft_%.lib $(VIEWS)/zfft_%_early.lib: $(VIEWS)/signoff/parasitics/%.spef flow/views.tcl constraints/zfft_func.sdc $(GRADE)/%.tcl $(KIT_VIEWS)
	DATABASE=$(VIEW_RESULTS)/6_final.odb CORNER=$* SPEF=$< OUT=$(VIEWS) VERSION=$(VIEW_VERSION) $(VIEW_OPENROAD) flow/views.tcl

# Constraints of each mode, resolved on the routed block
$(VIEWS)/zfft_%.sdc: constraints/zfft_%.sdc $(VIEWS)/signoff/parasitics/ss_100C_1v60.spef scripts/views_sdc.tcl $(GRADE_FILES) $(KIT_VIEWS)
	DATABASE=$(VIEW_RESULTS)/6_final.odb SPEF=$(VIEWS)/signoff/parasitics/ss_100C_1v60.spef MODE=$* OUT=$@ VERSION=$(VIEW_VERSION) $(VIEW_OPENROAD) scripts/views_sdc.tcl

# Abstract against the routed block
check-views-lef: $(VIEWS)/zfft.lef
	DATABASE=$(VIEW_RESULTS)/6_final.odb LEF=$< $(VIEW_OPENROAD) scripts/check_views_lef.tcl

check-views-lef-bad: $(VIEWS)/zfft.lef
	@mkdir -p $(VIEW_CHECKS)
	@echo "check-views-lef-bad: tests/cases/views_lef_moved_pin.sed must fail"
	sed -f tests/cases/views_lef_moved_pin.sed $< > $(VIEW_CHECKS)/zfft_moved_pin.lef
	@if DATABASE=$(VIEW_RESULTS)/6_final.odb LEF=$(VIEW_CHECKS)/zfft_moved_pin.lef $(VIEW_OPENROAD) scripts/check_views_lef.tcl \
	    > $(VIEW_CHECKS)/check_views_lef_bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/check_views_lef_bad.log; echo "check-views-lef-bad: FAIL, the moved pin passed"; exit 1; fi
	@grep "check_views_lef: FAIL pin clk_core: 1 shapes of the block not in the LEF" $(VIEW_CHECKS)/check_views_lef_bad.log || \
	  { tail -20 $(VIEW_CHECKS)/check_views_lef_bad.log; echo "check-views-lef-bad: FAIL, not failed on clk_core"; exit 1; }
	@echo "check-views-lef-bad: PASS"

# GDS against the abstract
check-views-gds: $(VIEWS)/zfft.gds $(VIEWS)/zfft.lef
	$(PYTHON_EXE) scripts/check_views_gds.py --gds $(VIEWS)/zfft.gds --lef $(VIEWS)/zfft.lef --kit-cells $(SRAM_MACROS)

check-views-gds-bad: $(VIEWS)/zfft.gds $(VIEWS)/zfft.lef
	@mkdir -p $(VIEW_CHECKS)
	@echo "check-views-gds-bad: tests/cases/views_gds_renamed_pin.sed must fail"
	sed -f tests/cases/views_gds_renamed_pin.sed $(VIEWS)/zfft.lef > $(VIEW_CHECKS)/zfft_renamed_pin.lef
	@if $(PYTHON_EXE) scripts/check_views_gds.py --gds $(VIEWS)/zfft.gds --lef $(VIEW_CHECKS)/zfft_renamed_pin.lef --kit-cells $(SRAM_MACROS) \
	    > $(VIEW_CHECKS)/check_views_gds_bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/check_views_gds_bad.log; echo "check-views-gds-bad: FAIL, the renamed pin passed"; exit 1; fi
	@grep "check_views_gds: FAIL pin spec_valid_out has no label" $(VIEW_CHECKS)/check_views_gds_bad.log || \
	  { tail -20 $(VIEW_CHECKS)/check_views_gds_bad.log; echo "check-views-gds-bad: FAIL, not failed on spec_valid_out"; exit 1; }
	@echo "check-views-gds-bad: PASS"

# Constraints read on the netlist
check-views-sdc: $(VIEWS)/zfft.v $(foreach mode,$(VIEW_MODES),$(VIEWS)/zfft_$(mode).sdc) $(KIT_VIEWS)
	@failed=""; \
	for mode in $(VIEW_MODES); do \
	  echo "check-views-sdc: $$mode"; \
	  NETLIST=$(VIEWS)/zfft.v SDC=$(VIEWS)/zfft_$$mode.sdc $(VIEW_STA) scripts/check_views_sdc.tcl || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-sdc: FAIL:$$failed"; exit 1; fi

check-views-sdc-bad: $(VIEWS)/zfft.v $(VIEWS)/zfft_func.sdc $(KIT_VIEWS)
	@mkdir -p $(VIEW_CHECKS)
	@echo "check-views-sdc-bad: tests/cases/views_sdc_stale_register.sed must fail"
	sed -f tests/cases/views_sdc_stale_register.sed $(VIEWS)/zfft_func.sdc > $(VIEW_CHECKS)/zfft_func_stale.sdc
	@if NETLIST=$(VIEWS)/zfft.v SDC=$(VIEW_CHECKS)/zfft_func_stale.sdc $(VIEW_STA) scripts/check_views_sdc.tcl \
	    > $(VIEW_CHECKS)/check_views_sdc_bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/check_views_sdc_bad.log; echo "check-views-sdc-bad: FAIL, the stale registers passed"; exit 1; fi
	@grep "check_views_sdc: FAIL the timer says: .*stale_.* not found" $(VIEW_CHECKS)/check_views_sdc_bad.log | head -1 | grep . || \
	  { tail -20 $(VIEW_CHECKS)/check_views_sdc_bad.log; echo "check-views-sdc-bad: FAIL, not failed on the stale registers"; exit 1; }
	@echo "check-views-sdc-bad: PASS"

# Timing models against the block, on its netlist and parasitics
$(VIEW_CHECKS)/liberty_%.tsv: $(VIEWS)/zfft.v $(VIEWS)/zfft_%.spef $(VIEWS)/zfft_func.sdc $(GRADE)/%.tcl scripts/check_views_liberty.tcl $(KIT_VIEWS)
	@mkdir -p $(@D)
	WORLD=block CORNER=$* NETLIST=$(VIEWS)/zfft.v SDC=$(VIEWS)/zfft_func.sdc FIGURES=$@ SPEF=$(VIEWS)/zfft_$*.spef GRADE=$(GRADE)/$*.tcl \
	  $(VIEW_STA) scripts/check_views_liberty.tcl

check-views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/liberty_$(corner).tsv $(VIEWS)/zfft_$(corner).lib $(VIEWS)/zfft_$(corner)_early.lib)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  WORLD=model CORNER=$$corner NETLIST=$(VIEWS)/zfft.v SDC=$(VIEWS)/zfft_func.sdc FIGURES=$(VIEW_CHECKS)/liberty_$$corner.tsv \
	    MODEL=$(VIEWS)/zfft_$$corner.lib EARLY=$(VIEWS)/zfft_$${corner}_early.lib REPORT=$(VIEW_CHECKS)/liberty_$$corner.rpt \
	    $(VIEW_STA) scripts/check_views_liberty.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-liberty: FAIL:$$failed"; exit 1; fi

check-views-liberty-bad: $(VIEW_CHECKS)/liberty_ss_100C_1v60.tsv $(VIEWS)/zfft_ss_100C_1v60.lib $(VIEWS)/zfft_ss_100C_1v60_early.lib
	@echo "check-views-liberty-bad: tests/cases/views_liberty_trig_valid_setup.sed must fail"
	sed -f tests/cases/views_liberty_trig_valid_setup.sed $(VIEWS)/zfft_ss_100C_1v60.lib > $(VIEW_CHECKS)/zfft_ss_100C_1v60_cleared.lib
	@if WORLD=model CORNER=ss_100C_1v60 NETLIST=$(VIEWS)/zfft.v SDC=$(VIEWS)/zfft_func.sdc FIGURES=$(VIEW_CHECKS)/liberty_ss_100C_1v60.tsv \
	    MODEL=$(VIEW_CHECKS)/zfft_ss_100C_1v60_cleared.lib EARLY=$(VIEWS)/zfft_ss_100C_1v60_early.lib REPORT=$(VIEW_CHECKS)/liberty_bad.rpt \
	    $(VIEW_STA) scripts/check_views_liberty.tcl > $(VIEW_CHECKS)/check_views_liberty_bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/check_views_liberty_bad.log; echo "check-views-liberty-bad: FAIL, the cleared setup time passed"; exit 1; fi
	@grep "check_views_liberty: FAIL trig_valid clk_core setup: the model is" $(VIEW_CHECKS)/check_views_liberty_bad.log || \
	  { tail -20 $(VIEW_CHECKS)/check_views_liberty_bad.log; echo "check-views-liberty-bad: FAIL, not failed on trig_valid"; exit 1; }
	@echo "check-views-liberty-bad: PASS"
