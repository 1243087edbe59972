# Layout stages from floorplan to the final views, one checkpoint each

LAYOUT_DIR := $(BUILD_DIR)/layout
LAYOUT_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_detail_place \
	8_clock_tree 9_global_route 10_detail_route
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl

# The layout times scan_en as an input, so that shift paths are repaired in the same run.
LAYOUT_ENV := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SCAN_EN_FREE=1

.PHONY: layout layout-final layout-reports layout-picture layout-check layout-check-test
layout: $(LAYOUT_DIR)/7_detail_place.odb layout-picture

$(LAYOUT_DIR)/1_floorplan.odb: flow/1_floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST)
$(LAYOUT_DIR)/2_macros.odb: flow/2_macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_pins.odb: flow/3_pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_macros.odb
$(LAYOUT_DIR)/4_grid.odb: flow/4_grid.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_pins.odb
$(LAYOUT_DIR)/5_scan_swap.odb: flow/5_scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_grid.odb
$(LAYOUT_DIR)/6_global_place.odb: flow/6_global_place.tcl flow/spares.tcl flow/spare_plan.py $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_scan_swap.odb $(SDC_FUNC)
$(LAYOUT_DIR)/7_detail_place.odb: flow/7_detail_place.tcl flow/clock_gating.tcl flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_global_place.odb $(SDC_FUNC)
$(LAYOUT_DIR)/8_clock_tree.odb: flow/8_clock_tree.tcl flow/clock_gating.tcl flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_detail_place.odb $(SDC_FUNC)
$(LAYOUT_DIR)/9_global_route.odb: flow/9_global_route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_clock_tree.odb $(SDC_FUNC)
$(LAYOUT_DIR)/10_detail_route.odb: flow/10_detail_route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/9_global_route.odb $(SDC_FUNC)

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(LAYOUT_STAGES))): $(LAYOUT_DIR)/%.odb:
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) -exit flow/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/$*.log; exit 1; }

$(addprefix layout-,$(LAYOUT_STAGES)): layout-%: $(LAYOUT_DIR)/%.odb

# Fill and the final database, DEF and netlist
LAYOUT_FINAL := $(addprefix $(LAYOUT_DIR)/final.,odb def v)

layout-final: $(LAYOUT_DIR)/final.gds layout-reports $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/congestion.png \
	$(LAYOUT_DIR)/overview.png $(LAYOUT_DIR)/spares.png

$(LAYOUT_FINAL) &: flow/11_finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/10_detail_route.odb
	$(LAYOUT_ENV) $(PNR) -exit flow/11_finish.tcl > $(LAYOUT_DIR)/logs/11_finish.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/11_finish.log; exit 1; }

# GDS: the DEF merged with the cells' layout by KLayout
# The .lyt's LEF paths count from the DEF's folder, and a DEF streamed with the wrong ones loses
# its vias with a warning only, so a run-time copy names every LEF by its full path. The kit has
# no layout for the SRAM macros, which stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef \
	fakeram7_64x256.lef fakeregfile_64x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/layout.mk
	@mkdir -p $(LAYOUT_DIR)/gds
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(LAYOUT_DIR)/gds/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(LAYOUT_DIR)/gds/asap7.lyt -rd out_file=$(LAYOUT_DIR)/gds/$(@F) \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	mv -f $(LAYOUT_DIR)/gds/$(@F) $@

# Timing, clock and port-register reports of the routed design, one corner a session, in
# functional mode with scan_en held at 0 as sign-off reads it
REPORT_ENV := $(filter-out SCAN_EN_FREE=1,$(LAYOUT_ENV))

layout-reports: $(LAYOUT_DIR)/reports/12_reports_SS.rpt $(LAYOUT_DIR)/reports/12_reports_FF.rpt

$(LAYOUT_DIR)/reports/12_reports_%.rpt: flow/12_reports.tcl flow/port_skew.tcl flow/clock_gating.tcl $(LAYOUT_COMMON) \
		$(LAYOUT_DIR)/final.odb $(SDC_FUNC)
	$(REPORT_ENV) REPORT_CORNER=$* $(PNR) -exit flow/12_reports.tcl > $(LAYOUT_DIR)/logs/12_reports_$*.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/12_reports_$*.log; exit 1; }

