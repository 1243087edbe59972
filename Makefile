# Implementation of llme_slice: synthesis, layout, equivalence and sign-off

DESIGN := llme_slice
TOP := llme_slice
VARIANT ?= base
THREADS ?= 8
# The window depth is the RTL's own default, so every netlist matches the RTL that sign-off reads
WINDOW_DEPTH := $(shell sed -n 's/.*parameter int WINDOW_DEPTH = \([0-9]*\).*/\1/p' rtl/llme_slice.sv)

BUILD_DIR := build/$(VARIANT)
SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.DEFAULT_GOAL := synth
.PHONY: synth place equiv early check model ci signoff kit FORCE
FORCE:

include tools/tools.mk

# A stage reruns only when the content of its inputs changes. Its stamp holds the sums of its input
# files and its settings, and is rewritten only when they differ from the last run.
# Usage in a recipe: $(call content_stamp,FILES,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# RTL, as listed in design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit
# Run-time copies of the installed ASAP7 Liberty, unpacked, at the slow corner for synthesis
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_DIR := build/kit
kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_$(1)_nldm_211120.lib \
	INVBUF_$(vt)_$(1)_nldm_220122.lib AO_$(vt)_$(1)_nldm_211120.lib OA_$(vt)_$(1)_nldm_211120.lib \
	SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIBS := $(call kit_libs,SS)
MACRO_LIBS := $(addprefix $(KIT_SOURCE)/,fakeram_256x64.lib fakeram7_128x64.lib fakeram7_64x256.lib fakeregfile_64x64.lib)

kit: $(SLOW_LIBS)

