# Release trace of release 1.5: the locked bench on the RTL with the quantity guard, port by port
# against release 1.4's RTL, from an all-ones and an all-zeros start. Every run that takes no
# quote set or taker order of 2^20 lots or more must pass and trace equal. A run that takes some
# may differ from the first of them on, and is left to the patched bench.
ECO2_RTL_PATCH ?= eco/quantity_guard_rtl.patch
GUARD_COUNTER := tests/mutants/llme_guard_count.sv

# Usage: $(call eco2_trace,WORK,COUNTER,CASES)
eco2_trace = $(call mutant_trace,design.json,$(1),$(3)) --guard-counts $(2)

.PHONY: eco2-release-trace eco2-release-trace-test

eco2-release-trace: $(CELL_MODELS)
	$(call eco2_trace,$(CHECKS_DIR)/eco2_release_trace,$(GUARD_COUNTER),eco2-1:$(ECO2_RTL_PATCH):1:same:all \
		eco2-0:$(ECO2_RTL_PATCH):0:same:all)

# Each case in tests/cases/eco2_trace breaks a copy of the patch or of the counter, and names the
# line that the failing trace must print. A case may pick the start value and the runs.
ECO2_TRACE_CASES := $(wildcard tests/cases/eco2_trace/*.sh)

eco2-release-trace-test: $(CELL_MODELS)
	@test -n "$(ECO2_TRACE_CASES)" || { echo "no cases in tests/cases/eco2_trace" >&2; exit 1; }
	@for case in $(ECO2_TRACE_CASES); do \
		scratch=$(CHECKS_DIR)/eco2_trace_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; \
		mkdir -p $$scratch; \
		cp $(ECO2_RTL_PATCH) $$scratch/guard.patch; \
		cp $(GUARD_COUNTER) $$scratch/counter.sv; \
		sh $$case $$scratch || { echo "$$case: could not break the inputs"; exit 1; }; \
		start=1; runs=all; message=; \
		. $$scratch/expect; \
		$(call eco2_trace,$$scratch/run,$$scratch/counter.sv,broken:$$scratch/guard.patch:$$start:same:$$runs) \
			> $$scratch/trace.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || [ -z "$$message" ] || ! grep -q "$$message" $$scratch/trace.log; then \
			echo "$$case: the trace did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
	done

# Hand-made faults of the quantity guard: the patched bench's quantity_guard run must fail on each,
# and pass on the patched RTL without one
.PHONY: quantity-guard-faults
quantity-guard-faults: $(ECO2_DESIGN) $(CELL_MODELS)
	$(CHECK_ENV) sh tests/cases/quantity_guard/run.sh $(CELL_MODELS) $(CHECKS_DIR)/quantity_guard_faults
