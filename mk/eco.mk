# ============================================================================
# eco.mk : kit update and the ECO of both levels
# ============================================================================

# Frozen routed levels that the ECO starts from. Each folder holds the
# level's 6_final.odb, final.def, final.v and layout.sdc, and the panel's
# also its abstract and timing views.
FROZEN_PANEL ?= $(PANEL)
FROZEN_TOP   ?= $(TOP)

KIT        := $(BUILD)/kit/asap7
KIT_STAMP  := $(BUILD)/kit/kit.done
KIT_LIST   := eco/banned_cells.txt
ECO_PANEL  := $(BUILD)/det_panel_eco
ECO_TOP    := $(BUILD)/maradi_det_eco
ECO_REPORT := $(BUILD)/eco

# Libraries of the updated copy, in the order that the platform lists them
kit_files = $(subst $(PLATFORM_DIR),$(abspath $(KIT)),$(1))
KIT_SLOW_LIBS    := $(call kit_files,$(SLOW_LIBS))
KIT_FAST_LIBS    := $(call kit_files,$(FAST_LIBS))
KIT_TYPICAL_LIBS := $(call kit_files,$(TYPICAL_LIBS))
KIT_MACRO_LIBS   := $(call kit_files,$(MACRO_LIBS))
KIT_REGFILE_LIB  := $(abspath $(KIT))/lib/NLDM/fakeregfile_128x64.lib

ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 0
# The top repairs hold with this margin, in ps. Its sign-off read hold at FF
# 3.6 ps worse than the ECO's own final timing (run 24), and routing took
# 2.6 ps of a 5 ps margin from the decoder's prior data, which reach
# det_prior's byte buffer through a short mux (run 25).
ECO_TOP_HOLD_MARGIN ?= 10
ECO_ROUNDS       ?= 2

# Carry select on chains of at least this many full adders on failing
# paths (0: none), in up to ECO_CHAIN_PASSES passes before the repair
ECO_PANEL_CHAIN_MIN ?= 0
ECO_TOP_CHAIN_MIN   ?= 8
ECO_CHAIN_PASSES    ?= 3
# Late inputs of AND and OR cascades go to the last gate where its other
# input has this much more slack, in ps (0: never).
ECO_REBALANCE_PS    ?= 40
# Threads of the ECO sessions, pinned, since routing repeats exactly only at
# a fixed count
ECO_THREADS         ?= 3

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

.PHONY: eco-kit eco-kit-check eco-kit-bad eco-banned-list
eco-kit:       $(KIT_STAMP)
eco-kit-check: $(BUILD)/kit/check.txt

# The copy is made afresh from the installed platform, and its banned list
# must equal the committed one.
# Stages of the ECO rerun when the sums of their inputs change.
$(BUILD)/kit/kit.sum: FORCE
	$(call write_sum,eco/kit_update.py $(KIT_LIST),$(PLATFORM_DIR))

$(KIT_STAMP): $(BUILD)/kit/kit.sum
	@mkdir -p $(dir $@)
	python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT) --list $(BUILD)/kit/banned_cells.txt
	@cmp -s $(BUILD)/kit/banned_cells.txt $(KIT_LIST) \
	  || { echo "FAIL $(KIT_LIST) is not the list that eco/kit_update.py gives: run make eco-banned-list"; exit 1; }
	touch $@

eco-banned-list:
	@mkdir -p $(BUILD)/kit
	python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT) --list $(KIT_LIST)
	touch $(KIT_STAMP)

$(BUILD)/kit/check.txt: $(KIT_STAMP) eco/check_kit.py
	python3 eco/check_kit.py --platform $(PLATFORM_DIR) --copy $(KIT) --list $(KIT_LIST) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -3 $@

# A copy with one capacitance left at the installed value must fail on that
# line, and on nothing outside the layer RC.
eco-kit-bad: $(KIT_STAMP)
	rm -rf $(BUILD)/kit_bad && mkdir -p $(BUILD)/kit_bad
	cp -r $(KIT) $(BUILD)/kit_bad/asap7
	sed -i -f tests/cases/kit_bad/one_value.sed $(BUILD)/kit_bad/asap7/setRC.tcl
	@if python3 eco/check_kit.py --platform $(PLATFORM_DIR) --copy $(BUILD)/kit_bad/asap7 --list $(KIT_LIST) \
	  > $(BUILD)/kit_bad/check.txt 2>&1; then echo "FAIL the kit check passed a wrong copy"; exit 1; fi
	@grep '^FAIL' $(BUILD)/kit_bad/check.txt
	@grep -q '^FAIL setRC.tcl line 6: capacitance' $(BUILD)/kit_bad/check.txt \
	  || { echo "FAIL the wrong copy was not caught on M4's capacitance"; exit 1; }
	@! grep '^FAIL' $(BUILD)/kit_bad/check.txt | grep -v '^FAIL setRC.tcl\|^FAIL kit check:' \
	  || { echo "FAIL the wrong copy was caught on more than the layer RC"; exit 1; }
	@echo "PASS wrong copy rejected on M4's capacitance"

