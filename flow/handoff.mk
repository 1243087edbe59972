# Hand-off views of both kits and of release 1.5's fix, made from the final databases, and their checks

.PHONY: handoff handoff-check-test

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Without VARIANT on the command line, every variant is handed off
HANDOFF_VARIANTS ?= $(if $(filter file,$(origin VARIANT)),base late,$(VARIANT))

handoff_dir = build/$(1)/handoff
handoff_layout = build/$(1)/layout

# Kits
# Each corner's cell Liberty as the layout reads it, and the macros' typical views. The late kit's
# files are made together with its manifest, which stands for them in the prerequisites.
handoff_cells = $(foreach vt,RVT LVT SLVT,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123)
handoff_liberty_base = $(foreach cells,$(call handoff_cells,$(1)),\
	$(KIT_SOURCE)/asap7sc7p5t_$(cells).lib$(if $(filter SEQ_%,$(cells)),,.gz)) $(MACRO_LIBS)
handoff_liberty_late = $(foreach cells,$(call handoff_cells,$(1)),$(LATE_KIT_DIR)/lib/asap7sc7p5t_$(cells).lib) $(MACRO_LIBS)

handoff_rc_rules_base := $(PLATFORM_DIR)/rcx_patterns.rules
handoff_set_rc_base := $(PLATFORM_DIR)/setRC.tcl
handoff_kit_base = $(call handoff_liberty_base,$(1)) $(handoff_rc_rules_base) $(handoff_set_rc_base)

handoff_rc_rules_late := $(LATE_KIT_DIR)/rcx_patterns.rules
handoff_set_rc_late := $(LATE_KIT_DIR)/setRC.tcl
handoff_kit_late = $(LATE_KIT) $(MACRO_LIBS)

# Release 1.5's fix is on the late kit

# Checks, called by the rules below and by handoff-check-test. The file check takes each file's
# suffix as its kind.
handoff_kind = $(patsubst .%,%,$(suffix $(1)))
handoff_check_files = tclsh flow/handoff_check_files.tcl $(DESIGN) $(1)
handoff_check_lef = HANDOFF_LEF=$(strip $(1)) HANDOFF_NETLIST=$(strip $(2)) HANDOFF_DEF=$(strip $(3)) \
	$(PNR) -exit flow/handoff_check_lef.tcl
handoff_check_liberty = HANDOFF_TIMING_MODEL=$(strip $(1)) HANDOFF_NETLIST=$(strip $(2)) HANDOFF_FLAT_TABLE=$(strip $(3)) \
	HANDOFF_CHECK_SDC=$(strip $(4)) HANDOFF_WORK=$(strip $(5)) HANDOFF_REPORT=$(strip $(6)) \
	$(PNR) -exit flow/handoff_check_liberty.tcl

HANDOFF_CHECK_SCRIPTS := flow/handoff_ports.tcl flow/settings.tcl

# Views of one variant
handoff_views = $(addprefix $(call handoff_dir,$(1))/$(DESIGN),.gds .def .odb .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) \
	$(if $(filter late,$(1)),.eco.patch))

# Rules of one variant: $(eval $(call handoff_variant_rules,VARIANT))
define handoff_variant_rules
$(call handoff_dir,$(1))/$(DESIGN).gds: $(call handoff_layout,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

$(call handoff_dir,$(1))/$(DESIGN).v: $(call handoff_layout,$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

# The signed-off database, as DEF and as the router's own database
$(call handoff_dir,$(1))/$(DESIGN).def: $(call handoff_layout,$(1))/final.def
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

$(call handoff_dir,$(1))/$(DESIGN).odb: $(call handoff_layout,$(1))/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

$(call handoff_dir,$(1))/$(DESIGN).lef: flow/handoff_abstract.tcl $(call handoff_layout,$(1))/final.odb
	@mkdir -p $$(@D)/logs
	THREADS=$(THREADS) HANDOFF_DB=$(call handoff_layout,$(1))/final.odb HANDOFF_LEF=$$@.tmp \
		$(PNR) -exit flow/handoff_abstract.tcl > $$(@D)/logs/abstract.log 2>&1 \
		|| { tail -20 $$(@D)/logs/abstract.log; exit 1; }
	mv -f $$@.tmp $$@

# The views are written without the SDC's driving cells
$(call handoff_dir,$(1))/work/$(DESIGN).views.sdc: $(SDC_FUNC)
	@mkdir -p $$(@D)
	sed '/^\s*set_driving_cell\s/d' $$< > $$@.tmp
	@! grep -n set_driving_cell $$@.tmp || { echo "$$@: set_driving_cell is left" >&2; exit 1; }
	mv -f $$@.tmp $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(1),$(mode))))

