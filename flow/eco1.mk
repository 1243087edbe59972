# Release 1.1: the price guard, taken by functional ECO on the late variant's routed layout
#
# The RTL stays as released. eco/price_guard_rtl.patch is the change of the RTL and
# eco/price_guard_tb.patch that of the testbench and reference model; make applies both to a copy
# of rtl/ and tb/ under build/eco1/src and never edits rtl/ or tb/. Like the late variant, eco1
# has no synthesis or layout stages of its own: its rules run in the base variant, and a call
# for the eco1 variant is passed on to it.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_PATCH := eco/price_guard_rtl.patch
ECO1_TB_PATCH := eco/price_guard_tb.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
# Bench runs that the patched bench adds
ECO1_TESTS := +test=price_guard

.PHONY: eco1-src

eco1-src: $(ECO1_DESIGN)

# The patches must apply exactly, with no fuzz, to the released files
$(ECO1_DESIGN): design.json $(RTL_FILES) $(BENCH_FILES) $(ECO1_RTL_PATCH) $(ECO1_TB_PATCH) scripts/patched_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO1_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_RTL_PATCH)
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_TB_PATCH)
	python3 scripts/patched_design.py design.json $(ECO1_SRC) $(ECO1_TESTS) > $@.tmp
	@mv -f $@.tmp $@
	@echo "$(ECO1_SRC): RTL and bench as released, with $(ECO1_RTL_PATCH) and $(ECO1_TB_PATCH)"