$(KIT_DIR)/%.lib: $(KIT_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv -f $@.tmp $@

$(KIT_DIR)/%.lib: $(KIT_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Testbench
# The locked bench and reference model predate the quantity guard, so every run uses a copy of them
# with tests/bench/quantity_guard_tb.patch applied, which adds the guard's run.
BENCH_DIR := build/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_PATCH := tests/bench/quantity_guard_tb.patch
BENCH_DESIGN := $(BENCH_DIR)/design.json
BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
BENCH_TESTS := +test=quantity_guard

.PHONY: bench-src
bench-src: $(BENCH_DESIGN)

# The patch must apply exactly, with no fuzz, to the locked files
$(BENCH_DESIGN): design.json $(BENCH_FILES) $(BENCH_PATCH) scripts/patched_design.py
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp --parents $(BENCH_FILES) $(BENCH_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(BENCH_SRC) < $(BENCH_PATCH)
	python3 scripts/patched_design.py design.json $(BENCH_SRC) $(BENCH_TESTS) > $@.tmp
	@mv -f $@.tmp $@

# Cells
# The late kit update bans these. The base is built on the installed kit as it ships and may use
# them, and the ECO of flow/eco.mk replaces every instance of them.
LATE_BANNED_CELLS := FAx1_* HAxp5_* MAJx2_* MAJx3_* MAJIxp5_* AOI333xp33_* OAI333xp33_* AO333x*_* OA333x*_* \
	INVxp33_* INVxp67_* HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_* CKINVDCx5p33_* CKINVDCx6p67_* CKINVDCx9p33_*

# Cells that synthesis may not use, each for a reason of its own:
# - RVT (*_ASAP7_75t_R): too slow for 900 MHz at SS; the RVT Liberty stays read for the SDC's
#   port drivers
# - DFFHQx4, DFFLQx4: flops with no scan twin that keeps their pins (the layout swaps each flop
#   for its SDFH twin after the floorplan, and SDFH has only QN)
# - DHLx, DLLx: latches, which the design has none of and scan could not chain
# - SDF*: the scan flops themselves, which only the layout's swap places
SYNTH_DONT_USE := *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SETTINGS := top=$(TOP) window_depth=$(WINDOW_DEPTH) threads=$(THREADS) dont_use=$(SYNTH_DONT_USE) $(TOOL_VERSIONS)
SYNTH_ENV := TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) THREADS=$(THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) SDC_FUNC=$(SDC_FUNC) SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)"

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(TOP), WINDOW_DEPTH $(WINDOW_DEPTH), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh scripts/slvt_share.tcl $@ 100 > $(SYNTH_DIR)/slvt.txt
	@head -4 $(SYNTH_DIR)/results.txt; cat $(SYNTH_DIR)/slvt.txt

# Layout, floorplan to detailed placement
# flow/layout.mk reads BUILD_DIR, THREADS, SYNTH_NETLIST, SDC_FUNC, SDC_SHIFT and PNR, and writes each
# stage to $(LAYOUT_DIR)/STAGE.odb, with a DEF and a Verilog netlist for the stages that others read.
include flow/layout.mk
include flow/eco.mk
include flow/handoff.mk

place: layout

# The stage that equivalence and the early sign-off read. CI runs them at global placement, and
# the spare report after detailed placement, once the spares are legal.
LAYOUT_LAST ?= 7_detail_place

# Equivalence
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_NETLIST := $(LAYOUT_DIR)/$(LAYOUT_LAST).v
EQUIV_ENV := TOP=$(TOP) WINDOW_DEPTH=$(WINDOW_DEPTH) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS)
EQUIV_INPUTS := design.json $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml scripts/remove_ports.tcl \
	$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) $(LAYOUT_DIR)/$(LAYOUT_LAST).odb FORCE
	$(call content_stamp,$(EQUIV_INPUTS) $(EQUIV_NETLIST),window_depth=$(WINDOW_DEPTH) threads=$(THREADS) $(TOOL_VERSIONS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(EQUIV_DIR)/equiv.log"
	@$(EQUIV_ENV) $(EQUIV_CMD) $(EQUIV_NETLIST) $(EQUIV_DIR) > $(EQUIV_DIR)/equiv.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log
	@touch $@

# Early sign-off: constraints and taps of the placed design
EARLY_DIR := $(BUILD_DIR)/early
EARLY_DEF := $(LAYOUT_DIR)/$(LAYOUT_LAST).def
EARLY_INPUTS := $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml design.json $(SDC_FUNC) $(SDC_SHIFT)

early: $(EARLY_DIR)/pass

$(EARLY_DIR)/inputs.sha256: $(EARLY_INPUTS) $(LAYOUT_DIR)/$(LAYOUT_LAST).odb FORCE
	$(call content_stamp,$(EARLY_INPUTS) $(EARLY_DEF),variant=$(VARIANT))

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sha256
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(EARLY_DEF) > $(EARLY_DIR)/early.log 2>&1 \
		|| { tail -30 $(EARLY_DIR)/early.log; exit 1; }
	@tail -1 $(EARLY_DIR)/early.log
	@touch $@

# Floorplan and scan targets of the placed design
check: layout-check

# Scan flush and four-state reset checks
include tests/checks.mk

# Protocol models, outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

# What CI runs on every landing. The function checks (eight at a time, since the mutant check
# alone took 10 minutes) run beside synthesis, placement and the checks of the placed design,
# which do not depend on them.
.PHONY: ci-function ci-implementation
ci:
	$(MAKE) -j 1 bench-src late-kit
	$(MAKE) -j 2 ci-function ci-implementation

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

ci-implementation:
	$(MAKE) -j 1 synth
	$(MAKE) -j 1 layout-7_detail_place
	$(MAKE) -j 1 equiv early check scan-flush reset-check latency-check checks-test layout-check-test mutant-trace mutant-trace-test report-bound-test report-room-faults clock-gating-report clock-gating-report-test spare-report-test LAYOUT_LAST=6_global_place
	$(MAKE) -j 1 spare-report LAYOUT_LAST=7_detail_place

# Sign-off from a clean checkout: every level to GDS, the late kit by ECO, and the hand-off views
# of each
.PHONY: signoff-base signoff-late
signoff: signoff-base signoff-late

signoff-base:
	$(MAKE) bench-src synth layout-final
	$(MAKE) equiv check scan-flush reset-check latency-check port-skew-check layout-check-test mutant-trace mutant-trace-test report-bound-test clock-gating-report clock-gating-report-test spare-report spare-report-test quantity-guard-faults report-room-faults LAYOUT_LAST=final
	tclsh scripts/slvt_share.tcl $(LAYOUT_DIR)/final.v
	signoff run $(SIGNOFF_CONFIG) -j 6 --record

signoff-late: signoff-base
	$(MAKE) eco eco-check VARIANT=late
	$(MAKE) late-checks
	signoff run $(SIGNOFF_CONFIG) -D variant=late -j 6 --record
	$(MAKE) handoff handoff-check-test eco-check-test HANDOFF_VARIANTS="base late"