# Checks
$(call handoff_dir,$(1))/checks/files.pass: flow/handoff_check_files.tcl $(call handoff_views,$(1))
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(call handoff_check_files,$(foreach file,$(call handoff_views,$(1)),$(call handoff_kind,$(file)) $(file))) \
		> $$(@D)/files.rpt 2>&1 || { cat $$(@D)/files.rpt; exit 1; }
	@echo "$(1) files: $$$$(tail -1 $$(@D)/files.rpt)"
	@touch $$@

$(call handoff_dir,$(1))/checks/lef.pass: flow/handoff_check_lef.tcl $(HANDOFF_CHECK_SCRIPTS) \
		$(call handoff_dir,$(1))/$(DESIGN).lef $(call handoff_dir,$(1))/$(DESIGN).v $(call handoff_layout,$(1))/final.def
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(call handoff_check_lef,$(call handoff_dir,$(1))/$(DESIGN).lef,$(call handoff_dir,$(1))/$(DESIGN).v,\
		$(call handoff_layout,$(1))/final.def) > $$(@D)/lef.rpt 2>&1 || { grep -e FAIL -e Error $$(@D)/lef.rpt; exit 1; }
	@echo "$(1) LEF: $$$$(grep PASS $$(@D)/lef.rpt)"
	@touch $$@
endef

