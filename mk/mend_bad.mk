# Undone mends of the ring handshake, the record queue and the ring's view of the core reset

# Each patch undoes one mend alone, and each of its runs must fail first on
# the error that the fault gives.
MEND_BAD_BUILD ?= build/mend_bad
MEND_BAD_PATCHES := ring_reset_write_lost first_record_queue_full_only ring_core_reset_async

MEND_BAD_RUNS_ring_reset_write_lost := ring_reset_write ring_reset_two_writes
MEND_BAD_RUNS_first_record_queue_full_only := abort_queue
MEND_BAD_RUNS_ring_core_reset_async := core_reset_update core_reset

MEND_BAD_ERROR_ring_reset_write := spectrum 0 bin
MEND_BAD_ERROR_ring_reset_two_writes := trig_armed 0, expected 1
MEND_BAD_ERROR_abort_queue := expected rejected, got accepted
MEND_BAD_ERROR_core_reset_update := where the status of ring update 514 is due, expected 1
MEND_BAD_ERROR_core_reset := where the status of ring update 520 is due, expected 0

# Find the first error of run $(2) in the bench log of patch $(1)
define mend_bad_check
first=$$(awk -v run=$(2) '$$1 == "bench:" && $$2 == run { found = $$4 == "FAIL"; next } \
  found && /^bench:     ERROR/ { sub(/^bench: +/, ""); print; exit } found { exit }' $(MEND_BAD_BUILD)/$(1)/bench.log); \
echo "mend-bad: $(2) first fails on: $${first:-nothing, the run passed}"; \
case "$$first" in *"$(MEND_BAD_ERROR_$(2))"*) ;; \
  *) echo "mend-bad: FAIL, $(2) did not fail first on \"$(MEND_BAD_ERROR_$(2))\""; exit 1 ;; esac;
endef

.PHONY: mend-bad $(MEND_BAD_PATCHES:%=mend-bad-%)
mend-bad: $(MEND_BAD_PATCHES:%=mend-bad-%)
	@echo "mend-bad: PASS"

$(MEND_BAD_PATCHES:%=mend-bad-%): mend-bad-%:
	@folder=$(MEND_BAD_BUILD)/$*; mkdir -p $$folder; status=0; \
	echo "mend-bad: tests/cases/$*.patch must fail $(MEND_BAD_RUNS_$*)"; \
	BENCH_BUILD=$$folder tests/run_bench.sh --patch tests/cases/$*.patch $(MEND_BAD_RUNS_$*) \
	  > $$folder/bench.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $$folder/bench.log; \
	  echo "mend-bad: FAIL, the bench ended with status $$status, not as a failed run"; exit 1; fi
	@$(foreach run,$(MEND_BAD_RUNS_$*),$(call mend_bad_check,$*,$(run)))