# ----------------------------------------------------------------------------
# Sign-off configurations of the ECO levels
# ----------------------------------------------------------------------------

# Generated from the frozen levels' configurations, so that both judge the
# same modes, budgets, macros and crossings.
.PHONY: eco-configs eco-config-check eco-config-bad
eco_config = python3 scripts/eco_config.py --level $(1) --frozen signoff/$(1).toml --out $(2)

eco-configs:
	$(call eco_config,det_panel,signoff/det_panel_eco.toml)
	$(call eco_config,maradi_det,signoff/maradi_det_eco.toml)

eco-config-check:
	$(call eco_config,det_panel,signoff/det_panel_eco.toml) --check
	$(call eco_config,maradi_det,signoff/maradi_det_eco.toml) --check

# An ECO configuration that lacks one crossing of the frozen one must fail.
eco-config-bad:
	@mkdir -p $(BUILD)/checks/eco_config_bad
	python3 tests/cases/eco_config_bad/drop_crossing.py signoff/det_panel_eco.toml $(BUILD)/checks/eco_config_bad/det_panel_eco.toml
	@if $(call eco_config,det_panel,$(BUILD)/checks/eco_config_bad/det_panel_eco.toml) --check \
	  > $(BUILD)/checks/eco_config_bad/check.txt; then echo "FAIL: the configuration check passed a dropped crossing"; exit 1; fi
	@cat $(BUILD)/checks/eco_config_bad/check.txt
	@echo "PASS configuration without a crossing rejected"

# ----------------------------------------------------------------------------
# Banned cells in the frozen levels
# ----------------------------------------------------------------------------

.PHONY: eco-banned-frozen eco-banned
count_banned = python3 eco/count_banned.py --list $(KIT_LIST) --expect-zero

# The frozen levels hold banned cells, so the count must fail on them, and
# fail by counting them: a count that stops on a missing or unread netlist
# is no such failure.
eco-banned-frozen: $(KIT_LIST) $(FROZEN_PANEL)/final.v $(FROZEN_TOP)/final.v
	@mkdir -p $(ECO_REPORT)
	@if $(count_banned) det_panel=$(FROZEN_PANEL)/final.v maradi_det=$(FROZEN_TOP)/final.v \
	  > $(ECO_REPORT)/banned_frozen.txt 2>&1; then \
	  cat $(ECO_REPORT)/banned_frozen.txt; echo "FAIL no banned cell found in the frozen levels"; exit 1; fi
	@grep -q '^FAIL banned cells: [1-9][0-9]* instances' $(ECO_REPORT)/banned_frozen.txt || \
	  { tail -5 $(ECO_REPORT)/banned_frozen.txt; echo "FAIL the count of the frozen levels stopped before its end"; exit 1; }
	@head -3 $(ECO_REPORT)/banned_frozen.txt && tail -1 $(ECO_REPORT)/banned_frozen.txt

eco-banned: $(ECO_PANEL)/final.v $(ECO_TOP)/final.v
	@mkdir -p $(ECO_REPORT)
	$(count_banned) det_panel=$(ECO_PANEL)/final.v det_panel_def=$(ECO_PANEL)/final.def \
	  maradi_det=$(ECO_TOP)/final.v maradi_det_def=$(ECO_TOP)/final.def | tee $(ECO_REPORT)/banned_eco.txt

# ----------------------------------------------------------------------------
# ECO of a level
# ----------------------------------------------------------------------------

# run_eco: frozen folder, eco folder, slow libs, fast libs, signal layers,
#          clock layers, bottom layer, top layer, hooks before and after routing,
#          shortest adder chain split, hold margin
define run_eco
	rm -rf $(2) && mkdir -p $(2)/frozen
	cp $(1)/6_final.odb $(1)/final.def $(1)/final.v $(1)/layout.sdc $(2)/frozen/
	env ECO_SLOW_LIBS="$(3)" ECO_FAST_LIBS="$(4)" ECO_ODB=$(abspath $(2))/frozen/6_final.odb \
	  ECO_SDC=$(abspath $(2))/frozen/layout.sdc ECO_PLATFORM=$(abspath $(KIT)) ECO_BANNED=$(abspath $(KIT_LIST)) \
	  ECO_SIGNAL_LAYERS=$(5) ECO_CLOCK_LAYERS=$(6) ECO_BOTTOM_LAYER=$(7) ECO_TOP_LAYER=$(8) \
	  ECO_ROUTE_PRE="$(strip $(9))" ECO_ROUTE_POST="$(strip $(10))" FLOW_DIR=$(abspath flow) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(strip $(12)) ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_CHAIN_MIN=$(strip $(11)) ECO_CHAIN_PASSES=$(ECO_CHAIN_PASSES) \
	  ECO_REBALANCE_PS=$(ECO_REBALANCE_PS) \
	  ECO_FILL_CELLS="$(call kit_files,$(call platform_var,FILL_CELLS))" ECO_OUT_DIR=$(abspath $(2)) \
	  timeout 5400 $(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit eco/eco_kit.tcl > $(2)/eco.log 2>&1 \
	  || { tail -30 $(2)/eco.log; exit 1; }
	@grep -a '^ECO:' $(2)/eco.log
endef

# ----------------------------------------------------------------------------
# det_panel ECO
# ----------------------------------------------------------------------------

ECO_PANEL_SLOW := $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)
ECO_PANEL_FAST := $(KIT_FAST_LIBS) $(KIT_MACRO_LIBS)

