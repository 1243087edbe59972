# Scan flush, four-state reset, latency and port-register skew checks, and the broken inputs that
# each must fail on

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_TIMEOUT ?= 900
CHECK_ENV := THREADS=$(THREADS)

# Cell models
# The kit ships simulation models of its RVT cells only. The LVT and SLVT cells that synthesis
# uses have the same functions and pins, so each model file is copied once for each suffix.
# The copies give every flop output 10 ps of delay. Without it, in a netlist without timing, a
# flop behind a few zero-delay clock buffers or a clock gate can see its neighbour's new value at
# the same edge, and a macro model can read a flop's new address.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODEL_DIR)/empty.v
CELL_MODELS := $(CHECKS_DIR)/cells/models.f

$(CELL_MODELS): $(KIT_MODELS) tests/checks.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS))" || { echo "no kit cell models in $(KIT_MODEL_DIR)" >&2; exit 1; }
	@for model in $(KIT_MODELS); do \
		for vt in R L SL; do \
			copy=$(abspath $(@D))/$$(basename $$model .v)_$$vt.v; \
			{ echo "// Copy of $$model for the $$vt cells, written by tests/checks.mk"; \
			  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN*\), /\1buf #0.01 (\2, /' $$model; \
			} > $$copy; \
			echo $$copy >> $@.tmp; \
		done; \
	done
	@test $$(grep -c 'buf #0.01 (QN,' $(@D)/asap7sc7p5t_SEQ_RVT_TT_220101_L.v) -gt 10
	@mv $@.tmp $@

