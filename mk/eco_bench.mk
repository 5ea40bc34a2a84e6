# Readout order ECO: patched sources and bench

ECO_SRC := build/eco/src
ECO_BUILD := build/eco
ECO_RTL_PATCH := eco/readout_order_rtl.patch
ECO_BASE_NETLIST ?= build/flow/results/sky130hd/zfft/base/1_2_yosys.v
ECO_PATCHED_NETLIST ?= build/flow/results/sky130hd/zfft/eco/1_2_yosys.v
ECO_NETLIST_RUNS ?= single
ECO_BASE_ORDER_ERROR := index 0 where bin 256 was due
ECO_PATCHED_ORDER_ERROR := index 256 where bin 0 was due

# Check a bench log ($1) that must end as a failed run, every run stopping
# first on the error $2, with $3 naming the case. The bench prints a failed
# run's ERROR lines after its result line.
define ECO_EXPECT_CAUGHT
	@if [ "$$(cat $(1).status)" -ne 1 ]; then tail -20 $(1); \
	  echo "$(3): FAIL, the bench ended with status $$(cat $(1).status), not as a failed run"; exit 1; fi
	@awk -v pattern='$(2)' -v label='$(3)' ' \
	  $$1 ~ /^(netlist_)?bench:$$/ && $$3 ~ /^[0-9.]+$$/ && NF >= 4 { \
	    runs++; run = $$2; first = 1; if ($$0 ~ / FAIL \(/) failed++; next } \
	  /^(netlist_)?bench:     ERROR/ && first { first = 0; \
	    if (index($$0, pattern)) caught++; else print label ": " run " failed first on another error: " $$0 } \
	  END { \
	    printf "%s: %d of %d runs failed, %d first on \"%s\"\n", label, failed, runs, caught, pattern; \
	    if (runs == 0 || failed != runs || caught != runs) { \
	      print label ": FAIL, not caught as expected"; exit 1 } }' $(1)
	@grep -m 1 -F '$(2)' $(1) | sed -E 's/^(netlist_)?bench: */$(3): caught: /'
endef

.PHONY: eco-sources eco-bench eco-bench-bad eco-netlist-bench-bad
eco-sources:
	scripts/eco_sources.sh $(ECO_SRC)

eco-bench: eco-sources
	$(ECO_SRC)/tests/run_bench.sh

# Patched bench on release 1.2's RTL, release 1.2's bench on the patched RTL,
# and the patched bench on three planted faults of trig_armed
eco-bench-bad: eco-sources
	@echo "eco-bench-bad: the patched bench on release 1.2's RTL must fail every run on the readout order"
	@rm -rf $(ECO_BUILD)/bench_on_base
	@cp -r $(ECO_SRC) $(ECO_BUILD)/bench_on_base
	@rm -rf $(ECO_BUILD)/bench_on_base/rtl $(ECO_BUILD)/bench_on_base/build
	@cp -r rtl $(ECO_BUILD)/bench_on_base/rtl
	@status=0; $(ECO_BUILD)/bench_on_base/tests/run_bench.sh > $(ECO_BUILD)/bench_on_base.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/bench_on_base.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/bench_on_base.log,$(ECO_BASE_ORDER_ERROR),eco-bench-bad)
	@echo "eco-bench-bad: release 1.2's bench on the patched RTL must fail every run on the readout order"
	@status=0; BENCH_BUILD=$(ECO_BUILD)/base_bench_on_eco tests/run_bench.sh --patch $(ECO_RTL_PATCH) \
	    > $(ECO_BUILD)/base_bench_on_eco.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/base_bench_on_eco.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/base_bench_on_eco.log,$(ECO_PATCHED_ORDER_ERROR),eco-bench-bad)
	@echo "eco-bench-bad: trig_armed raised at bin 511 must fail on the pending readout"
	@status=0; BENCH_BUILD=build/armed_at_bin_511 $(ECO_SRC)/tests/run_bench.sh \
	    --patch tests/cases/readout_armed_at_bin_511.patch > $(ECO_BUILD)/armed_at_bin_511.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/armed_at_bin_511.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/armed_at_bin_511.log,trig_armed high while a readout is pending,eco-bench-bad)
	@echo "eco-bench-bad: trig_armed raised two edges late must fail on the edge after the last transfer's"
	@status=0; BENCH_BUILD=build/armed_late $(ECO_SRC)/tests/run_bench.sh \
	    --patch tests/cases/readout_armed_late.patch > $(ECO_BUILD)/armed_late.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/armed_late.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/armed_late.log,trig_armed 0 after the edge that follows the transfer,eco-bench-bad)
	@echo "eco-bench-bad: trig_armed raised one edge early must fail on the last transfer's edge"
	@status=0; BENCH_BUILD=build/armed_early $(ECO_SRC)/tests/run_bench.sh \
	    --patch tests/cases/readout_armed_early.patch > $(ECO_BUILD)/armed_early.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/armed_early.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/armed_early.log,trig_armed high after the edge that transferred,eco-bench-bad)
	@echo "eco-bench-bad: PASS"

# Both benches on both netlists: the patched pair must pass, the crossed
# pairs must fail on the readout order
eco-netlist-bench-bad: eco-sources
	@for netlist in $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST); do \
	  [ -f $$netlist ] || { echo "eco-netlist-bench-bad: FAIL, missing netlist $$netlist"; exit 1; }; done
	@mkdir -p $(ECO_BUILD)/netlist
	@echo "eco-netlist-bench-bad: the patched bench on the patched netlist must pass"
	@status=0; BENCH_BUILD=$(ECO_BUILD)/netlist/eco_bench_on_eco tests/run_netlist_bench.sh \
	    $(ECO_SRC) $(ECO_PATCHED_NETLIST) $(ECO_NETLIST_RUNS) > $(ECO_BUILD)/netlist/eco_bench_on_eco.log 2>&1 || status=$$?; \
	cat $(ECO_BUILD)/netlist/eco_bench_on_eco.log; \
	if [ $$status -ne 0 ]; then echo "eco-netlist-bench-bad: FAIL, the patched bench does not pass on $(ECO_PATCHED_NETLIST)"; exit 1; fi
	@echo "eco-netlist-bench-bad: the patched bench on release 1.2's netlist must fail on the readout order"
	@status=0; BENCH_BUILD=$(ECO_BUILD)/netlist/eco_bench_on_base tests/run_netlist_bench.sh \
	    $(ECO_SRC) $(ECO_BASE_NETLIST) $(ECO_NETLIST_RUNS) > $(ECO_BUILD)/netlist/eco_bench_on_base.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/netlist/eco_bench_on_base.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/netlist/eco_bench_on_base.log,$(ECO_BASE_ORDER_ERROR),eco-netlist-bench-bad)
	@echo "eco-netlist-bench-bad: release 1.2's bench on the patched netlist must fail on the readout order"
	@status=0; BENCH_BUILD=$(ECO_BUILD)/netlist/base_bench_on_eco tests/run_netlist_bench.sh \
	    . $(ECO_PATCHED_NETLIST) $(ECO_NETLIST_RUNS) > $(ECO_BUILD)/netlist/base_bench_on_eco.log 2>&1 || status=$$?; \
	echo $$status > $(ECO_BUILD)/netlist/base_bench_on_eco.log.status
	$(call ECO_EXPECT_CAUGHT,$(ECO_BUILD)/netlist/base_bench_on_eco.log,$(ECO_PATCHED_ORDER_ERROR),eco-netlist-bench-bad)
	@echo "eco-netlist-bench-bad: PASS"
