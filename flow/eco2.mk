# Release 1.5: the quantity guard, a metal-only fix on the late variant's routed layout
#
# The RTL stays as released. eco/quantity_guard_rtl.patch is the change of the RTL and
# eco/quantity_guard_tb.patch that of the testbench and reference model; make applies both to a
# copy of rtl/ and tb/ under build/eco2/src and never edits rtl/ or tb/. Like the late variant,
# eco2 has no synthesis or layout stages of its own: its rules run in the base variant, and a call
# for the eco2 variant is passed on to it.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_PATCH := eco/quantity_guard_rtl.patch
ECO2_TB_PATCH := tests/bench/quantity_guard_tb.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
# Bench runs that the patched bench adds
ECO2_TESTS := +test=quantity_guard

ECO2_RTL_STAMP := $(ECO2_SRC)/rtl/patched

.PHONY: eco2-src eco2-synth eco2 eco2-digest eco2-digest-test eco2-check eco2-check-test eco2-equiv eco2-patch eco2-picture

eco2-src: $(ECO2_DESIGN)

# The patches must apply exactly, with no fuzz, to the released files
$(ECO2_RTL_STAMP): $(RTL_FILES) $(ECO2_RTL_PATCH)
	rm -rf $(ECO2_SRC)/rtl
	mkdir -p $(ECO2_SRC)
	cp --parents $(RTL_FILES) $(ECO2_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_RTL_PATCH)
	@touch $@

$(ECO2_DESIGN): design.json $(ECO2_RTL_STAMP) $(BENCH_FILES) $(ECO2_TB_PATCH) scripts/patched_design.py
	rm -rf $(ECO2_SRC)/tb
	cp --parents $(BENCH_FILES) $(ECO2_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_TB_PATCH)
	python3 scripts/patched_design.py design.json $(ECO2_SRC) $(ECO2_TESTS) > $@.tmp
	@mv -f $@.tmp $@
	@echo "$(ECO2_SRC): RTL and bench as released, with $(ECO2_RTL_PATCH) and $(ECO2_TB_PATCH)"

ifneq ($(VARIANT),eco2)

# The patched RTL synthesized again, on the late kit's Liberty only, for equivalence
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v
LATE_SLOW_LIBS := $(patsubst $(KIT_DIR)/%,$(LATE_KIT_DIR)/lib/%,$(SLOW_LIBS))
ECO2_SYNTH_DONT_USE := $(SYNTH_DONT_USE) $(LATE_BANNED_CELLS)
ECO2_SYNTH_SETTINGS := top=$(TOP) window_depth=$(WINDOW_DEPTH) threads=$(THREADS) dont_use=$(ECO2_SYNTH_DONT_USE) $(TOOL_VERSIONS)
ECO2_SYNTH_ENV := TOP=$(TOP) SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) THREADS=$(THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) SDC_FUNC=$(SDC_FUNC) SYNTH_LIBS="$(LATE_SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	DONT_USE_CELLS="$(ECO2_SYNTH_DONT_USE)" RTL_FILES="$(ECO2_RTL_FILES)"

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_RTL_STAMP) $(SDC_FUNC) tools/synth.tcl $(LATE_KIT) $(MACRO_LIBS) FORCE
	$(call content_stamp,$(ECO2_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LATE_SLOW_LIBS) $(MACRO_LIBS),$(ECO2_SYNTH_SETTINGS))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(TOP) on the late kit, log in $(ECO2_SYNTH_DIR)/synth.log"
	@$(ECO2_SYNTH_ENV) $(SYNTH_CMD) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@head -4 $(ECO2_SYNTH_DIR)/results.txt

# The released base. The fix must be drawn on release 1.4's late layout, so the rebuilt late
# layout's instances, masters, places and orientations must give the committed digest.
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_DIGEST := eco/late_base_layers.digest

eco2-digest: $(ECO2_LAYOUT_DIR)/digest.pass

$(ECO2_LAYOUT_DIR)/digest.pass: scripts/base_digest.py $(ECO2_DIGEST) $(ECO_LAYOUT_DIR)/final.def
	@rm -f $@
	@mkdir -p $(@D)
	python3 scripts/base_digest.py $(ECO_LAYOUT_DIR)/final.def --check $(ECO2_DIGEST)
	@touch $@