.PHONY: det_panel-eco
det_panel-eco: $(ECO_PANEL)/6_final.odb $(ECO_PANEL)/final.def $(ECO_PANEL)/final.v

ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_CHAIN_PASSES) $(ECO_REBALANCE_PS) $(ECO_THREADS)

$(ECO_REPORT)/det_panel_eco.sum: $(KIT_STAMP) $(FROZEN_PANEL)/6_final.odb FORCE
	$(call write_sum,$(BUILD)/kit/kit.sum eco/eco_kit.tcl $(FROZEN_PANEL)/6_final.odb $(FROZEN_PANEL)/layout.sdc \
	  flow/det_panel/route_pre.tcl flow/det_panel/route_post.tcl,$(ECO_SETTINGS) $(ECO_PANEL_CHAIN_MIN))

$(ECO_PANEL)/6_final.odb: $(ECO_REPORT)/det_panel_eco.sum
	$(call run_eco,$(FROZEN_PANEL),$(ECO_PANEL),$(ECO_PANEL_SLOW),$(ECO_PANEL_FAST),M2-M5,M4-M5,M2,M5,\
	  $(abspath flow/det_panel/route_pre.tcl),$(abspath flow/det_panel/route_post.tcl),$(ECO_PANEL_CHAIN_MIN),$(ECO_HOLD_MARGIN))
	cp $(ECO_PANEL)/eco.odb $@

$(ECO_PANEL)/final.def: $(ECO_PANEL)/6_final.odb
	cp $(ECO_PANEL)/eco.def $@

$(ECO_PANEL)/final.v: $(ECO_PANEL)/6_final.odb
	cp $(ECO_PANEL)/eco.v $@

# GDS of an ECO level, merged by the stock flow's own step from the copy
# eco_gds: level, eco folder, extra flow variables
define eco_gds
	rm -rf $(2)/orfs && mkdir -p $(2)/orfs/results/asap7/$(1)/base $(2)/orfs/logs/asap7/$(1)/base
	cp $(2)/final.def $(2)/orfs/results/asap7/$(1)/base/6_final.def
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2))/orfs \
	  PLATFORM_DIR=$(abspath $(KIT)) $(3) do-gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	cp $(2)/orfs/results/asap7/$(1)/base/6_final.gds $(2)/final.gds
endef

$(ECO_PANEL)/final.gds: $(ECO_PANEL)/final.def
	$(call eco_gds,det_panel,$(ECO_PANEL),)

