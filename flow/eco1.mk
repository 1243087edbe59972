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

ECO1_RTL_STAMP := $(ECO1_SRC)/rtl/patched

.PHONY: eco1-src eco1 eco1-check eco1-check-test eco1-equiv eco1-patch eco1-picture eco1-checks

eco1-src: $(ECO1_DESIGN)

# The patches must apply exactly, with no fuzz, to the released files
$(ECO1_RTL_STAMP): $(RTL_FILES) $(ECO1_RTL_PATCH)
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp --parents $(RTL_FILES) $(ECO1_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_RTL_PATCH)
	@touch $@

$(ECO1_DESIGN): design.json $(ECO1_RTL_STAMP) $(BENCH_FILES) $(ECO1_TB_PATCH) scripts/patched_design.py
	rm -rf $(ECO1_SRC)/tb
	cp --parents $(BENCH_FILES) $(ECO1_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_TB_PATCH)
	python3 scripts/patched_design.py design.json $(ECO1_SRC) $(ECO1_TESTS) > $@.tmp
	@mv -f $@.tmp $@
	@echo "$(ECO1_SRC): RTL and bench as released, with $(ECO1_RTL_PATCH) and $(ECO1_TB_PATCH)"

ifeq ($(VARIANT),eco1)
eco1 eco1-check eco1-check-test eco1-equiv eco1-patch eco1-picture eco1-checks:
	$(MAKE) $@ VARIANT=base
else

eco1: $(ECO1_DIR)/layout/final.gds eco1-patch eco1-check eco1-equiv eco1-picture