# Pictures, drawn by OpenROAD and cut to an 8-bit palette to stay small
# Usage in a recipe: $(call layout_picture,DEF,VIEW[,PALETTE_OPTIONS])
define layout_picture
QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(1) LAYOUT_VIEW=$(2) \
	LAYOUT_PICTURE=$@.full.png openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	> $(LAYOUT_DIR)/logs/$(basename $(@F))_picture.log 2>&1 \
	|| { tail -20 $(LAYOUT_DIR)/logs/$(basename $(@F))_picture.log; exit 1; }
klayout -zz -rd src=$@.full.png -rd dst=$@ $(3) -r flow/png_palette.py
endef

layout-picture: $(LAYOUT_DIR)/7_detail_place.png

$(LAYOUT_DIR)/7_detail_place.png: scripts/layout_picture.tcl flow/png_palette.py $(LAYOUT_DIR)/7_detail_place.odb
	$(call layout_picture,$(LAYOUT_DIR)/7_detail_place.def,placed)

$(LAYOUT_DIR)/final.png: scripts/layout_picture.tcl flow/png_palette.py $(LAYOUT_DIR)/final.def
	$(call layout_picture,$(LAYOUT_DIR)/final.def,routed)

# Spare clusters by number on the placed layout
$(LAYOUT_DIR)/spares.png: scripts/layout_picture.tcl flow/png_palette.py $(LAYOUT_DIR)/7_detail_place.odb
	$(call layout_picture,$(LAYOUT_DIR)/7_detail_place.def,spares)

$(LAYOUT_DIR)/congestion.png: scripts/layout_picture.tcl flow/png_palette.py flow/settings.tcl \
		$(LAYOUT_DIR)/9_global_route.odb
	$(call layout_picture,$(LAYOUT_DIR)/9_global_route.def,congestion)

# The README's picture: macros, rows, channels and pin groups of the final layout
$(LAYOUT_DIR)/overview.png: scripts/layout_picture.tcl flow/png_palette.py flow/settings.tcl \
		$(LAYOUT_DIR)/final.def
	$(call layout_picture,$(LAYOUT_DIR)/final.def,overview,-rd palette=frequent)

# Floorplan and scan targets, on the scan netlist at the floorplan and on the last stage run
LAYOUT_LAST ?= 7_detail_place
CHECK_LAYOUT = openroad -no_init -no_splash -exit scripts/check_layout.tcl

layout-check: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/$(LAYOUT_LAST).odb
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/5_scan_swap.def CHECK_STAGE=floorplan $(CHECK_LAYOUT)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/$(LAYOUT_LAST).def CHECK_STAGE=placed $(CHECK_LAYOUT)

# The check must fail on each broken copy in tests/cases/layout
LAYOUT_CASES := $(wildcard tests/cases/layout/*.sh)

layout-check-test: $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/$(LAYOUT_LAST).odb
	@for case in $(LAYOUT_CASES); do \
		scratch=$(LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp flow/settings.tcl $$scratch/settings.tcl; \
		cp $(LAYOUT_DIR)/5_scan_swap.def $$scratch/floorplan.def; \
		cp $(LAYOUT_DIR)/$(LAYOUT_LAST).def $$scratch/placed.def; \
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

# Cell counts of each stage database, from the synthesis netlist as the floorplan reads it to
# the final layout (run record layout-growth-01). Missing stages are not built.
STAGE_CELLS := 1_floorplan 5_scan_swap 6_global_place 7_detail_place 8_clock_tree 9_global_route \
	10_detail_route final

.PHONY: stage-cells
stage-cells: | $(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(STAGE_CELLS)))
	@for stage in $(STAGE_CELLS); do \
		counts=$$(STAGE_DB=$(LAYOUT_DIR)/$$stage.odb $(PNR) -exit scripts/stage_cells.tcl 2>&1) \
			|| { echo "$$counts"; exit 1; }; \
		echo "$$counts" | grep '^stage '; \
	done