# Timing at one corner and mode, extracted by the given platform's rules
# eco_timing: odb, platform, libs, sdc, label, spef, report
define eco_timing
	env REPORT_LIBS="$(3)" REPORT_ODB=$(abspath $(1)) REPORT_PLATFORM=$(abspath $(2)) REPORT_SDC="$(abspath $(4))" \
	  REPORT_LABEL=$(5) REPORT_SPEF=$(abspath $(6)) \
	  timeout 1800 $(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit eco/eco_report.tcl > $(7) 2>&1 \
	  || { tail -20 $(7); exit 1; }
	@grep -a '^slack' $(7)
endef

# One extraction for each corner; ASAP7 has one set of rules, so the three
# files agree.
$(ECO_PANEL)/final_slow.spef: $(ECO_PANEL)/6_final.odb
	$(call eco_timing,$<,$(KIT),$(ECO_PANEL_SLOW),constraints/det_panel_func.sdc,eco_func_slow,$@,$(ECO_PANEL)/timing_func_slow.txt)
$(ECO_PANEL)/final_fast.spef: $(ECO_PANEL)/6_final.odb
	$(call eco_timing,$<,$(KIT),$(ECO_PANEL_FAST),constraints/det_panel_func.sdc,eco_func_fast,$@,$(ECO_PANEL)/timing_func_fast.txt)
$(ECO_PANEL)/final_typical.spef: $(ECO_PANEL)/6_final.odb
	$(call eco_timing,$<,$(KIT),$(KIT_TYPICAL_LIBS) $(KIT_MACRO_LIBS),constraints/det_panel_func.sdc,eco_func_typical,$@,$(ECO_PANEL)/timing_func_typical.txt)
$(ECO_PANEL)/final.spef: $(ECO_PANEL)/final_slow.spef
	cp $< $@

# Views of the ECO panel, one corner a session, from an SDC without the
# driving cells
$(ECO_PANEL)/abstract.sdc: $(ECO_PANEL)/6_final.odb
	grep -v '^\s*set_driving_cell' $(ECO_PANEL)/frozen/layout.sdc > $@

$(ECO_PANEL)/det_panel.lef: $(ECO_PANEL)/det_panel_slow.lib
$(ECO_PANEL)/det_panel_slow.lib: $(ECO_PANEL)/6_final.odb $(ECO_PANEL)/final_slow.spef $(ECO_PANEL)/abstract.sdc
	$(call write_view,det_panel_slow,$<,$(ECO_PANEL)/final_slow.spef,$(ECO_PANEL)/abstract.sdc,$(ECO_PANEL_SLOW),$@,$(abspath $(ECO_PANEL)/det_panel.lef),$(ECO_PANEL)/view_slow.log)
$(ECO_PANEL)/det_panel_typical.lib: $(ECO_PANEL)/6_final.odb $(ECO_PANEL)/final_typical.spef $(ECO_PANEL)/abstract.sdc
	$(call write_view,det_panel_typical,$<,$(ECO_PANEL)/final_typical.spef,$(ECO_PANEL)/abstract.sdc,$(KIT_TYPICAL_LIBS) $(KIT_MACRO_LIBS),$@,,$(ECO_PANEL)/view_typical.log)
$(ECO_PANEL)/det_panel_fast.lib: $(ECO_PANEL)/6_final.odb $(ECO_PANEL)/final_fast.spef $(ECO_PANEL)/abstract.sdc
	$(call write_view,det_panel_fast,$<,$(ECO_PANEL)/final_fast.spef,$(ECO_PANEL)/abstract.sdc,$(ECO_PANEL_FAST),$@,,$(ECO_PANEL)/view_fast.log)

.PHONY: det_panel-eco-views det_panel-eco-final
det_panel-eco-views: $(ECO_PANEL)/det_panel.lef $(ECO_PANEL)/det_panel_slow.lib \
                     $(ECO_PANEL)/det_panel_typical.lib $(ECO_PANEL)/det_panel_fast.lib
det_panel-eco-final: det_panel-eco det_panel-eco-views $(ECO_PANEL)/final.gds $(ECO_PANEL)/final.spef \
                     $(ECO_PANEL)/final_typical.spef $(ECO_PANEL)/final_fast.spef $(ECO_PANEL)/change_list.txt

$(ECO_PANEL)/change_list.txt: $(ECO_PANEL)/6_final.odb eco/change_list.py
	python3 eco/change_list.py --level det_panel --changes $(ECO_PANEL)/changes.tsv \
	  --nets $(ECO_PANEL)/rerouted_nets.txt --out $@

# ----------------------------------------------------------------------------
# maradi_det ECO
# ----------------------------------------------------------------------------

# The top reads the ECO panel's views in place of the frozen ones.
# The top logic holds no memory, so no memory view is read.
ECO_TOP_SLOW := $(KIT_SLOW_LIBS) $(ECO_PANEL)/det_panel_slow.lib
ECO_TOP_FAST := $(KIT_FAST_LIBS) $(ECO_PANEL)/det_panel_fast.lib
ECO_TOP_TYPICAL := $(KIT_TYPICAL_LIBS) $(ECO_PANEL)/det_panel_typical.lib

.PHONY: maradi_det-eco maradi_det-eco-final
maradi_det-eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v
maradi_det-eco-final: maradi_det-eco $(ECO_TOP)/final.gds $(ECO_TOP)/final.spef $(ECO_TOP)/final_typical.spef \
                      $(ECO_TOP)/final_fast.spef $(ECO_TOP)/change_list.txt

$(ECO_REPORT)/maradi_det_eco.sum: $(KIT_STAMP) $(FROZEN_TOP)/6_final.odb $(ECO_PANEL)/det_panel_slow.lib \
                                  $(ECO_PANEL)/det_panel_fast.lib FORCE
	$(call write_sum,$(BUILD)/kit/kit.sum eco/eco_kit.tcl $(FROZEN_TOP)/6_final.odb $(FROZEN_TOP)/layout.sdc \
	  $(ECO_PANEL)/det_panel_slow.lib $(ECO_PANEL)/det_panel_fast.lib,$(ECO_SETTINGS) $(ECO_TOP_CHAIN_MIN) $(ECO_TOP_HOLD_MARGIN))

$(ECO_TOP)/eco.odb: $(ECO_REPORT)/maradi_det_eco.sum
	$(call run_eco,$(FROZEN_TOP),$(ECO_TOP),$(ECO_TOP_SLOW),$(ECO_TOP_FAST),M2-M7,M4-M7,M2,M7,,,$(ECO_TOP_CHAIN_MIN),$(ECO_TOP_HOLD_MARGIN))

# Last fixes on the routed ECO top (eco/eco_fix.tcl), for two kinds of path
# that the top's own timing reads better than the flat timing over both
# levels. Figures of the flat timing of run 25 at SS:
# - reset recovery into a panel: the 909 ps limit less the synchronizer's
#   recovery value of -15.2 ps leaves 924.2 ps at its flip-flops, and the
#   66.2 ps from the panel's rst_core_n pin to them leave 858 ps at the pin;
#   the budget keeps 28 ps of it as margin.
# - hold from an input port: the flat design's mean clk_core arrival is
#   24.6 ps earlier than the top's (772.4 against 797.0 ps), so a path keeps
#   that much less hold slack; the target adds 5 ps to it.
# A delay buffer goes only where the pin keeps this much setup slack.
ECO_FIX_RESET_BUDGET ?= 830
ECO_FIX_PORT_HOLD_SS ?= 30
ECO_FIX_SETUP_KEEP   ?= 45
ECO_FIX_DELAY_CELL   ?= BUFx2_ASAP7_75t_R
ECO_FIX_SETTINGS = $(ECO_FIX_RESET_BUDGET) $(ECO_FIX_PORT_HOLD_SS) $(ECO_FIX_SETUP_KEEP) $(ECO_FIX_DELAY_CELL) $(ECO_THREADS)

$(ECO_REPORT)/maradi_det_eco_fix.sum: $(ECO_TOP)/eco.odb FORCE
	$(call write_sum,eco/eco_fix.tcl $(ECO_TOP)/eco.odb $(ECO_PANEL)/det_panel_slow.lib $(ECO_PANEL)/det_panel_fast.lib,$(ECO_FIX_SETTINGS))

$(ECO_TOP)/6_final.odb: $(ECO_REPORT)/maradi_det_eco_fix.sum
	rm -f $(ECO_TOP)/fix.* $(ECO_TOP)/fix_*
	env ECO_SLOW_LIBS="$(ECO_TOP_SLOW)" ECO_FAST_LIBS="$(ECO_TOP_FAST)" ECO_ODB=$(abspath $(ECO_TOP))/eco.odb \
	  ECO_SDC=$(abspath $(ECO_TOP))/frozen/layout.sdc ECO_PLATFORM=$(abspath $(KIT)) ECO_BANNED=$(abspath $(KIT_LIST)) \
	  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M7 \
	  ECO_FILL_CELLS="$(call kit_files,$(call platform_var,FILL_CELLS))" ECO_OUT_DIR=$(abspath $(ECO_TOP)) \
	  FIX_RESET_BUDGET=$(ECO_FIX_RESET_BUDGET) FIX_PORT_HOLD_SS=$(ECO_FIX_PORT_HOLD_SS) \
	  FIX_SETUP_KEEP=$(ECO_FIX_SETUP_KEEP) FIX_DELAY_CELL=$(ECO_FIX_DELAY_CELL) \
	  timeout 3600 $(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit eco/eco_fix.tcl > $(ECO_TOP)/fix.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/fix.log; exit 1; }
	@grep -a '^ECO fix:' $(ECO_TOP)/fix.log | grep -v 'reset .* budget [0-9]* ps$$'
	cp $(ECO_TOP)/fix.odb $@

$(ECO_TOP)/final.def: $(ECO_TOP)/6_final.odb
	cp $(ECO_TOP)/fix.def $@

$(ECO_TOP)/final.v: $(ECO_TOP)/6_final.odb
	cp $(ECO_TOP)/fix.v $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PANEL)/final.gds $(ECO_PANEL)/det_panel.lef
	$(call eco_gds,maradi_det,$(ECO_TOP),PANEL_DIR=$(abspath $(ECO_PANEL)))

