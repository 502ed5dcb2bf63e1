# ============================================================================
# Makefile : synthesis and layout of both levels
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/flow.mk

BUILD      := build
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Sources
# The package comes first. The panel reads every file but the top's units.
RTL_SOURCES   := rtl/det_pkg.sv $(filter-out rtl/det_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_UNITS     := $(filter-out rtl/det_pkg.sv rtl/det_panel.sv,$(wildcard rtl/det_*.sv)) rtl/maradi_det.sv
PANEL_SOURCES ?= $(filter-out $(TOP_UNITS),$(RTL_SOURCES))
PANEL_SDC     ?= constraints/det_panel_func.sdc
TOP_SOURCES   ?= $(RTL_SOURCES)
TOP_SDC       ?= constraints/maradi_det_func.sdc

# Content stamps
# A stage reruns when the sums of its inputs change, whatever their dates.
# write_sum: files, settings
define write_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Floorplan check
# check_floorplan_cmd: level, def, report
check_floorplan_cmd = env LEVEL=$(1) DEF=$(abspath $(2)) REPORT=$(abspath $(3)) \
  CONFIG=$(abspath flow/$(1)/config.mk) LEFS="$(TECH_LEF) $(PLATFORM_LEFS) $(MACRO_LEFS) $(wildcard $(PANEL)/det_panel.lef)" \
  timeout 900 $(CHECK_EXE) -no_init -exit scripts/check_floorplan.tcl
define check_floorplan
	@mkdir -p $(dir $(3))
	$(call check_floorplan_cmd,$(1),$(2),$(3)) > $(3).log 2>&1 || { grep -a '^FAIL' $(3).log; exit 1; }
	@grep -a '^PASS floorplan' $(3)
endef

# ----------------------------------------------------------------------------
# det_panel
# ----------------------------------------------------------------------------

PANEL      := $(BUILD)/det_panel
PANEL_ORFS := $(abspath $(PANEL))/orfs
PANEL_RES  := $(PANEL_ORFS)/results/asap7/det_panel/base
PANEL_FLOW := flow/det_panel/config.mk flow/det_panel/floorplan.tcl flow/det_panel/pdn.tcl \
              flow/scan_swap.tcl flow/scan_stitch.tcl flow/common.tcl tools/flow.mk
PANEL_ORFS_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/det_panel/config.mk) \
  WORK_HOME=$(PANEL_ORFS) SDC_FILE=$(abspath $(PANEL_SDC))

.PHONY: det_panel-synth det_panel-floorplan det_panel-place det_panel-abstract det_panel-check det_panel-timing
det_panel-synth:     $(PANEL)/synth.v
det_panel-floorplan: $(PANEL)/2_floorplan.odb
det_panel-place:     $(PANEL)/3_place.odb $(PANEL)/placed.def $(PANEL)/place.png
det_panel-abstract:  $(PANEL)/det_panel.lef $(PANEL)/det_panel_slow.lib $(PANEL)/det_panel_typical.lib $(PANEL)/det_panel_fast.lib
det_panel-check:     $(PANEL)/check_floorplan.txt
det_panel-timing:    $(PANEL)/place_timing_slow.txt

$(PANEL)/synth.sum: FORCE
	$(call write_sum,$(PANEL_SOURCES) $(PANEL_SDC) tools/synth.tcl tools/flow.mk,$(SLOW_LIBS) $(DONT_USE))

$(PANEL)/synth.v: $(PANEL)/synth.sum
	$(call run_synth,det_panel,$@,$(PANEL_SOURCES),$(PANEL_SDC),$(MACRO_LIBS),$(MACRO_LEFS),)
	python3 scripts/vt_share.py --max 35 $@ | tee $(PANEL)/vt_share.txt

$(PANEL)/floorplan.sum: $(PANEL)/synth.v FORCE
	$(call write_sum,$(PANEL)/synth.v $(PANEL_SDC) $(PANEL_FLOW),)

$(PANEL)/2_floorplan.odb: $(PANEL)/floorplan.sum
	rm -rf $(PANEL_RES)/[123]_* && mkdir -p $(PANEL_RES)
	cp $(PANEL)/synth.v $(PANEL_RES)/1_2_yosys.v
	cp $(PANEL_SDC) $(PANEL_RES)/1_2_yosys.sdc
	$(PANEL_ORFS_MAKE) -o $(PANEL_RES)/1_2_yosys.v -o $(PANEL_RES)/1_2_yosys.sdc floorplan > $(PANEL)/floorplan.log 2>&1 \
	  || { tail -40 $(PANEL)/floorplan.log; exit 1; }
	cp $(PANEL_RES)/2_floorplan.odb $@

