# Late kit update, and the ECO that takes it on the routed base layout

LATE_KIT_DIR := build/kit-late
LATE_KIT := $(LATE_KIT_DIR)/manifest.txt
BASE_LAYOUT_DIR := build/base/layout
ECO_LAYOUT_DIR := build/late/layout
ECO_FINAL := $(addprefix $(ECO_LAYOUT_DIR)/final.,odb def v)
ECO_BANNED := $(LATE_BANNED_CELLS)
# Quoted, so that the shell expands no pattern
ECO_BANNED_ARGS := $(foreach pattern,$(ECO_BANNED),'$(pattern)')

.PHONY: late-kit eco eco-check eco-check-test eco-equiv eco-patch eco-picture

# Late kit
late-kit: $(LATE_KIT)

$(LATE_KIT_DIR)/inputs.sha256: scripts/late_kit.py FORCE
	$(call content_stamp,scripts/late_kit.py,banned=$(ECO_BANNED) kit=$(FLOW_HOME)/platforms/asap7)

$(LATE_KIT): $(LATE_KIT_DIR)/inputs.sha256
	python3 scripts/late_kit.py --kit $(FLOW_HOME)/platforms/asap7 --out $(LATE_KIT_DIR) --banned $(ECO_BANNED_ARGS)

# The late variant's layout comes from the ECO alone, never from its own synthesis and stages.
# Its rules therefore run in the base variant, which owns the start layout, and a call for the
# late variant is passed on to it.
ifeq ($(VARIANT),late)
eco eco-check eco-check-test eco-equiv eco-patch eco-picture:
	$(MAKE) $@ VARIANT=base
else

eco: $(ECO_LAYOUT_DIR)/final.gds eco-patch eco-check eco-equiv eco-picture

# ECO
ECO_ENV := BASE_LAYOUT_DIR=$(BASE_LAYOUT_DIR) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) LATE_KIT_DIR=$(LATE_KIT_DIR) \
	BANNED_LIB_DIR=build/late/banned_lib LATE_BANNED_CELLS="$(ECO_BANNED)" THREADS=$(THREADS) \
	SDC_FUNC=$(SDC_FUNC) SCAN_EN_FREE=1

$(ECO_FINAL) &: flow/eco.tcl flow/settings.tcl $(LATE_KIT) $(BASE_LAYOUT_DIR)/final.odb $(SDC_FUNC)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(ECO_ENV) $(PNR) -exit flow/eco.tcl > $(ECO_LAYOUT_DIR)/logs/eco.log 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_DIR)/logs/eco.log; exit 1; }
	@grep -A3 '^After the ECO' $(ECO_LAYOUT_DIR)/reports/eco.rpt

# GDS, by the layout's own rule in the late variant. -o keeps that call from remaking the DEF
# through the late variant's stages, which do not exist, and -B remakes the GDS even though -o
# makes the DEF look old.
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/layout.mk
	$(MAKE) VARIANT=late -o $(ECO_LAYOUT_DIR)/final.def -B $@

# Netlist change against the base, as a unified diff, for the hand-off
ECO_PATCH := build/late/$(DESIGN).eco.patch

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(BASE_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.v
	diff -u --label base/final.v --label late/final.v $^ > $@.tmp; test $$? -le 1
	@mv -f $@.tmp $@
	@echo "$@: $$(grep -c '^-[^-]' $@) lines out, $$(grep -c '^+[^+]' $@) lines in"

# Equivalence of the ECO's netlist with the RTL, by the equiv rule of the Makefile on the base
# variant, which owns the synthesis that the proof takes its hints from
eco-equiv: $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) equiv LAYOUT_LAST=final EQUIV_NETLIST=$(ECO_LAYOUT_DIR)/final.v EQUIV_DIR=build/late/equiv

# Changes against the base layout
ECO_CHANGES = python3 scripts/eco_changes.py --lef $(GDS_LEFS) --banned $(ECO_BANNED_ARGS)

eco-check: $(ECO_LAYOUT_DIR)/reports/eco_changes.txt

$(ECO_LAYOUT_DIR)/reports/eco_changes.txt: scripts/eco_changes.py $(BASE_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def
	@rm -f $@
	$(ECO_CHANGES) --base $(BASE_LAYOUT_DIR)/final.def --late $(ECO_LAYOUT_DIR)/final.def \
		--list $(ECO_LAYOUT_DIR)/reports/eco_cells.txt > $@.tmp \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# Where the ECO changed cells: swaps, rebuilt cells and repair
eco-picture: $(ECO_LAYOUT_DIR)/changes.png

$(ECO_LAYOUT_DIR)/changes.png: eco/changes_picture.py $(ECO_LAYOUT_DIR)/reports/eco_changes.txt
	klayout -zz -rd layout=$(ECO_LAYOUT_DIR)/final.def -rd cells=$(ECO_LAYOUT_DIR)/reports/eco_cells.txt \
		-rd lefs="$(GDS_LEFS)" -rd out=$@ -r eco/changes_picture.py

# The check must fail on each broken copy in tests/cases/eco. A case gets its scratch folder, with a
# copy of the ECO's DEF, and the base DEF to read.
ECO_CASES := $(wildcard tests/cases/eco/*.sh)

eco-check-test: scripts/eco_changes.py $(BASE_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def
	@test -n "$(ECO_CASES)" || { echo "no cases in tests/cases/eco" >&2; exit 1; }
	@for case in $(ECO_CASES); do \
		scratch=$(ECO_LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp $(ECO_LAYOUT_DIR)/final.def $$scratch/late.def; \
		sh $$case $$scratch $(BASE_LAYOUT_DIR)/final.def || exit 1; \
		message=; \
		. $$scratch/expect; \
		$(ECO_CHANGES) --base $(BASE_LAYOUT_DIR)/final.def --late $$scratch/late.def > $$scratch/check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the check did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
		rm -f $$scratch/late.def; \
	done

endif