MACRO_MODELS := $(wildcard sim/*.sv)

# Netlist of the last layout stage run, which the checks on gates read
LAYOUT_NETLIST := $(LAYOUT_DIR)/$(LAYOUT_LAST).v

# Scan flush on the stitched netlist of the last layout stage
SCAN_NETLIST := $(LAYOUT_NETLIST)
STITCH_LOG := $(LAYOUT_DIR)/logs/6_global_place.log

# Usage: $(call scan_flush,NETLIST,STITCH_LOG,WORK,TIMEOUT)
scan_flush = $(CHECK_ENV) python3 scripts/scan_flush.py --netlist $(1) --stitch-log $(2) \
	--models $(MACRO_MODELS) --model-list $(CELL_MODELS) --bench tests/scan/llme_scan_flush_tb.sv \
	--work $(3) --simulator tools/scan_flush.sh --timeout $(4)

.PHONY: scan-flush reset-check reset-check-rtl reset-check-netlist latency-check latency-check-rtl \
	latency-check-netlist port-skew-check checks-test

scan-flush: $(LAYOUT_DIR)/$(LAYOUT_LAST).odb $(CELL_MODELS)
	$(call scan_flush,$(SCAN_NETLIST),$(STITCH_LOG),$(CHECKS_DIR)/scan_flush,$(CHECK_TIMEOUT))

# Four-state reset check on the RTL and the netlist of the last layout stage
# Usage: $(call reset_check,DESIGN FILES,WORK,EXTRA OPTIONS)
reset_check = $(CHECK_ENV) python3 scripts/reset_check.py --design $(1) --models $(MACRO_MODELS) \
	--model-list $(CELL_MODELS) --bench tests/reset/llme_reset_check_tb.sv --work $(2) \
	--simulator tools/reset_check.sh --timeout $(CHECK_TIMEOUT) $(3)

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(CELL_MODELS)
	$(call reset_check,$(RTL_FILES),$(CHECKS_DIR)/reset_rtl,--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH))

# The bench takes field positions from the package, which the netlist does not carry.
reset-check-netlist: $(LAYOUT_DIR)/$(LAYOUT_LAST).odb $(CELL_MODELS)
	$(call reset_check,rtl/llme_pkg.sv $(LAYOUT_NETLIST),$(CHECKS_DIR)/reset_netlist)

# Taker order to first fill on the RTL and the netlist of the last layout stage, with scan_en and
# test_mode held low. The bench runs on the reset check's simulator command.
LATENCY_BOUND := 7

# Usage: $(call latency_check,DESIGN FILES,WORK,BOUND,EXTRA OPTIONS)
latency_check = $(CHECK_ENV) python3 scripts/latency_check.py --design $(1) --models $(MACRO_MODELS) \
	--model-list $(CELL_MODELS) --bench tests/latency/llme_latency_tb.sv --bound $(3) --work $(2) \
	--simulator tools/reset_check.sh --timeout $(CHECK_TIMEOUT) $(4)

latency-check: latency-check-rtl latency-check-netlist

latency-check-rtl: $(CELL_MODELS)
	$(call latency_check,$(RTL_FILES),$(CHECKS_DIR)/latency_rtl,$(LATENCY_BOUND),--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH))

latency-check-netlist: $(LAYOUT_DIR)/$(LAYOUT_LAST).odb $(CELL_MODELS)
	$(call latency_check,rtl/llme_pkg.sv $(LAYOUT_NETLIST),$(CHECKS_DIR)/latency_netlist,$(LATENCY_BOUND))

# Port traces, cycle by cycle, of the RTL against the mutants that the sign-off draw leaves with no
# port effect (tb/mutants.rst). Mutant runs start every register and memory at all ones. A dead
# fine wheel that starts at zero must differ.
MUTANT_TRACE_CASES := mutant24:tests/mutants/mutant_24.patch:1:same:all \
	mutant19:tests/mutants/mutant_19.patch:1:same:all \
	mutant30:tests/mutants/mutant_30.patch:1:same:all \
	mutant90:tests/mutants/mutant_90.patch:1:same:all \
	mutant105:tests/mutants/mutant_105.patch:1:same:all \
	mutant106:tests/mutants/mutant_106.patch:1:same:all \
	mutant109:tests/mutants/mutant_109.patch:1:same:all \
	mutant19-zero:tests/mutants/mutant_19.patch:0:differs:timer

# Usage: $(call mutant_trace,DESIGN,WORK,CASES)
mutant_trace = $(CHECK_ENV) python3 scripts/mutant_trace.py --design $(1) --models $(MACRO_MODELS) \
	--model-list $(CELL_MODELS) --trace tests/mutants/llme_port_trace.sv --simulator tools/mutant_trace.sh \
	--timeout $(CHECK_TIMEOUT) --jobs 4 --work $(2) $(foreach case,$(3),--case $(case))

.PHONY: mutant-trace mutant-trace-test

mutant-trace: $(BENCH_DESIGN) $(CELL_MODELS)
	$(call mutant_trace,$(BENCH_DESIGN),$(CHECKS_DIR)/mutant_trace,$(MUTANT_TRACE_CASES))

# The check must fail when a mutant's trace differs from what is expected, and on a patch that
# does not apply
mutant-trace-test: $(BENCH_DESIGN) $(CELL_MODELS)
	@if $(call mutant_trace,$(BENCH_DESIGN),$(CHECKS_DIR)/mutant_trace_test,mutant19-zero:tests/mutants/mutant_19.patch:0:same:timer) \
		> $(CHECKS_DIR)/mutant_trace_test.log 2>&1; then echo "mutant trace passed a differing mutant" >&2; exit 1; fi
	@grep -q "mutant19-zero: expected same, got differs" $(CHECKS_DIR)/mutant_trace_test.log
	@if $(call mutant_trace,$(BENCH_DESIGN),$(CHECKS_DIR)/mutant_trace_test,stale:tests/cases/mutants/stale_context.patch:1:same:timer) \
		> $(CHECKS_DIR)/mutant_trace_test.log 2>&1; then echo "mutant trace passed a patch that does not apply" >&2; exit 1; fi
	@grep -q "does not apply" $(CHECKS_DIR)/mutant_trace_test.log
	@echo "mutant trace: both broken cases fail as they must"

# The report unit's buffer bound check on its own: quiet before the first reset and in legal
# traffic, and exactly one failure on an overflow after reset. Each case in
# tests/cases/report_bound breaks a copy of the RTL and names the line that must be printed.
REPORT_BOUND_CASES := $(wildcard tests/cases/report_bound/*.sh)

# Usage: $(call report_bound,DESIGN FILES,WORK)
report_bound = $(CHECK_ENV) python3 tests/reset/report_bound.py --design $(1) --models $(MACRO_MODELS) \
	--model-list $(CELL_MODELS) --bench tests/reset/llme_report_bound_tb.sv --work $(2) \
	--simulator tools/reset_check.sh --timeout $(CHECK_TIMEOUT)

.PHONY: report-bound-test

report-bound-test: $(CELL_MODELS)
	$(call report_bound,$(RTL_FILES),$(CHECKS_DIR)/report_bound)
	@test -n "$(REPORT_BOUND_CASES)" || { echo "no cases in tests/cases/report_bound" >&2; exit 1; }
	@for case in $(REPORT_BOUND_CASES); do \
		scratch=$(CHECKS_DIR)/report_bound_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; \
		mkdir -p $$scratch/rtl; \
		cp $(RTL_FILES) $$scratch/rtl/; \
		sh $$case $$scratch || { echo "$$case: the RTL copy could not be broken"; exit 1; }; \
		message=; \
		. $$scratch/expect; \
		$(call report_bound,$(addprefix $$scratch/,$(RTL_FILES)),$$scratch/run) > $$scratch/check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || [ -z "$$message" ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the bound test did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
	done

# Port registers' clock arrival in the routed reports at both corners
SKEW_REPORTS := $(LAYOUT_DIR)/reports/12_reports_SS.rpt $(LAYOUT_DIR)/reports/12_reports_FF.rpt

# Usage: $(call port_skew_check,SETTINGS,REPORTS)
port_skew_check = python3 scripts/port_skew_check.py --settings $(1) $(2)

port-skew-check: $(SKEW_REPORTS)
	$(call port_skew_check,flow/settings.tcl,$(SKEW_REPORTS))

# Each case in tests/cases/checks breaks a copy of the inputs, and names the check that must
# fail and a line that its failure must print. A case may also shorten the time-out or set the
# latency bound. The port-register cases break a copy of the table in port_skew_SS.rpt, because
# CI has no routed reports.
CHECK_CASES := $(wildcard tests/cases/checks/*.sh)

checks-test: $(LAYOUT_DIR)/$(LAYOUT_LAST).odb $(CELL_MODELS)
	@test -n "$(CHECK_CASES)" || { echo "no cases in tests/cases/checks" >&2; exit 1; }
	@for case in $(CHECK_CASES); do \
		scratch=$(CHECKS_DIR)/cases/$$(basename $$case .sh); \
		rm -rf $$scratch; \
		mkdir -p $$scratch/rtl; \
		cp $(RTL_FILES) $$scratch/rtl/; \
		cp $(SCAN_NETLIST) $$scratch/stitched.v; \
		cp $(STITCH_LOG) $$scratch/stitch.log; \
		cp tests/cases/checks/port_skew_SS.rpt $$scratch/12_reports_SS.rpt; \
		sh $$case $$scratch || exit 1; \
		check=; message=; timeout=$(CHECK_TIMEOUT); bound=$(LATENCY_BOUND); \
		. $$scratch/expect; \
		case $$check in \
		scan-flush) \
			$(call scan_flush,$$scratch/stitched.v,$$scratch/stitch.log,$$scratch/run,$$timeout) \
				> $$scratch/check.log 2>&1;; \
		reset-check-rtl) \
			$(call reset_check,$(addprefix $$scratch/,$(RTL_FILES)),$$scratch/run,--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH)) \
				> $$scratch/check.log 2>&1;; \
		latency-check-rtl) \
			$(call latency_check,$(addprefix $$scratch/,$(RTL_FILES)),$$scratch/run,$$bound,--define LLME_WINDOW_DEPTH=$(WINDOW_DEPTH)) \
				> $$scratch/check.log 2>&1;; \
		latency-check-netlist) \
			$(call latency_check,rtl/llme_pkg.sv $$scratch/stitched.v,$$scratch/run,$$bound) \
				> $$scratch/check.log 2>&1;; \
		port-skew-check) \
			$(call port_skew_check,flow/settings.tcl,$$scratch/12_reports_SS.rpt) > $$scratch/check.log 2>&1;; \
		*) echo "$$case: no check named '$$check'"; exit 1;; \
		esac; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: $$check did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: $$check fails as it should ($$message)"; \
	done

# The own checks on the late variant's layout, which the ECO of flow/eco.mk makes from the base:
# layout check, scan flush through the base's chains, four-state reset and latency checks on its
# netlist, port-register skew in its reports under the late kit, and its SLVT share. Equivalence
# and the change count run in 'make eco'. Like the ECO's rules, these run in the base variant.
LATE_CHECKS_DIR := build/late/checks
LATE_REPORTS := $(ECO_LAYOUT_DIR)/reports/12_reports_SS.rpt $(ECO_LAYOUT_DIR)/reports/12_reports_FF.rpt
LATE_NETLIST := $(ECO_LAYOUT_DIR)/final.v

.PHONY: late-checks

ifeq ($(VARIANT),late)
late-checks:
	$(MAKE) $@ VARIANT=base
else
late-checks: $(LATE_REPORTS) $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/5_scan_swap.odb $(CELL_MODELS)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(LAYOUT_DIR)/5_scan_swap.def CHECK_STAGE=floorplan $(CHECK_LAYOUT)
	LAYOUT_SETTINGS=flow/settings.tcl LAYOUT_DEF=$(ECO_LAYOUT_DIR)/final.def CHECK_STAGE=placed $(CHECK_LAYOUT)
	$(call scan_flush,$(LATE_NETLIST),$(STITCH_LOG),$(LATE_CHECKS_DIR)/scan_flush,$(CHECK_TIMEOUT))
	$(call reset_check,rtl/llme_pkg.sv $(LATE_NETLIST),$(LATE_CHECKS_DIR)/reset_netlist)
	$(call latency_check,rtl/llme_pkg.sv $(LATE_NETLIST),$(LATE_CHECKS_DIR)/latency_netlist,$(LATENCY_BOUND))
	$(call port_skew_check,flow/settings.tcl,$(LATE_REPORTS))
	tclsh scripts/slvt_share.tcl $(LATE_NETLIST)
	$(call spare_report,$(ECO_LAYOUT_DIR)/final.def,--out $(ECO_LAYOUT_DIR)/reports/spares.rpt)

# Reports of the late layout, one corner a session, with the late kit's Liberty and extraction rules
$(ECO_LAYOUT_DIR)/reports/12_reports_%.rpt: flow/12_reports.tcl flow/port_skew.tcl flow/clock_gating.tcl $(LAYOUT_COMMON) \
		$(ECO_LAYOUT_DIR)/final.odb $(SDC_FUNC) $(LATE_KIT)
	@mkdir -p $(@D) $(ECO_LAYOUT_DIR)/logs
	BUILD_DIR=build/late THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) REPORT_LATE_KIT=$(LATE_KIT_DIR) REPORT_CORNER=$* \
		$(PNR) -exit flow/12_reports.tcl > $(ECO_LAYOUT_DIR)/logs/12_reports_$*.log 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_DIR)/logs/12_reports_$*.log; exit 1; }
endif

# Clock gates and gated flops by unit, on the netlist of the last layout stage, or on another
# named by GATING_NETLIST (such as the synthesized netlist)
GATING_NETLIST ?= $(LAYOUT_NETLIST)
clock_gating_report = python3 scripts/clock_gating_report.py $(1)

.PHONY: clock-gating-report clock-gating-report-test

clock-gating-report: $(if $(filter $(LAYOUT_NETLIST),$(GATING_NETLIST)),$(LAYOUT_DIR)/$(LAYOUT_LAST).odb,$(GATING_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	$(call clock_gating_report,$(GATING_NETLIST)) > $(CHECKS_DIR)/clock_gating.txt
	@cat $(CHECKS_DIR)/clock_gating.txt

# The report must fail on each broken copy in tests/cases/gating, and give the expected table on
# the copy unbroken. The cases also break a real netlist (GATING_TEST_NETLIST=...
# GATING_TEST_EXPECTED=), where the table is not compared.
GATING_CASES := $(wildcard tests/cases/gating/*.sh)
GATING_TEST_NETLIST ?= tests/cases/gating/slice.v
GATING_TEST_EXPECTED ?= tests/cases/gating/slice.txt
GATING_TEST_DIR := $(CHECKS_DIR)/gating_cases

clock-gating-report-test:
	@test -n "$(GATING_CASES)" || { echo "no cases in tests/cases/gating" >&2; exit 1; }
	@for case in $(GATING_CASES); do \
		scratch=$(GATING_TEST_DIR)/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch; \
		cp $(GATING_TEST_NETLIST) $$scratch/netlist.v; \
		sh $$case $$scratch || exit 1; \
		. $$scratch/expect; \
		$(call clock_gating_report,$$scratch/netlist.v) > $$scratch/report.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/report.log; then \
			echo "$$case: the report did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
	done
	@$(call clock_gating_report,$(GATING_TEST_NETLIST)) > $(GATING_TEST_DIR)/unbroken.txt \
		|| { cat $(GATING_TEST_DIR)/unbroken.txt; exit 1; }
	@if [ -n "$(GATING_TEST_EXPECTED)" ]; then \
		tail -n +2 $(GATING_TEST_DIR)/unbroken.txt | diff $(GATING_TEST_EXPECTED) - \
			|| { echo "$(GATING_TEST_NETLIST): the table differs from $(GATING_TEST_EXPECTED)"; exit 1; }; \
	fi
	@echo "$(GATING_TEST_NETLIST): passes unbroken"

# Spare cells of the last layout stage run: mix by cluster, clocks and chains of the spare flops,
# ties, and how far every standard cell is from the two nearest full clusters. The mix is the
# layout's own, from flow/settings.tcl.
SPARE_MIX := $(strip $(shell sed -n '/^set spare_mix {/,/^}/{/^set spare_mix {/d;/^}/d;p}' flow/settings.tcl))
ifeq ($(SPARE_MIX),)
$(error no spare mix in flow/settings.tcl)
endif
SPARE_NEAR := 25
SPARE_SECOND := 40
SPARE_PCLK_FLOPS := 4

# Usage: $(call spare_report,DEF,EXTRA OPTIONS)
spare_report = python3 scripts/spare_report.py --def $(1) --lef $(GDS_LEFS) --mix $(SPARE_MIX) --clocks clk pclk \
	--near $(SPARE_NEAR) --second $(SPARE_SECOND) --pclk-flops $(SPARE_PCLK_FLOPS) $(2)

.PHONY: spare-report spare-report-test

spare-report: $(LAYOUT_DIR)/$(LAYOUT_LAST).odb
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call spare_report,$(LAYOUT_DIR)/$(LAYOUT_LAST).def,--out $(LAYOUT_DIR)/reports/spares.rpt)

# The report must pass the small layout in tests/cases/spares with the expected tables, and fail
# on each broken copy of it with the case's message. The kit's LEFs are read where they are.
SPARE_CASES := $(wildcard tests/cases/spares/*.sh)
SPARE_TEST_DEF := tests/cases/spares/good.def
SPARE_TEST_DIR := $(CHECKS_DIR)/spare_cases

spare-report-test:
	@test -n "$(SPARE_CASES)" || { echo "no cases in tests/cases/spares" >&2; exit 1; }
	@rm -rf $(SPARE_TEST_DIR); mkdir -p $(SPARE_TEST_DIR)
	@$(call spare_report,$(SPARE_TEST_DEF),--out $(SPARE_TEST_DIR)/good.rpt) > $(SPARE_TEST_DIR)/good.log 2>&1 \
		|| { cat $(SPARE_TEST_DIR)/good.log; echo "$(SPARE_TEST_DEF): the report fails on the good layout"; exit 1; }
	@cmp -s $(SPARE_TEST_DIR)/good.log $(SPARE_TEST_DIR)/good.rpt \
		|| { echo "$(SPARE_TEST_DEF): the file that --out wrote differs from the report"; exit 1; }
	@tail -n +2 $(SPARE_TEST_DIR)/good.log | diff tests/cases/spares/good.txt - \
		|| { echo "$(SPARE_TEST_DEF): the report differs from tests/cases/spares/good.txt"; exit 1; }
	@echo "$(SPARE_TEST_DEF): passes with the expected tables"
	@for case in $(SPARE_CASES); do \
		scratch=$(SPARE_TEST_DIR)/$$(basename $$case .sh); \
		mkdir -p $$scratch; \
		cp $(SPARE_TEST_DEF) $$scratch/layout.def; \
		sh $$case $$scratch || { echo "$$case: could not break the layout"; exit 1; }; \
		message=; \
		. $$scratch/expect; \
		$(call spare_report,$$scratch/layout.def) > $$scratch/report.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/report.log; then \
			echo "$$case: the report did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: fails as it should ($$message)"; \
	done

# Hand-made faults of the quantity guard: the patched bench's quantity_guard run must fail on each,
# and pass on the RTL without one
.PHONY: quantity-guard-faults
quantity-guard-faults: $(BENCH_DESIGN) $(CELL_MODELS)
	$(CHECK_ENV) sh tests/cases/quantity_guard/run.sh $(CELL_MODELS) $(CHECKS_DIR)/quantity_guard_faults

# Faults of the arbiter's report count for the event in flight: the faults bench's report_room run
# must fail on each, and pass on the RTL without one
.PHONY: report-room-faults
report-room-faults: $(CELL_MODELS)
	$(CHECK_ENV) sh tests/cases/report_room/run.sh $(CELL_MODELS) $(CHECKS_DIR)/report_room_faults
