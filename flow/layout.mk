# Layout stages from floorplan to detailed placement, one checkpoint each

LAYOUT_DIR := $(BUILD_DIR)/layout
LAYOUT_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_detail_place
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl

# The layout times scan_en as an input, so that shift paths are repaired in the same run.
LAYOUT_ENV := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SCAN_EN_FREE=1

.PHONY: layout layout-picture layout-check layout-check-test
layout: $(LAYOUT_DIR)/7_detail_place.odb layout-picture

$(LAYOUT_DIR)/1_floorplan.odb: flow/1_floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST)
$(LAYOUT_DIR)/2_macros.odb: flow/2_macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_pins.odb: flow/3_pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_macros.odb
$(LAYOUT_DIR)/4_grid.odb: flow/4_grid.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_pins.odb
$(LAYOUT_DIR)/5_scan_swap.odb: flow/5_scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_grid.odb
$(LAYOUT_DIR)/6_global_place.odb: flow/6_global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_scan_swap.odb $(SDC_FUNC)
$(LAYOUT_DIR)/7_detail_place.odb: flow/7_detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_global_place.odb $(SDC_FUNC)

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(LAYOUT_STAGES))): $(LAYOUT_DIR)/%.odb:
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) -exit flow/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/$*.log; exit 1; }

$(addprefix layout-,$(LAYOUT_STAGES)): layout-%: $(LAYOUT_DIR)/%.odb

# Pictures
layout-picture: $(LAYOUT_DIR)/7_detail_place.png

$(LAYOUT_DIR)/7_detail_place.png: scripts/layout_picture.tcl $(LAYOUT_DIR)/7_detail_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/7_detail_place.def \
		LAYOUT_PICTURE=$@ openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		> $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# Floorplan and scan targets, on the scan netlist at the floorplan and on the last stage run
LAYOUT_LAST ?= 7_detail_place
CHECK_LAYOUT = openroad -no_init -no_splash -exit scripts/check_layout.tcl

layout-check: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/$(LAYOUT_LAST).odb
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/5_scan_swap.def CHECK_STAGE=floorplan $(CHECK_LAYOUT)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/$(LAYOUT_LAST).def CHECK_STAGE=placed $(CHECK_LAYOUT)

# The check must fail on each broken copy in tests/cases/layout
LAYOUT_CASES := $(wildcard tests/cases/layout/*.sh)

layout-check-test: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/7_detail_place.odb
	@for case in $(LAYOUT_CASES); do \
		scratch=$(LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp flow/settings.tcl $$scratch/settings.tcl; \
		cp $(LAYOUT_DIR)/5_scan_swap.def $$scratch/floorplan.def; \
		cp $(LAYOUT_DIR)/7_detail_place.def $$scratch/placed.def; \
		sh $$case $$scratch || exit 1; \
		. $$scratch/expect; \
		LAYOUT_SETTINGS=$$scratch/settings.tcl LAYOUT_DEF=$$scratch/$$stage.def CHECK_STAGE=$$stage \
			$(CHECK_LAYOUT) > $$scratch/check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the check did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
	done; \
	test -n "$(LAYOUT_CASES)"