$(PANEL)/place.sum: $(PANEL)/2_floorplan.odb FORCE
	$(call write_sum,$(PANEL)/2_floorplan.odb $(PANEL_FLOW),)

$(PANEL)/3_place.odb: $(PANEL)/place.sum
	rm -f $(PANEL_RES)/3_*
	$(PANEL_ORFS_MAKE) $(foreach f,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_floorplan.odb 2_floorplan.sdc,-o $(PANEL_RES)/$(f)) \
	  place > $(PANEL)/place.log 2>&1 || { tail -40 $(PANEL)/place.log; exit 1; }
	cp $(PANEL_RES)/3_place.odb $@

$(PANEL)/placed.def: $(PANEL)/3_place.odb
	$(call write_def_from_odb,$<,$@)

$(PANEL)/place.png: $(PANEL)/placed.def
	$(call draw_def,$(TECH_LEF) $(PLATFORM_LEFS) $(MACRO_LEFS),$<,$@,M5)

$(PANEL)/place_timing_slow.txt: $(PANEL)/3_place.odb $(PANEL_SDC)
	$(call report_timing,$<,$(PANEL_SDC),$(SLOW_LIBS) $(MACRO_LIBS),$@)

$(PANEL)/check_floorplan.txt: $(PANEL)/placed.def scripts/check_floorplan.tcl flow/det_panel/config.mk
	$(call check_floorplan,det_panel,$<,$@)

# Timing views
# One corner is loaded in each session, since a session with several gives the
# fast view the slow clock-to-output.
$(PANEL)/abstract.sdc: $(PANEL_SDC)
	grep -v '^\s*set_driving_cell' $< > $@

$(PANEL)/det_panel.lef: $(PANEL)/det_panel_slow.lib
$(PANEL)/det_panel_slow.lib: $(PANEL)/3_place.odb $(PANEL)/abstract.sdc
	$(call write_abstract,slow,$(SLOW_LIBS),$(abspath $(PANEL)/det_panel.lef))
$(PANEL)/det_panel_typical.lib: $(PANEL)/3_place.odb $(PANEL)/abstract.sdc
	$(call write_abstract,typical,$(TYPICAL_LIBS),)
$(PANEL)/det_panel_fast.lib: $(PANEL)/3_place.odb $(PANEL)/abstract.sdc
	$(call write_abstract,fast,$(FAST_LIBS),)

# ----------------------------------------------------------------------------
# det_panel clock tree and routing
# ----------------------------------------------------------------------------

# Each stage starts the flow with the results of the stages before it held
# fixed, and keeps a copy of its database beside the earlier ones.
PANEL_LOGS       := $(PANEL_ORFS)/logs/asap7/det_panel/base
PANEL_LATE_FLOW  := $(PANEL_FLOW) flow/det_panel/cts_pre.tcl flow/det_panel/cts_post.tcl \
                    flow/det_panel/route_pre.tcl flow/det_panel/route_post.tcl
PANEL_PLACED_RES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_floorplan.odb \
                    2_floorplan.sdc 3_place.odb 3_place.sdc
PANEL_CTS_RES    := $(PANEL_PLACED_RES) 4_1_cts.odb 4_cts.odb 4_cts.sdc
PANEL_GRT_RES    := $(PANEL_CTS_RES) 5_1_grt.odb 5_1_grt.sdc
PANEL_ROUTE_RES  := $(PANEL_GRT_RES) 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
panel_keep        = $(foreach f,$(1),-o $(PANEL_RES)/$(f))

# Stage report at one corner, slow for setup and fast for hold
# panel_report: odb, parasitics (placement, global, extracted), libs, report
define panel_report
	env VIEW_LIBS="$(3) $(MACRO_LIBS)" VIEW_ODB=$(abspath $(1)) VIEW_SDC=$(abspath $(PANEL_SDC)) \
	  VIEW_PARASITICS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 1800 $(OPENROAD_EXE) -no_init -exit flow/det_panel/report_stage.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -a '^worst slack\|^tns\|^cells\|^Design area' $(4)