# The digest check must fail on each changed copy of the late DEF in tests/cases/digest
DIGEST_CASES := $(wildcard tests/cases/digest/*.sh)

eco2-digest-test: scripts/base_digest.py $(ECO2_DIGEST) $(ECO_LAYOUT_DIR)/final.def
	@test -n "$(DIGEST_CASES)" || { echo "no cases in tests/cases/digest" >&2; exit 1; }
	@for case in $(DIGEST_CASES); do \
		scratch=$(ECO2_LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp $(ECO_LAYOUT_DIR)/final.def $$scratch/late.def; \
		sh $$case $$scratch || { echo "$$case: could not change the layout"; exit 1; }; \
		message=; \
		. $$scratch/expect; \
		python3 scripts/base_digest.py $$scratch/late.def --check $(ECO2_DIGEST) > $$scratch/check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || [ -z "$$message" ] || ! grep -q "$$message" $$scratch/check.log; then \
			echo "$$case: the digest check did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
		rm -f $$scratch/late.def; \
	done

# The fix. Its choice of join points and spares runs in one session and the drawing in another.
ECO2_TERMS := $(ECO2_LAYOUT_DIR)/eco2_terms.tcl
ECO2_FINAL := $(addprefix $(ECO2_LAYOUT_DIR)/final.,odb def v)
ECO2_ENV := LATE_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO2_LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LATE_KIT_DIR=$(LATE_KIT_DIR) \
	THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) ECO2_TERMS=$(ECO2_TERMS)

$(ECO2_TERMS): scripts/eco2_terms.py $(ECO2_LAYOUT_DIR)/digest.pass $(ECO_LAYOUT_DIR)/final.v $(ECO2_RTL_STAMP) $(LATE_KIT)
	@mkdir -p $(ECO2_LAYOUT_DIR)/logs
	python3 scripts/eco2_terms.py --netlist $(ECO_LAYOUT_DIR)/final.v --liberty '$(LATE_KIT_DIR)/lib/*_SS_*.lib' \
		--package $(ECO2_SRC)/rtl/llme_pkg.sv --out $@

$(ECO2_FINAL) &: flow/eco2.tcl flow/settings.tcl $(ECO2_TERMS) $(ECO2_LAYOUT_DIR)/digest.pass $(ECO_LAYOUT_DIR)/final.odb \
		$(ECO_LAYOUT_DIR)/reports/12_reports_SS.rpt $(SDC_FUNC)
	@mkdir -p $(ECO2_LAYOUT_DIR)/logs
	ECO2_STEP=choose $(ECO2_ENV) $(PNR) -exit flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_choose.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/logs/eco2_choose.log; exit 1; }
	ECO2_STEP=draw $(ECO2_ENV) $(PNR) -exit flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_draw.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/logs/eco2_draw.log; exit 1; }
	@grep -A30 '^Worst setup slack at SS after' $(ECO2_LAYOUT_DIR)/reports/eco2_draw.rpt

# GDS, by the layout's own rule in the eco2 variant, as for the late variant
$(ECO2_LAYOUT_DIR)/final.gds: $(ECO2_LAYOUT_DIR)/final.def flow/layout.mk
	$(MAKE) VARIANT=eco2 -o $(ECO2_LAYOUT_DIR)/final.def -B $@

eco2: $(ECO2_LAYOUT_DIR)/final.gds eco2-patch eco2-check eco2-equiv eco2-picture

# Netlist change against the late layout, as a unified diff, for the hand-off
ECO2_PATCH := $(ECO2_DIR)/$(DESIGN).eco2.patch

eco2-patch: $(ECO2_PATCH)

$(ECO2_PATCH): $(ECO_LAYOUT_DIR)/final.v $(ECO2_LAYOUT_DIR)/final.v
	diff -u --label late/final.v --label eco2/final.v $^ > $@.tmp; test $$? -le 1
	@mv -f $@.tmp $@
	@echo "$@: $$(grep -c '^-[^-]' $@) lines out, $$(grep -c '^+[^+]' $@) lines in"

# Equivalence of the fix's netlist with the patched RTL, with the hints of its synthesis
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv
ECO2_EQUIV_ENV := TOP=$(TOP) WINDOW_DEPTH=$(WINDOW_DEPTH) RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_LIBS="$(LATE_SLOW_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DIR=$(ECO2_SYNTH_DIR) THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS)

eco2-equiv: $(ECO2_EQUIV_DIR)/pass

$(ECO2_EQUIV_DIR)/pass: $(ECO2_RTL_STAMP) $(ECO2_SYNTH_NETLIST) $(ECO2_LAYOUT_DIR)/final.v tools/equiv.sh \
		tools/equiv_job.yaml scripts/remove_ports.tcl
	@rm -f $@
	@mkdir -p $(@D)
	@echo "equivalence of $(ECO2_LAYOUT_DIR)/final.v with the patched RTL, log in $(@D)/equiv.log"
	@$(ECO2_EQUIV_ENV) $(EQUIV_CMD) $(ECO2_LAYOUT_DIR)/final.v $(@D) > $(@D)/equiv.log 2>&1 \
		|| { tail -20 $(@D)/equiv.log; exit 1; }
	@tail -1 $(@D)/equiv.log
	@touch $@

# Changes against the late layout (every cell kept, the fix's nets and layers, tapped wiring
# kept, spares dont_touch), and against the base as the late update counts them (no banned
# cell, 8% of the others with the used spares)
eco2-check: $(ECO2_LAYOUT_DIR)/reports/eco2_changes.txt

$(ECO2_LAYOUT_DIR)/reports/spare_flags.txt: scripts/spare_flags.tcl $(ECO2_LAYOUT_DIR)/final.odb
	SPARE_DB=$(ECO2_LAYOUT_DIR)/final.odb $(PNR) -exit scripts/spare_flags.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; exit 1; }
	grep -E '^(cell|net) ' $@.log > $@

ECO2_CHANGES = python3 scripts/eco2_changes.py --layers $(ECO2_LAYERS)
ECO2_LAYERS := M1 M2 M3 M4 M5 V1 V2 V3 V4

$(ECO2_LAYOUT_DIR)/reports/eco2_changes.txt: scripts/eco2_changes.py scripts/eco_changes.py $(ECO_LAYOUT_DIR)/final.def \
		$(BASE_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/reports/spare_flags.txt
	@rm -f $@
	@echo "Against the late layout" > $@.tmp
	$(ECO2_CHANGES) --start $(ECO_LAYOUT_DIR)/final.def --fix $(ECO2_LAYOUT_DIR)/final.def \
		--nets $(ECO2_LAYOUT_DIR)/reports/eco2_nets.txt --flags $(ECO2_LAYOUT_DIR)/reports/spare_flags.txt >> $@.tmp \
		|| { cat $@.tmp; exit 1; }
	@echo "\nAgainst the base layout" >> $@.tmp
	$(ECO_CHANGES) --base $(BASE_LAYOUT_DIR)/final.def --late $(ECO2_LAYOUT_DIR)/final.def \
		--used-spares $(ECO2_LAYOUT_DIR)/reports/eco2_spares.txt \
		--list $(ECO2_LAYOUT_DIR)/reports/eco2_cells_base.txt >> $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The change report must fail on each broken copy in tests/cases/eco2. A case gets its scratch
# folder with copies of the fix's DEF, net list and flags.
ECO2_CASES := $(wildcard tests/cases/eco2/*.sh)

eco2-check-test: scripts/eco2_changes.py $(ECO_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/reports/eco2_changes.txt
	@test -n "$(ECO2_CASES)" || { echo "no cases in tests/cases/eco2" >&2; exit 1; }
	@for case in $(ECO2_CASES); do \
		scratch=$(ECO2_LAYOUT_DIR)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp $(ECO2_LAYOUT_DIR)/final.def $$scratch/eco2.def; \
		cp $(ECO2_LAYOUT_DIR)/reports/eco2_nets.txt $$scratch/nets.txt; \
		cp $(ECO2_LAYOUT_DIR)/reports/spare_flags.txt $$scratch/flags.txt; \
		sh $$case $$scratch || { echo "$$case: could not break the inputs"; exit 1; }; \
		message=; \
		. $$scratch/expect; \
		$(ECO2_CHANGES) --start $(ECO_LAYOUT_DIR)/final.def --fix $$scratch/eco2.def --nets $$scratch/nets.txt \
			--flags $$scratch/flags.txt > $$scratch/check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || [ -z "$$message" ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the change report did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
		rm -f $$scratch/eco2.def; \
	done

# Where the fix drew: the changed nets and the clusters of the used spares
eco2-picture: $(ECO2_LAYOUT_DIR)/changes.png

$(ECO2_LAYOUT_DIR)/changes.png: eco/eco2_picture.py $(ECO2_LAYOUT_DIR)/reports/eco2_changes.txt
	klayout -zz -rd layout=$(ECO2_LAYOUT_DIR)/final.def -rd nets=$(ECO2_LAYOUT_DIR)/reports/eco2_nets.txt \
		-rd spares=$(ECO2_LAYOUT_DIR)/reports/eco2_spares.txt -rd lefs="$(GDS_LEFS)" -rd out=$@ -r eco/eco2_picture.py

else

eco2 eco2-digest eco2-digest-test eco2-check eco2-check-test eco2-equiv eco2-patch eco2-picture eco2-synth:
	$(MAKE) $@ VARIANT=base

endif

# The own checks on release 1.5's layout, which flow/eco2.mk draws on the late layout: the late
# variant's set, with the reset and latency checks also on the patched RTL, and the spare report
# with the used spares and unbounded reach. The scan chains are the base's, since the fix adds no
# flip-flop.
ECO2_CHECKS_DIR := build/eco2/checks
ECO2_REPORTS := $(ECO2_LAYOUT_DIR)/reports/12_reports_SS.rpt $(ECO2_LAYOUT_DIR)/reports/12_reports_FF.rpt
ECO2_NETLIST := $(ECO2_LAYOUT_DIR)/final.v

.PHONY: eco2-checks

ifeq ($(VARIANT),eco2)
eco2-checks:
	$(MAKE) $@ VARIANT=base
else
eco2-checks: $(ECO2_REPORTS) $(ECO2_LAYOUT_DIR)/reports/eco2_slack_SS.rpt $(ECO2_LAYOUT_DIR)/reports/eco2_slack_FF.rpt $(ECO2_LAYOUT_DIR)/final.def $(ECO2_RTL_STAMP) $(LAYOUT_DIR)/5_scan_swap.odb $(CELL_MODELS)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/5_scan_swap.def CHECK_STAGE=floorplan $(CHECK_LAYOUT)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(ECO2_LAYOUT_DIR)/final.def CHECK_STAGE=placed $(CHECK_LAYOUT)
	$(call scan_flush,$(ECO2_NETLIST),$(STITCH_LOG),$(ECO2_CHECKS_DIR)/scan_flush,$(CHECK_TIMEOUT))
	$(call reset_check,$(ECO2_RTL_FILES),$(ECO2_CHECKS_DIR)/reset_rtl,--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH))
	$(call reset_check,$(ECO2_SRC)/rtl/llme_pkg.sv $(ECO2_NETLIST),$(ECO2_CHECKS_DIR)/reset_netlist)
	$(call latency_check,$(ECO2_RTL_FILES),$(ECO2_CHECKS_DIR)/latency_rtl,$(LATENCY_BOUND),--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH))
	$(call latency_check,$(ECO2_SRC)/rtl/llme_pkg.sv $(ECO2_NETLIST),$(ECO2_CHECKS_DIR)/latency_netlist,$(LATENCY_BOUND))
	$(call port_skew_check,flow/settings.tcl,$(ECO2_REPORTS))
	tclsh scripts/slvt_share.tcl $(ECO2_NETLIST)
	python3 scripts/spare_report.py --def $(ECO2_LAYOUT_DIR)/final.def --lef $(GDS_LEFS) --mix $(SPARE_MIX) \
		--clocks clk pclk --pclk-flops $(SPARE_PCLK_FLOPS) --used $(ECO2_LAYOUT_DIR)/reports/eco2_spares.txt \
		--out $(ECO2_LAYOUT_DIR)/reports/spares.rpt

# Reports of the eco2 layout, one corner a session, under the late kit
$(ECO2_LAYOUT_DIR)/reports/12_reports_%.rpt: flow/12_reports.tcl flow/port_skew.tcl flow/clock_gating.tcl $(LAYOUT_COMMON) \
		$(ECO2_LAYOUT_DIR)/final.odb $(SDC_FUNC) $(LATE_KIT)
	@mkdir -p $(@D) $(ECO2_LAYOUT_DIR)/logs
	BUILD_DIR=build/eco2 THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) REPORT_LATE_KIT=$(LATE_KIT_DIR) REPORT_CORNER=$* \
		$(PNR) -exit flow/12_reports.tcl > $(ECO2_LAYOUT_DIR)/logs/12_reports_$*.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/logs/12_reports_$*.log; exit 1; }

# Slack through every net that the fix changed, before (on the late layout) and after, at one
# corner a session each
$(ECO2_LAYOUT_DIR)/reports/eco2_slack_%.rpt: flow/eco2_slack.tcl $(ECO2_LAYOUT_DIR)/reports/12_reports_%.rpt \
		$(ECO_LAYOUT_DIR)/reports/12_reports_%.rpt
	@for side in late eco2; do \
		dir=$$([ $$side = late ] && echo $(ECO_LAYOUT_DIR) || echo $(ECO2_LAYOUT_DIR)); \
		SLACK_LAYOUT_DIR=$$dir ECO2_NETS=$(ECO2_LAYOUT_DIR)/reports/eco2_nets.txt LATE_KIT_DIR=$(LATE_KIT_DIR) \
			SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) SLACK_CORNER=$* $(PNR) -exit flow/eco2_slack.tcl \
			> $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_$$side.log 2>&1 \
			|| { tail -20 $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_$$side.log; exit 1; }; \
		grep '^slack ' $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_$$side.log > $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_$$side.txt; \
	done
	@{ echo "Worst $$([ $* = FF ] && echo hold || echo setup) slack at $* through the nets of the fix (ps)"; \
		{ echo "net kind before after"; \
		paste -d' ' $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_late.txt $(ECO2_LAYOUT_DIR)/logs/eco2_slack_$*_eco2.txt \
			| awk '{print $$2, $$3, $$4, $$8}'; } | column -t; } > $@
	@cat $@
endif