# Rules of one corner: the timing view and SPEF in a session of their own, and the view's check
define handoff_corner_rules
$(call handoff_dir,$(1))/$(DESIGN)_$(2).lib $(call handoff_dir,$(1))/$(DESIGN)_$(2).spef \
		$(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc &: flow/handoff_corner.tcl flow/settings.tcl \
		$(call handoff_layout,$(1))/final.odb $(call handoff_dir,$(1))/work/$(DESIGN).views.sdc $(call handoff_kit_$(1),$(2))
	@mkdir -p $(call handoff_dir,$(1))/logs
	THREADS=$(THREADS) HANDOFF_LIBERTY="$(call handoff_liberty_$(1),$(2))" HANDOFF_DB=$(call handoff_layout,$(1))/final.odb \
		HANDOFF_SET_RC=$(handoff_set_rc_$(1)) HANDOFF_RC_RULES=$(handoff_rc_rules_$(1)) \
		HANDOFF_VIEW_SDC=$(call handoff_dir,$(1))/work/$(DESIGN).views.sdc HANDOFF_LIBRARY=$(DESIGN)_$(1)_$(2) \
		HANDOFF_TIMING_MODEL=$(call handoff_dir,$(1))/$(DESIGN)_$(2).lib.tmp \
		HANDOFF_SPEF=$(call handoff_dir,$(1))/$(DESIGN)_$(2).spef.tmp \
		HANDOFF_SDC_AS_READ=$(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc.tmp \
		$(PNR) -exit flow/handoff_corner.tcl > $(call handoff_dir,$(1))/logs/corner_$(2).log 2>&1 \
		|| { tail -20 $(call handoff_dir,$(1))/logs/corner_$(2).log; exit 1; }
	mv -f $(call handoff_dir,$(1))/$(DESIGN)_$(2).lib.tmp $(call handoff_dir,$(1))/$(DESIGN)_$(2).lib
	mv -f $(call handoff_dir,$(1))/$(DESIGN)_$(2).spef.tmp $(call handoff_dir,$(1))/$(DESIGN)_$(2).spef
	mv -f $(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc.tmp $(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc

$(call handoff_dir,$(1))/checks/flat_$(2).txt $(call handoff_dir,$(1))/checks/check_$(2).sdc &: \
		flow/handoff_flat_ports.tcl $(HANDOFF_CHECK_SCRIPTS) $(call handoff_layout,$(1))/final.odb \
		$(call handoff_dir,$(1))/$(DESIGN)_$(2).spef $(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc \
		$(call handoff_dir,$(1))/$(DESIGN).v $(call handoff_kit_$(1),$(2))
	@mkdir -p $(call handoff_dir,$(1))/checks
	THREADS=$(THREADS) HANDOFF_LIBERTY="$(call handoff_liberty_$(1),$(2))" HANDOFF_DB=$(call handoff_layout,$(1))/final.odb \
		HANDOFF_SPEF=$(call handoff_dir,$(1))/$(DESIGN)_$(2).spef \
		HANDOFF_SDC_AS_READ=$(call handoff_dir,$(1))/work/$(DESIGN)_$(2).sdc \
		HANDOFF_CHECK_SDC=$(call handoff_dir,$(1))/checks/check_$(2).sdc \
		HANDOFF_NETLIST=$(call handoff_dir,$(1))/$(DESIGN).v HANDOFF_FLAT_TABLE=$(call handoff_dir,$(1))/checks/flat_$(2).txt \
		$(PNR) -exit flow/handoff_flat_ports.tcl > $(call handoff_dir,$(1))/logs/flat_$(2).log 2>&1 \
		|| { rm -f $(call handoff_dir,$(1))/checks/flat_$(2).txt; tail -20 $(call handoff_dir,$(1))/logs/flat_$(2).log; exit 1; }

$(call handoff_dir,$(1))/checks/liberty_$(2).pass: flow/handoff_check_liberty.tcl $(HANDOFF_CHECK_SCRIPTS) \
		$(call handoff_dir,$(1))/$(DESIGN)_$(2).lib $(call handoff_dir,$(1))/$(DESIGN).v \
		$(call handoff_dir,$(1))/checks/flat_$(2).txt $(call handoff_dir,$(1))/checks/check_$(2).sdc
	@rm -f $$@
	@mkdir -p $(call handoff_dir,$(1))/checks/wrapper_$(2)
	@$(call handoff_check_liberty,$(call handoff_dir,$(1))/$(DESIGN)_$(2).lib,$(call handoff_dir,$(1))/$(DESIGN).v,\
		$(call handoff_dir,$(1))/checks/flat_$(2).txt,$(call handoff_dir,$(1))/checks/check_$(2).sdc,\
		$(call handoff_dir,$(1))/checks/wrapper_$(2),$(call handoff_dir,$(1))/checks/liberty_$(2).rpt) \
		> $(call handoff_dir,$(1))/checks/liberty_$(2).log 2>&1 \
		|| { grep -e FAIL -e Error $(call handoff_dir,$(1))/checks/liberty_$(2).log | head -20; exit 1; }
	@echo "$(1) Liberty $(2): $$$$(grep PASS $(call handoff_dir,$(1))/checks/liberty_$(2).log)"
	@touch $$@
endef

# Rules of one mode: its constraints as read on the routed block at every corner
define handoff_mode_rules
$(call handoff_dir,$(1))/$(DESIGN).$(2).sdc: flow/handoff_sdc.tcl flow/settings.tcl constraints/$(DESIGN).$(2).sdc \
		$(call handoff_layout,$(1))/final.odb $(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_dir,$(1))/$(DESIGN)_$(corner).spef $(call handoff_kit_$(1),$(corner)))
	@mkdir -p $(call handoff_dir,$(1))/logs
	THREADS=$(THREADS) HANDOFF_DB=$(call handoff_layout,$(1))/final.odb HANDOFF_MODE=$(2) \
		HANDOFF_MODE_SDC=constraints/$(DESIGN).$(2).sdc HANDOFF_SDC=$$@.tmp \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty_$(1),$(corner))" \
		HANDOFF_SPEF_$(corner)=$(call handoff_dir,$(1))/$(DESIGN)_$(corner).spef) \
		$(PNR) -exit flow/handoff_sdc.tcl > $(call handoff_dir,$(1))/logs/sdc_$(2).log 2>&1 \
		|| { tail -20 $(call handoff_dir,$(1))/logs/sdc_$(2).log; exit 1; }
	mv -f $$@.tmp $$@
endef

# The late kit's ECO patch, as the ECO's own rule in flow/eco.mk writes it against the base netlist
$(call handoff_dir,late)/$(DESIGN).eco.patch: $(ECO_PATCH)
	@mkdir -p $(@D)
	cp $< $@.tmp && mv -f $@.tmp $@

handoff_checks = $(addprefix $(call handoff_dir,$(1))/checks/,files.pass lef.pass \
	$(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).pass))

# The late variant's layout comes from an ECO, whose rules live in the base variant, so a call for
# it is passed on to the base, as flow/eco.mk does.
ifneq ($(filter late,$(VARIANT)),)
handoff handoff-check-test:
	$(MAKE) $@ VARIANT=base HANDOFF_VARIANTS=$(VARIANT)
else

$(foreach variant,base late,$(eval $(call handoff_variant_rules,$(variant))))

handoff: $(foreach variant,$(HANDOFF_VARIANTS),$(call handoff_views,$(variant)) $(call handoff_checks,$(variant)))

# Each case in tests/cases/handoff breaks a copy of the base views, and names the check that
# must fail and a line that its failure must print. The large views are links into the build,
# so a case replaces a file and never writes into one.
HANDOFF_CASES := $(wildcard tests/cases/handoff/*.sh)
HANDOFF_CASE_COPIES := $(addprefix $(DESIGN),.lef .v _SS.lib .func.sdc .shift.sdc _TT.lib _FF.lib)
HANDOFF_CASE_LINKS := $(addprefix $(DESIGN),.gds .def .odb _SS.spef _TT.spef _FF.spef)

handoff-check-test: $(call handoff_views,base) $(call handoff_dir,base)/checks/flat_SS.txt
	@test -n "$(HANDOFF_CASES)" || { echo "no cases in tests/cases/handoff" >&2; exit 1; }
	@for case in $(HANDOFF_CASES); do \
		scratch=$(call handoff_dir,base)/check_cases/$$(basename $$case .sh); \
		rm -rf $$scratch; mkdir -p $$scratch/wrapper; \
		for file in $(HANDOFF_CASE_COPIES) checks/flat_SS.txt checks/check_SS.sdc; do \
			cp $(call handoff_dir,base)/$$file $$scratch/; \
		done; \
		for file in $(HANDOFF_CASE_LINKS); do \
			ln -s $(abspath $(call handoff_dir,base))/$$file $$scratch/$$file; \
		done; \
		sh $$case $$scratch || exit 1; \
		check=; message=; \
		. $$scratch/expect; \
		case $$check in \
		files) \
			files=; \
			for file in $$scratch/$(DESIGN)*; do \
				kind=$${file##*.}; \
				files="$$files $$kind $$file"; \
			done; \
			$(call handoff_check_files,$$files) > $$scratch/check.log 2>&1;; \
		lef) \
			$(call handoff_check_lef,$$scratch/$(DESIGN).lef,$$scratch/$(DESIGN).v,$(call handoff_layout,base)/final.def) \
				> $$scratch/check.log 2>&1;; \
		liberty) \
			$(call handoff_check_liberty,$$scratch/$(DESIGN)_SS.lib,$$scratch/$(DESIGN).v,$$scratch/flat_SS.txt,\
				$$scratch/check_SS.sdc,$$scratch/wrapper,$$scratch/liberty_SS.rpt) > $$scratch/check.log 2>&1;; \
		*) echo "$$case: no check named '$$check'"; exit 1;; \
		esac; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FAIL: $$message" $$scratch/check.log; then \
			echo "$$case: the $$check check did not fail with '$$message' (exit $$status)"; exit 1; \
		fi; \
		echo "$$case: the $$check check fails as it should ($$message)"; \
	done

endif