$(ECO_TOP)/final_slow.spef: $(ECO_TOP)/6_final.odb $(ECO_PANEL)/det_panel_slow.lib
	$(call eco_timing,$<,$(KIT),$(ECO_TOP_SLOW),constraints/maradi_det_func.sdc,eco_func_slow,$@,$(ECO_TOP)/timing_func_slow.txt)
$(ECO_TOP)/final_fast.spef: $(ECO_TOP)/6_final.odb $(ECO_PANEL)/det_panel_fast.lib
	$(call eco_timing,$<,$(KIT),$(ECO_TOP_FAST),constraints/maradi_det_func.sdc,eco_func_fast,$@,$(ECO_TOP)/timing_func_fast.txt)
$(ECO_TOP)/final_typical.spef: $(ECO_TOP)/6_final.odb $(ECO_PANEL)/det_panel_typical.lib
	$(call eco_timing,$<,$(KIT),$(ECO_TOP_TYPICAL),constraints/maradi_det_func.sdc,eco_func_typical,$@,$(ECO_TOP)/timing_func_typical.txt)
$(ECO_TOP)/final.spef: $(ECO_TOP)/final_slow.spef
	cp $< $@

# The fix stage's rows follow the ECO's, and count against the ECO's result.
$(ECO_TOP)/change_list.txt: $(ECO_TOP)/6_final.odb eco/change_list.py
	cat $(ECO_TOP)/changes.tsv $(ECO_TOP)/fix_changes.tsv > $(ECO_TOP)/changes_all.tsv
	sort -u $(ECO_TOP)/rerouted_nets.txt $(ECO_TOP)/fix_rerouted_nets.txt > $(ECO_TOP)/rerouted_all.txt
	python3 eco/change_list.py --level maradi_det --changes $(ECO_TOP)/changes_all.tsv \
	  --nets $(ECO_TOP)/rerouted_all.txt --out $@