endef

.PHONY: det_panel-cts det_panel-route det_panel-final
det_panel-cts:   $(PANEL)/4_cts.odb $(PANEL)/cts_timing_slow.txt $(PANEL)/cts_timing_fast.txt
det_panel-route: $(PANEL)/5_1_grt.odb $(PANEL)/grt_timing_slow.txt $(PANEL)/grt_timing_fast.txt \
                 $(PANEL)/5_route.odb $(PANEL)/route_timing_slow.txt $(PANEL)/route_timing_fast.txt
det_panel-final: $(PANEL)/6_final.odb $(PANEL)/final.def $(PANEL)/final.gds

$(PANEL)/cts.sum: $(PANEL)/3_place.odb FORCE
	$(call write_sum,$(PANEL)/3_place.odb $(PANEL_SDC) $(PANEL_LATE_FLOW),)

$(PANEL)/4_cts.odb: $(PANEL)/cts.sum
	rm -f $(PANEL_RES)/[456]_* $(PANEL_RES)/route.guide $(PANEL_LOGS)/[456]_*
	$(PANEL_ORFS_MAKE) $(call panel_keep,$(PANEL_PLACED_RES)) cts > $(PANEL)/cts.log 2>&1 \
	  || { tail -40 $(PANEL)/cts.log; exit 1; }
	cp $(PANEL_RES)/4_cts.odb $@

$(PANEL)/cts_timing_slow.txt: $(PANEL)/4_cts.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,placement,$(SLOW_LIBS),$@)
$(PANEL)/cts_timing_fast.txt: $(PANEL)/4_cts.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,placement,$(FAST_LIBS),$@)

$(PANEL)/grt.sum: $(PANEL)/4_cts.odb FORCE
	$(call write_sum,$(PANEL)/4_cts.odb $(PANEL_LATE_FLOW),)

$(PANEL)/5_1_grt.odb: $(PANEL)/grt.sum
	rm -f $(PANEL_RES)/[56]_* $(PANEL_RES)/route.guide $(PANEL_LOGS)/[56]_*
	$(PANEL_ORFS_MAKE) $(call panel_keep,$(PANEL_CTS_RES)) grt > $(PANEL)/grt.log 2>&1 \
	  || { tail -40 $(PANEL)/grt.log; exit 1; }
	cp $(PANEL_RES)/5_1_grt.odb $@

$(PANEL)/grt_timing_slow.txt: $(PANEL)/5_1_grt.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,global,$(SLOW_LIBS),$@)
$(PANEL)/grt_timing_fast.txt: $(PANEL)/5_1_grt.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,global,$(FAST_LIBS),$@)

$(PANEL)/route.sum: $(PANEL)/5_1_grt.odb FORCE
	$(call write_sum,$(PANEL)/5_1_grt.odb $(PANEL_LATE_FLOW),)

$(PANEL)/5_route.odb: $(PANEL)/route.sum
	rm -f $(PANEL_RES)/5_[23]_* $(PANEL_RES)/5_route.* $(PANEL_RES)/6_* $(PANEL_LOGS)/5_[23]_* $(PANEL_LOGS)/6_*
	$(PANEL_ORFS_MAKE) $(call panel_keep,$(PANEL_GRT_RES)) route > $(PANEL)/route.log 2>&1 \
	  || { tail -40 $(PANEL)/route.log; exit 1; }
	cp $(PANEL_RES)/5_route.odb $@

$(PANEL)/route_timing_slow.txt: $(PANEL)/5_route.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,extracted,$(SLOW_LIBS),$@)
$(PANEL)/route_timing_fast.txt: $(PANEL)/5_route.odb $(PANEL_SDC) flow/det_panel/report_stage.tcl
	$(call panel_report,$<,extracted,$(FAST_LIBS),$@)

$(PANEL)/final.sum: $(PANEL)/5_route.odb FORCE
	$(call write_sum,$(PANEL)/5_route.odb $(PANEL_LATE_FLOW),)

$(PANEL)/6_final.odb: $(PANEL)/final.sum
	rm -f $(PANEL_RES)/6_* $(PANEL_LOGS)/6_*
	$(PANEL_ORFS_MAKE) $(call panel_keep,$(PANEL_ROUTE_RES)) finish > $(PANEL)/final.log 2>&1 \
	  || { tail -40 $(PANEL)/final.log; exit 1; }
	cp $(PANEL_RES)/6_final.odb $@