# The patched RTL synthesized again, on the late kit's Liberty only, for equivalence
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN).v
LATE_SLOW_LIBS := $(patsubst $(KIT_DIR)/%,$(LATE_KIT_DIR)/lib/%,$(SLOW_LIBS))
ECO1_SYNTH_DONT_USE := $(SYNTH_DONT_USE) $(LATE_BANNED_CELLS)
ECO1_SYNTH_SETTINGS := top=$(TOP) window_depth=$(WINDOW_DEPTH) threads=$(THREADS) dont_use=$(ECO1_SYNTH_DONT_USE) $(TOOL_VERSIONS)
ECO1_SYNTH_ENV := TOP=$(TOP) SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) THREADS=$(THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) SDC_FUNC=$(SDC_FUNC) SYNTH_LIBS="$(LATE_SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	DONT_USE_CELLS="$(ECO1_SYNTH_DONT_USE)" RTL_FILES="$(ECO1_RTL_FILES)"

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_RTL_STAMP) $(SDC_FUNC) tools/synth.tcl $(LATE_KIT) $(MACRO_LIBS) FORCE
	$(call content_stamp,$(ECO1_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LATE_SLOW_LIBS) $(MACRO_LIBS),$(ECO1_SYNTH_SETTINGS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(TOP) on the late kit, log in $(ECO1_SYNTH_DIR)/synth.log"
	@$(ECO1_SYNTH_ENV) $(SYNTH_CMD) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@head -4 $(ECO1_SYNTH_DIR)/results.txt

# ECO on the late layout
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_FINAL := $(addprefix $(ECO1_LAYOUT_DIR)/final.,odb def v)
ECO1_ENV := LATE_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO1_LAYOUT_DIR=$(ECO1_LAYOUT_DIR) LATE_KIT_DIR=$(LATE_KIT_DIR) \
	LATE_BANNED_CELLS="$(ECO_BANNED)" THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SCAN_EN_FREE=1

$(ECO1_FINAL) &: flow/eco1.tcl flow/settings.tcl $(LATE_KIT) $(ECO_LAYOUT_DIR)/final.odb $(SDC_FUNC)
	@mkdir -p $(ECO1_LAYOUT_DIR)/logs
	$(ECO1_ENV) $(PNR) -exit flow/eco1.tcl > $(ECO1_LAYOUT_DIR)/logs/eco1.log 2>&1 \
		|| { tail -30 $(ECO1_LAYOUT_DIR)/logs/eco1.log; exit 1; }
	@grep -A3 '^After the change' $(ECO1_LAYOUT_DIR)/reports/eco1.rpt

$(ECO1_LAYOUT_DIR)/final.gds: $(ECO1_LAYOUT_DIR)/final.def flow/layout.mk
	$(MAKE) VARIANT=eco1 -o $(ECO1_LAYOUT_DIR)/final.def -B $@

# Netlist and RTL change, as unified diffs, for the hand-off
ECO1_PATCH := $(ECO1_DIR)/$(DESIGN).eco1.patch

eco1-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO_LAYOUT_DIR)/final.v $(ECO1_LAYOUT_DIR)/final.v
	diff -u --label late/final.v --label eco1/final.v $^ > $@.tmp; test $$? -le 1
	@mv -f $@.tmp $@
	@echo "$@: $$(grep -c '^-[^-]' $@) lines out, $$(grep -c '^+[^+]' $@) lines in"

# Equivalence of the ECO's netlist with the patched RTL, with the hints of its synthesis
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv
ECO1_EQUIV_ENV := TOP=$(TOP) WINDOW_DEPTH=$(WINDOW_DEPTH) RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_LIBS="$(LATE_SLOW_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DIR=$(ECO1_SYNTH_DIR) THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS)

eco1-equiv: $(ECO1_EQUIV_DIR)/pass

$(ECO1_EQUIV_DIR)/pass: $(ECO1_RTL_STAMP) $(ECO1_SYNTH_NETLIST) $(ECO1_LAYOUT_DIR)/final.v tools/equiv.sh \
		tools/equiv_job.yaml scripts/remove_ports.tcl
	@rm -f $@
	@mkdir -p $(@D)
	@echo "equivalence of $(ECO1_LAYOUT_DIR)/final.v with the patched RTL, log in $(@D)/equiv.log"
	@$(ECO1_EQUIV_ENV) $(EQUIV_CMD) $(ECO1_LAYOUT_DIR)/final.v $(@D) > $(@D)/equiv.log 2>&1 \
		|| { tail -20 $(@D)/equiv.log; exit 1; }
	@tail -1 $(@D)/equiv.log
	@touch $@

# Changes against the late layout (0.5%, every touched cell listed), and against the base as the
# late update counts them (no banned cell, 8% of the others)
ECO1_LIMIT_PCT := 0.5

eco1-check: $(ECO1_LAYOUT_DIR)/reports/eco1_changes.txt

$(ECO1_LAYOUT_DIR)/reports/eco1_changes.txt: scripts/eco_changes.py $(ECO_LAYOUT_DIR)/final.def \
		$(BASE_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.def
	@rm -f $@
	@echo "Against the late layout" > $@.tmp
	$(ECO_CHANGES) --base $(ECO_LAYOUT_DIR)/final.def --late $(ECO1_LAYOUT_DIR)/final.def --limit $(ECO1_LIMIT_PCT) \
		--list $(ECO1_LAYOUT_DIR)/reports/eco1_cells.txt >> $@.tmp || { cat $@.tmp; exit 1; }
	@echo "\nAgainst the base layout" >> $@.tmp
	$(ECO_CHANGES) --base $(BASE_LAYOUT_DIR)/final.def --late $(ECO1_LAYOUT_DIR)/final.def \
		--list $(ECO1_LAYOUT_DIR)/reports/eco1_cells_base.txt >> $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The check must fail on each broken copy in tests/cases/eco1. A case gets its scratch folder with
# a copy of the eco1 DEF, and the late DEF to read, and names the comparison that must fail.
ECO1_CASES := $(wildcard tests/cases/eco1/*.sh)

eco1-check-test: scripts/eco_changes.py $(BASE_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.def
	@test -n "$(ECO1_CASES)" || { echo "no cases in tests/cases/eco1" >&2; exit 1; }
	@for case in $(ECO1_CASES); do \
		scratch=$(ECO1_LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp $(ECO1_LAYOUT_DIR)/final.def $$scratch/eco1.def; \
		sh $$case $$scratch $(ECO_LAYOUT_DIR)/final.def || exit 1; \
		against=; message=; \
		. $$scratch/expect; \
		case $$against in \
		late) $(ECO_CHANGES) --base $(ECO_LAYOUT_DIR)/final.def --late $$scratch/eco1.def --limit $(ECO1_LIMIT_PCT) \
			> $$scratch/check.log 2>&1;; \
		base) $(ECO_CHANGES) --base $(BASE_LAYOUT_DIR)/final.def --late $$scratch/eco1.def > $$scratch/check.log 2>&1;; \
		*) echo "$$case: no comparison named '$$against'"; exit 1;; \
		esac; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the check against $$against did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails against $$against as it should ($$message)"; \
		rm -f $$scratch/eco1.def; \
	done

eco1-picture: $(ECO1_LAYOUT_DIR)/changes.png

$(ECO1_LAYOUT_DIR)/changes.png: eco/changes_picture.py $(ECO1_LAYOUT_DIR)/reports/eco1_changes.txt
	klayout -zz -rd layout=$(ECO1_LAYOUT_DIR)/final.def -rd cells=$(ECO1_LAYOUT_DIR)/reports/eco1_cells.txt \
		-rd lefs="$(GDS_LEFS)" -rd out=$@ -r eco/changes_picture.py

endif