# Views of the ECO top, one corner a session, from an SDC without the
# driving cells
$(ECO_TOP)/abstract.sdc: $(ECO_TOP)/6_final.odb
	grep -v '^\s*set_driving_cell' $(ECO_TOP)/frozen/layout.sdc > $@

$(ECO_TOP)/maradi_det.lef: $(ECO_TOP)/maradi_det_slow.lib
$(ECO_TOP)/maradi_det_slow.lib: $(ECO_TOP)/6_final.odb $(ECO_TOP)/final_slow.spef $(ECO_TOP)/abstract.sdc
	$(call write_view,maradi_det_slow,$<,$(ECO_TOP)/final_slow.spef,$(ECO_TOP)/abstract.sdc,$(ECO_TOP_SLOW),$@,$(abspath $(ECO_TOP)/maradi_det.lef),$(ECO_TOP)/view_slow.log)
$(ECO_TOP)/maradi_det_typical.lib: $(ECO_TOP)/6_final.odb $(ECO_TOP)/final_typical.spef $(ECO_TOP)/abstract.sdc
	$(call write_view,maradi_det_typical,$<,$(ECO_TOP)/final_typical.spef,$(ECO_TOP)/abstract.sdc,$(ECO_TOP_TYPICAL),$@,,$(ECO_TOP)/view_typical.log)
$(ECO_TOP)/maradi_det_fast.lib: $(ECO_TOP)/6_final.odb $(ECO_TOP)/final_fast.spef $(ECO_TOP)/abstract.sdc
	$(call write_view,maradi_det_fast,$<,$(ECO_TOP)/final_fast.spef,$(ECO_TOP)/abstract.sdc,$(ECO_TOP_FAST),$@,,$(ECO_TOP)/view_fast.log)

.PHONY: maradi_det-eco-views
maradi_det-eco-views: $(ECO_TOP)/maradi_det.lef $(ECO_TOP)/maradi_det_slow.lib \
                      $(ECO_TOP)/maradi_det_typical.lib $(ECO_TOP)/maradi_det_fast.lib

# ----------------------------------------------------------------------------
# Timing before and after
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF in both modes: the frozen levels with the
# installed platform's wires, the same layouts with the raised capacitance
# only, and the ECO levels. The top reads the panel views of its own stage.
ECO_STAGES := frozen_rc new_rc eco
stage_odb      = $(if $(filter eco,$(2)),$(if $(filter det_panel,$(1)),$(ECO_PANEL),$(ECO_TOP)),$(if $(filter det_panel,$(1)),$(FROZEN_PANEL),$(FROZEN_TOP)))/6_final.odb
stage_platform = $(if $(filter frozen_rc,$(1)),$(PLATFORM_DIR),$(KIT))
stage_panel    = $(if $(filter eco,$(1)),$(ECO_PANEL),$(FROZEN_PANEL))
stage_libs     = $(if $(filter frozen_rc,$(2)),$(if $(filter slow,$(3)),$(SLOW_LIBS),$(FAST_LIBS)),$(if $(filter slow,$(3)),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS))) \
                 $(if $(filter det_panel,$(1)),$(call stage_macros,$(2)),$(call stage_regfile,$(2)) $(call stage_panel,$(2))/det_panel_$(3).lib)
stage_macros   = $(if $(filter frozen_rc,$(1)),$(MACRO_LIBS),$(KIT_MACRO_LIBS))
stage_regfile  = $(if $(filter frozen_rc,$(1)),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib,$(KIT_REGFILE_LIB))