# The DEF is the one that the GDS was merged from.
$(PANEL)/final.def: $(PANEL)/6_final.odb
	cp $(PANEL_RES)/6_final.def $@

$(PANEL)/final.gds: $(PANEL)/6_final.odb
	cp $(PANEL_RES)/6_final.gds $@

# ----------------------------------------------------------------------------
# det_panel equivalence
# ----------------------------------------------------------------------------

# The placed netlist against the RTL, with scan held in functional mode
PANEL_EQ := $(PANEL)/eqcheck

.PHONY: det_panel-eqcheck
det_panel-eqcheck: $(PANEL_EQ)/proof.txt

$(PANEL)/eqcheck.sum: $(PANEL)/3_place.odb FORCE
	$(call write_sum,$(PANEL)/3_place.odb $(PANEL)/synth.v $(PANEL_SOURCES) tools/flow.mk tools/eqcheck_job.yaml,$(SLOW_LIBS) $(MACRO_LIBS))

$(PANEL_EQ)/proof.txt: $(PANEL)/eqcheck.sum
	$(call run_eqcheck,det_panel,$(PANEL)/3_place.odb,$(PANEL)/stages,$(PANEL_SOURCES),$(MACRO_LIBS),clk_core clk_fe,scan_out,$(PANEL_EQ))

# ----------------------------------------------------------------------------
# maradi_det
# ----------------------------------------------------------------------------

TOP      := $(BUILD)/maradi_det
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_RES  := $(TOP_ORFS)/results/asap7/maradi_det/base
TOP_FLOW := flow/maradi_det/config.mk flow/maradi_det/floorplan.tcl flow/maradi_det/pdn.tcl \
            flow/scan_swap.tcl flow/scan_stitch.tcl flow/common.tcl tools/flow.mk
PANEL_VIEWS := $(PANEL)/det_panel.lef $(PANEL)/det_panel_slow.lib
TOP_ORFS_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/maradi_det/config.mk) \
  WORK_HOME=$(TOP_ORFS) SDC_FILE=$(abspath $(TOP_SDC)) PANEL_DIR=$(abspath $(PANEL))

.PHONY: maradi_det-synth maradi_det-floorplan maradi_det-place maradi_det-check maradi_det-timing
maradi_det-synth:     $(TOP)/synth.v
maradi_det-floorplan: $(TOP)/2_floorplan.odb
maradi_det-place:     $(TOP)/3_place.odb $(TOP)/placed.def $(TOP)/place.png $(TOP)/place_region.png
maradi_det-check:     $(TOP)/check_floorplan.txt
maradi_det-timing:    $(TOP)/place_timing_slow.txt

