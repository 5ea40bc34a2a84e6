# Planted faults that directed bench runs must catch

# Each patch plants one fault alone in a copy of the RTL, and each of its runs
# must fail first on the error that the fault gives.
BENCH_BAD_BUILD ?= build/bench_bad

# Undone mends of the ring handshake, the record queue and the ring's view of
# the core reset
MEND_BAD_PATCHES := ring_reset_write_lost first_record_queue_full_only ring_core_reset_async

# Flags that a core reset must clear, left out of it
RESET_BAD_PATCHES := window_product_valid_unreset

BENCH_BAD_RUNS_ring_reset_write_lost := ring_reset_write ring_reset_two_writes
BENCH_BAD_RUNS_first_record_queue_full_only := abort_queue
BENCH_BAD_RUNS_ring_core_reset_async := core_reset_update core_reset
BENCH_BAD_RUNS_window_product_valid_unreset := core_reset_boundary

BENCH_BAD_ERROR_ring_reset_write := spectrum 0 bin
BENCH_BAD_ERROR_ring_reset_two_writes := trig_armed 0, expected 1
BENCH_BAD_ERROR_abort_queue := expected rejected, got accepted
BENCH_BAD_ERROR_core_reset_update := where the status of ring update 514 is due, expected 1
BENCH_BAD_ERROR_core_reset := where the status of ring update 520 is due, expected 0
BENCH_BAD_ERROR_core_reset_boundary := spectrum 25 bin 256: expected

# Find the first error of run $(2) in the bench log of patch $(1)
define bench_bad_check
first=$$(awk -v run=$(2) '$$1 == "bench:" && $$2 == run { found = $$4 == "FAIL"; next } \
  found && /^bench:     ERROR/ { sub(/^bench: +/, ""); print; exit } found { exit }' $(BENCH_BAD_BUILD)/$(1)/bench.log); \
echo "bench-bad: $(2) first fails on: $${first:-nothing, the run passed}"; \
case "$$first" in *"$(BENCH_BAD_ERROR_$(2))"*) ;; \
  *) echo "bench-bad: FAIL, $(2) did not fail first on \"$(BENCH_BAD_ERROR_$(2))\""; exit 1 ;; esac;
endef

.PHONY: mend-bad reset-bad $(MEND_BAD_PATCHES:%=bench-bad-%) $(RESET_BAD_PATCHES:%=bench-bad-%)
mend-bad: $(MEND_BAD_PATCHES:%=bench-bad-%)
	@echo "mend-bad: PASS"

reset-bad: $(RESET_BAD_PATCHES:%=bench-bad-%)
	@echo "reset-bad: PASS"

$(MEND_BAD_PATCHES:%=bench-bad-%) $(RESET_BAD_PATCHES:%=bench-bad-%): bench-bad-%:
	@folder=$(BENCH_BAD_BUILD)/$*; mkdir -p $$folder; status=0; \
	echo "bench-bad: tests/cases/$*.patch must fail $(BENCH_BAD_RUNS_$*)"; \
	BENCH_BUILD=$$folder tests/run_bench.sh --patch tests/cases/$*.patch $(BENCH_BAD_RUNS_$*) \
	  > $$folder/bench.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $$folder/bench.log; \
	  echo "bench-bad: FAIL, the bench ended with status $$status, not as a failed run"; exit 1; fi
	@$(foreach run,$(BENCH_BAD_RUNS_$*),$(call bench_bad_check,$*,$(run)))