# timing_rule: level, stage, mode, corner
define timing_rule
$(ECO_REPORT)/$(1)/$(2)_$(3)_$(4).txt: $(call stage_odb,$(1),$(2)) $(if $(filter frozen_rc,$(2)),,$(KIT_STAMP)) eco/eco_report.tcl
	@mkdir -p $$(dir $$@)
	$$(call eco_timing,$$<,$(call stage_platform,$(2)),$(call stage_libs,$(1),$(2),$(4)),constraints/$(1)_$(3).sdc,$(1)_$(2)_$(3)_$(4),$$(basename $$@).spef,$$@)
endef
$(foreach level,det_panel maradi_det,$(foreach stage,$(ECO_STAGES),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call timing_rule,$(level),$(stage),$(mode),$(corner)))))))

eco_reports = $(foreach stage,$(2),$(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_REPORT)/$(1)/$(stage)_$(mode)_$(corner).txt)))

# Setup is read at SS and hold at FF.
define timing_table
	@{ printf '%-12s %-10s %-6s %10s %10s\n' level stage mode 'setup SS' 'hold FF'; \
	  for file in $(2); do \
	    name=$$(basename $$file .txt); corner=$${name##*_}; rest=$${name%_*}; mode=$${rest##*_}; stage=$${rest%_*}; \
	    [ $$corner = slow ] || continue; \
	    setup=$$(grep -a "^slack .* setup " $$file | awk '{print $$4}'); \
	    hold=$$(grep -a "^slack .* hold " $${file%_slow.txt}_fast.txt | awk '{print $$4}'); \
	    printf '%-12s %-10s %-6s %10s %10s\n' $(1) $$stage $$mode "$$setup" "$$hold"; \
	  done; } > $(3)
	@cat $(3)
endef

.PHONY: eco-rc-cost eco-timing-panel eco-timing-top
# The raised capacitance alone on the frozen levels
eco-rc-cost: $(call eco_reports,det_panel,frozen_rc new_rc) $(call eco_reports,maradi_det,frozen_rc new_rc)
	$(call timing_table,det_panel,$(call eco_reports,det_panel,frozen_rc new_rc),$(ECO_REPORT)/rc_cost_det_panel.txt)
	$(call timing_table,maradi_det,$(call eco_reports,maradi_det,frozen_rc new_rc),$(ECO_REPORT)/rc_cost_maradi_det.txt)

eco-timing-panel: $(call eco_reports,det_panel,$(ECO_STAGES))
	$(call timing_table,det_panel,$(call eco_reports,det_panel,$(ECO_STAGES)),$(ECO_REPORT)/timing_det_panel.txt)

eco-timing-top: $(call eco_reports,maradi_det,$(ECO_STAGES))
	$(call timing_table,maradi_det,$(call eco_reports,maradi_det,$(ECO_STAGES)),$(ECO_REPORT)/timing_maradi_det.txt)

# ----------------------------------------------------------------------------
# Project checks on the ECO levels
# ----------------------------------------------------------------------------

# The same checks as on the frozen levels: floorplan and SLVT share of the
# routed layouts, scan shift through every chain, the four-state reset check
# on the routed netlists, and flat timing and skew across both ECO levels.
ECO_CHECKS := $(BUILD)/checks/eco
FLAT_ECO   := $(ECO_CHECKS)/flat

.PHONY: eco-checks eco-final-checks eco-scan-flush-panel eco-scan-flush-top eco-reset-x eco-flat-timing
eco-checks: eco-kit-check eco-kit-bad eco-banned-frozen eco-banned eco-pins eco-pins-bad eco-final-checks eco-scan-flush-panel eco-scan-flush-top eco-reset-x eco-flat-timing

# Every partition pin of the ECO panel's abstract stands where the frozen
# abstract has it: the pin sections of the two LEF files must be equal.
# pin_check: frozen LEF, ECO LEF, folder
pin_sections = awk '/^ *PIN /{keep=1} keep{print} /^ *END /{if (keep && $$2 != "PORT") keep=0}' $(1)
pin_check = mkdir -p $(3) && $(call pin_sections,$(1)) > $(3)/pins_frozen.txt && $(call pin_sections,$(2)) > $(3)/pins_eco.txt \
  && { test $$(grep -c '^ *PIN ' $(3)/pins_frozen.txt) -gt 0 || { echo "FAIL: no pin in $(1)"; exit 1; }; } \
  && { diff -q $(3)/pins_frozen.txt $(3)/pins_eco.txt > /dev/null \
       || { echo "FAIL: the ECO panel's pins differ from the frozen abstract"; diff $(3)/pins_frozen.txt $(3)/pins_eco.txt | head; exit 1; }; } \
  && echo "PASS $$(grep -c '^ *PIN ' $(3)/pins_eco.txt) partition pins as in the frozen abstract"

.PHONY: eco-pins eco-pins-bad
eco-pins: $(ECO_PANEL)/det_panel.lef $(FROZEN_PANEL)/det_panel.lef
	@$(call pin_check,$(FROZEN_PANEL)/det_panel.lef,$(ECO_PANEL)/det_panel.lef,$(ECO_CHECKS))

# A copy of the frozen abstract with one pin shape moved by one track must fail.
eco-pins-bad: $(FROZEN_PANEL)/det_panel.lef
	@mkdir -p $(ECO_CHECKS)/pins_bad
	python3 tests/cases/eco_pins_bad/move_pin.py $< $(ECO_CHECKS)/pins_bad/det_panel.lef
	@if ( $(call pin_check,$<,$(ECO_CHECKS)/pins_bad/det_panel.lef,$(ECO_CHECKS)/pins_bad) ) > $(ECO_CHECKS)/pins_bad/check.log 2>&1; \
	  then echo "FAIL: the pin check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL: the ECO panel's pins differ" $(ECO_CHECKS)/pins_bad/check.log \
	  || { echo "FAIL: the moved pin was not caught as a pin difference"; exit 1; }
	@grep -A3 '^FAIL' $(ECO_CHECKS)/pins_bad/check.log
	@echo "PASS moved pin rejected"

eco-final-checks: $(ECO_PANEL)/check_final.txt $(ECO_TOP)/check_final.txt
	python3 scripts/vt_share.py --max 35 $(ECO_PANEL)/final.v
	python3 scripts/vt_share.py --max 35 $(ECO_TOP)/final.v

$(ECO_PANEL)/check_final.txt: $(ECO_PANEL)/final.def scripts/check_floorplan.tcl flow/det_panel/config.mk
	@mkdir -p $(dir $@)
	$(call check_floorplan_cmd,det_panel,$<,$@,routed) > $@.log 2>&1 || { grep -a '^FAIL' $@.log; exit 1; }
	@grep -a '^PASS floorplan' $@

$(ECO_TOP)/check_final.txt: $(ECO_TOP)/final.def $(ECO_PANEL)/det_panel.lef scripts/check_floorplan.tcl flow/maradi_det/config.mk
	@mkdir -p $(dir $@)
	$(call check_floorplan_cmd,maradi_det,$<,$@,routed,$(abspath $(ECO_PANEL)/det_panel.lef)) > $@.log 2>&1 \
	  || { grep -a '^FAIL' $@.log; exit 1; }
	@grep -a '^PASS floorplan' $@

eco-scan-flush-panel: $(ECO_PANEL)/final.v
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(call scan_flush_cmd,det_panel,4,$(ECO_PANEL)/final.v,78,$(ECO_CHECKS)/scan_panel,)

eco-scan-flush-top: $(ECO_TOP)/final.v $(ECO_PANEL)/final.v
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(call scan_flush_cmd,maradi_det,35,$(ECO_TOP)/final.v $(ECO_PANEL)/final.v,647,$(ECO_CHECKS)/scan_top,FLUSH_TOP)

# The four-state reset check on the routed ECO netlists of both levels
eco-reset-x: $(ECO_TOP)/final.v $(ECO_PANEL)/final.v
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(ECO_CHECKS)/reset_x && mkdir -p $(ECO_CHECKS)/reset_x
	python3 scripts/vt_wrappers.py $(addprefix --netlist ,$^) --models $(CELL_MODELS) --out $(ECO_CHECKS)/reset_x/vt_cells.v
	$(call reset_x_cmd,$^ $(ECO_CHECKS)/reset_x/vt_cells.v $(CELL_MODELS) $(MACRO_MODELS),,$(ECO_CHECKS)/reset_x)

# Flat timing reads the updated copy's Liberty and the ECO's extraction.
FLAT_ECO_INPUTS  := $(ECO_TOP)/final.v $(ECO_TOP)/final_slow.spef $(ECO_PANEL)/final.v $(ECO_PANEL)/final_slow.spef
FLAT_ECO_REPORTS := $(call flat_reports,$(FLAT_ECO))
flat_eco_libs     = $(if $(filter slow,$(1)),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS)) $(KIT_MACRO_LIBS)

eco-flat-timing: $(FLAT_ECO_REPORTS) scripts/flat_summary.tcl
	$(call flat_verdict,extracted,$(FLAT_ECO_REPORTS),$(FLAT_ECO)/summary.txt)

$(FLAT_ECO_REPORTS): $(FLAT_ECO)/%.rpt: $(FLAT_ECO_INPUTS) $(FLAT_SCRIPTS) $(foreach mode,$(FLAT_MODES),$(FLAT)/panel_crossings_$(mode).sdc)
	$(call flat_report,$*,$(ECO_TOP)/final.v,$(ECO_TOP)/final_$(lastword $(subst _, ,$*)).spef,$(ECO_PANEL)/final.v,$(ECO_PANEL)/final_$(lastword $(subst _, ,$*)).spef,FLAT_LIBS="$(call flat_eco_libs,$(lastword $(subst _, ,$*)))")
