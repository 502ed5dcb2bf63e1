# ============================================================================
# flat_checks.mk : flat timing and clock skew across both levels
# ============================================================================

FLAT          := $(BUILD)/checks/flat
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_CLOCKS   := clk_core clk_fe
FLAT_PANELS   := $(foreach index,0 1 2 3 4 5 6 7,u_panel_$(index))
FLAT_SCRIPTS  := scripts/flat_timing.tcl scripts/flat_summary.tcl \
                 constraints/maradi_det_func.sdc constraints/maradi_det_shift.sdc
FLAT_TIMEOUT  ?= 3600

# The limit holds for every register of the flat design, panels included
# (Specification, section 8.1).
FLAT_SKEW_LIMIT := 100

flat_libs    = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)
flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner).rpt))

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

# A session holds one corner, since the timer mixes the latencies of several.
# The exit status is appended to the log, so that a miss still leaves a whole
# report and only a session that stops early fails here.
# flat_run: mode, corner, top netlist, top SPEF, panel netlist, panel SPEF, log, settings
define flat_run
	@mkdir -p $(dir $(7))
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(abspath constraints/maradi_det_$(1).sdc) \
	  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TOP=maradi_det FLAT_PANEL_MODULE=det_panel \
	  FLAT_PANEL_COUNT=$(words $(FLAT_PANELS)) FLAT_TOP_NETLIST=$(abspath $(3)) FLAT_TOP_SPEF=$(abspath $(4)) \
	  FLAT_PANEL_NETLIST=$(abspath $(5)) FLAT_PANEL_SPEF=$(abspath $(6)) FLAT_SKEW_CLOCKS="$(FLAT_CLOCKS)" \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_THREADS=$(NUM_CORES) $(8) \
	  timeout $(FLAT_TIMEOUT) $(OPENROAD_EXE) -no_init -exit $(abspath scripts/flat_timing.tcl) > $(7) 2>&1; \
	  echo "exit $$?" >> $(7)
	@grep -q '^flat timing complete' $(7) || { grep -a '^FAIL' $(7); tail -5 $(7); exit 1; }
endef

# flat_report: mode_corner, top netlist, top SPEF, panel netlist, panel SPEF, settings
define flat_report
	$(call flat_run,$(firstword $(subst _, ,$(1))),$(lastword $(subst _, ,$(1))),$(2),$(3),$(4),$(5),$@.log,$(6))
	@mv $@.log $@
	@grep -a '^PASS\|^FAIL\|^runtime' $@
endef

# flat_verdict: top wires, reports, summary
define flat_verdict
	@tclsh scripts/flat_summary.tcl $(1) "$(FLAT_CLOCKS)" $(3) $(2); status=$$?; cat $(3); exit $$status
endef

# A panel's SPEF left out must fail on the nets it leaves bare, not stop early.
# flat_bad: top netlist, top SPEF, panel netlist, panel SPEF, log, settings
define flat_bad
	$(call flat_run,func,slow,$(1),$(2),$(3),$(4),$(5),FLAT_PANEL_PATHS="$(filter-out u_panel_7,$(FLAT_PANELS))" $(6))
	@if grep -q '^exit 0$$' $(5); then echo "FAIL: flat timing passed without the SPEF of u_panel_7"; exit 1; fi
	@grep -q '^FAIL annotation: ' $(5) || { echo "FAIL: the missing SPEF was not caught by the annotation check"; exit 1; }
	@grep -q '^annotation misses by level: .*u_panel_7 [1-9]' $(5) \
	  || { echo "FAIL: no annotation miss counted in u_panel_7"; exit 1; }
	@echo "PASS flat timing rejects u_panel_7 without its SPEF"
	@grep -a '^FAIL annotation\|^annotation misses' $(5)
endef

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------

FLAT_INPUTS  := $(TOP)/final.v $(TOP)/final.spef $(PANEL)/final.v $(PANEL)/final.spef
FLAT_REPORTS := $(call flat_reports,$(FLAT))

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_REPORTS) scripts/flat_summary.tcl
	$(call flat_verdict,extracted,$(FLAT_REPORTS),$(FLAT)/summary.txt)

$(FLAT_REPORTS): $(FLAT)/%.rpt: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	$(call flat_report,$*,$(TOP)/final.v,$(TOP)/final.spef,$(PANEL)/final.v,$(PANEL)/final.spef,)

flat-timing-bad: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	$(call flat_bad,$(TOP)/final.v,$(TOP)/final.spef,$(PANEL)/final.v,$(PANEL)/final.spef,$(FLAT)/bad_panel_spef.log,)