$(TOP)/synth.sum: FORCE
	$(call write_sum,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl tools/flow.mk,$(SLOW_LIBS) $(DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.sum
	$(call run_synth,maradi_det,$@,$(TOP_SOURCES),$(TOP_SDC),$(MACRO_LIBS),$(MACRO_LEFS),det_panel)
	python3 scripts/vt_share.py --max 35 $@ | tee $(TOP)/vt_share.txt

$(TOP)/floorplan.sum: $(TOP)/synth.v $(PANEL_VIEWS) FORCE
	$(call write_sum,$(TOP)/synth.v $(TOP_SDC) $(PANEL_VIEWS) $(TOP_FLOW),)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	rm -rf $(TOP_RES)/[123]_* && mkdir -p $(TOP_RES)
	cp $(TOP)/synth.v $(TOP_RES)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RES)/1_2_yosys.sdc
	$(TOP_ORFS_MAKE) -o $(TOP_RES)/1_2_yosys.v -o $(TOP_RES)/1_2_yosys.sdc floorplan > $(TOP)/floorplan.log 2>&1 \
	  || { tail -40 $(TOP)/floorplan.log; exit 1; }
	cp $(TOP_RES)/2_floorplan.odb $@

$(TOP)/place.sum: $(TOP)/2_floorplan.odb FORCE
	$(call write_sum,$(TOP)/2_floorplan.odb $(TOP_FLOW),)

$(TOP)/3_place.odb: $(TOP)/place.sum
	rm -f $(TOP_RES)/3_*
	$(TOP_ORFS_MAKE) $(foreach f,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_floorplan.odb 2_floorplan.sdc,-o $(TOP_RES)/$(f)) \
	  place > $(TOP)/place.log 2>&1 || { tail -40 $(TOP)/place.log; exit 1; }
	cp $(TOP_RES)/3_place.odb $@

$(TOP)/placed.def: $(TOP)/3_place.odb
	$(call write_def_from_odb,$<,$@)

$(TOP)/place.png: $(TOP)/placed.def
	$(call draw_def,$(TECH_LEF) $(PLATFORM_LEFS) $(MACRO_LEFS) $(PANEL)/det_panel.lef,$<,$@,M8)

# The top logic region alone, where its cells are large enough to see
$(TOP)/place_region.png: $(TOP)/placed.def
	$(call draw_def,$(TECH_LEF) $(PLATFORM_LEFS) $(MACRO_LEFS) $(PANEL)/det_panel.lef,$<,$@,,640 0 890 196.56)

$(TOP)/place_timing_slow.txt: $(TOP)/3_place.odb $(TOP_SDC)
	$(call report_timing,$<,$(TOP_SDC),$(SLOW_LIBS) $(MACRO_LIBS) $(PANEL)/det_panel_slow.lib,$@)

$(TOP)/check_floorplan.txt: $(TOP)/placed.def scripts/check_floorplan.tcl flow/maradi_det/config.mk
	$(call check_floorplan,maradi_det,$<,$@)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

.PHONY: check-bad-inputs
BAD_FLOORPLAN_RULES := outline/height macro/orientation macro/pin_edge macro/keep_out \
                       pins/side pins/track pins/partners scan/complete threshold/slvt \
                       supply/connected macro/overlap

# Each bad input must fail, and on the rules that it breaks, not by a crash.
check-bad-inputs:
	@mkdir -p $(BUILD)/flow
	@if $(call check_floorplan_cmd,det_panel,tests/cases/floorplan_bad/det_panel.def,$(BUILD)/flow/bad_floorplan.txt) \
	  > $(BUILD)/flow/bad_floorplan.log 2>&1; then echo "FAIL: the floorplan check passed a bad floorplan"; exit 1; fi
	@for rule in $(BAD_FLOORPLAN_RULES); do \
	  grep -q "^FAIL $$rule " $(BUILD)/flow/bad_floorplan.txt || { echo "FAIL: bad floorplan not caught by $$rule"; exit 1; }; \
	done
	@echo "PASS bad floorplan rejected by $(words $(BAD_FLOORPLAN_RULES)) rules"
	@if python3 scripts/vt_share.py --max 35 tests/cases/vt_bad/netlist.v > $(BUILD)/flow/bad_vt.txt 2>&1; \
	  then echo "FAIL: the threshold check passed a bad netlist"; exit 1; fi
	@grep -q '^FAIL SLVT share' $(BUILD)/flow/bad_vt.txt || { echo "FAIL: bad netlist not caught"; exit 1; }
	@echo "PASS bad netlist rejected"

# ----------------------------------------------------------------------------
# Model, sign-off and CI
# ----------------------------------------------------------------------------

SIGNOFF := signoff
CI      := $(BUILD)/ci

.PHONY: model-test function-check early-check ci

model-test:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

# The testbench, coverage of the plan's runs and mutants, on the RTL of both levels
function-check:
	$(SIGNOFF) run -j 8 signoff/maradi_det.toml --only lock,design,bench,mutants --out $(CI)/function_top
	$(SIGNOFF) run -j 8 signoff/det_panel.toml --only lock,design --out $(CI)/function_panel

# Constraints and taps before routing: the placed panel, the synthesized top
early-check: $(PANEL)/placed.def $(PANEL)/det_panel.lef $(PANEL)/det_panel_slow.lib \
             $(PANEL)/det_panel_typical.lib $(PANEL)/det_panel_fast.lib $(TOP)/synth.v
	$(SIGNOFF) run -j 8 signoff/det_panel.toml --early $(PANEL)/placed.def --out $(CI)/early_panel
	$(SIGNOFF) run -j 8 signoff/maradi_det.toml --early $(TOP)/synth.v --out $(CI)/early_top

ci: model-test function-check det_panel-place det_panel-check check-bad-inputs det_panel-eqcheck early-check
	@echo "CI checks passed"
