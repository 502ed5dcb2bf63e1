# ============================================================================
# sim_checks.mk : scan shift and reset X checks in simulation
# ============================================================================

CHECKS       := $(BUILD)/checks
CELL_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v
RTL_MODELS   := $(sort $(wildcard rtl/models/*.v))

.PHONY: scan-flush-panel scan-flush-top scan-flush-bad reset-x reset-x-bad reset-x-synth

# ----------------------------------------------------------------------------
# Scan shift of the routed netlists
# ----------------------------------------------------------------------------

# The chains are traced from the netlist, then a walking and a random pattern
# is shifted through all of them at once. Each chain must return its input
# after exactly its traced length, inverted where the traced parity is odd.
# The cell models exist for RVT only, so the LVT and SLVT cells are wrapped.
# scan_flush_cmd: module, chains, netlists, plain flip-flops, folder, defines
scan_flush_cmd = rm -rf $(5) && mkdir -p $(5) \
  && python3 scripts/scan_flush.py prepare $(addprefix --netlist ,$(3)) --top $(1) --chains $(2) --plain $(4) \
       --stimulus $(5)/stimulus.txt --out $(5)/chains.json \
  && python3 scripts/vt_wrappers.py $(addprefix --netlist ,$(3)) --models $(CELL_MODELS) --out $(5)/vt_cells.v \
  && $(call sim_cmd,scan_flush_tb,tb/scan_flush_tb.sv $(3) $(5)/vt_cells.v $(CELL_MODELS) $(MACRO_MODELS),$(6), \
       stimulus=$(5)/stimulus.txt response=$(5)/response.txt,$(5)/sim.log) \
  && python3 scripts/scan_flush.py check --chains $(5)/chains.json --stimulus $(5)/stimulus.txt \
       --response $(5)/response.txt --report $(5)/report.txt

PANEL_NETLIST := $(PANEL)/final.v
TOP_NETLIST   := $(TOP)/final.v

# The specification's scan section leaves 78 flip-flops of a panel and 23 of
# the top logic off the chains.
scan-flush-panel: $(PANEL_NETLIST)
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(call scan_flush_cmd,det_panel,4,$(PANEL_NETLIST),78,$(CHECKS)/scan_panel,)

# The top netlist holds the panels as instances, so the panel netlist is read
# with it and all 35 chains run through the gates of both levels.
scan-flush-top: $(TOP_NETLIST) $(PANEL_NETLIST)
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(call scan_flush_cmd,maradi_det,35,$(TOP_NETLIST) $(PANEL_NETLIST),647,$(CHECKS)/scan_top,FLUSH_TOP)

# Chain 2 of the small netlist shifts through a flip-flop whose scan enable
# is tied low. The check must fail on that chain alone.
scan-flush-bad:
	@mkdir -p $(CHECKS)
	@if { $(call scan_flush_cmd,det_panel,4,tests/cases/scan_bad/det_panel.v,2,$(CHECKS)/scan_bad,); } \
	  > $(CHECKS)/scan_bad.log 2>&1; then echo "FAIL: the scan shift check passed a broken chain"; exit 1; fi
	@grep -aE '^ +[0-9]+ +[0-9]+ ' $(CHECKS)/scan_bad/report.txt
	@grep -Eq '^ +2 .* FAIL$$' $(CHECKS)/scan_bad/report.txt && test $$(grep -c 'FAIL$$' $(CHECKS)/scan_bad/report.txt) -eq 1 \
	  || { echo "FAIL: the broken chain was not the one caught"; exit 1; }
	@echo "PASS broken scan chain 2 rejected"

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

# The design starts from X, all three resets are held for their minimum lengths
# with the clocks running, and the controls are sampled for 3 us after the
# last release. A run without the closing PASS line fails.
# reset_x_cmd: sources with models, plusargs, folder
reset_x_cmd = mkdir -p $(3) && rm -f $(3)/sim.log \
  && $(call sim_cmd,reset_x_tb,tb/reset_x_tb.sv $(1),,$(2),$(3)/sim.log) \
  && grep -a '^PASS reset X check' $(3)/sim.log

reset-x:
	$(call reset_x_cmd,$(RTL_SOURCES) $(RTL_MODELS),,$(CHECKS)/reset_x)

# The same run on the synthesized netlists of both levels, the panel's
# standing in for the top's black boxes
reset-x-synth: $(TOP)/synth.v $(PANEL)/synth.v
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CHECKS)/reset_x_synth && mkdir -p $(CHECKS)/reset_x_synth
	python3 scripts/vt_wrappers.py $(addprefix --netlist ,$^) --models $(CELL_MODELS) --out $(CHECKS)/reset_x_synth/vt_cells.v
	$(call reset_x_cmd,$^ $(CHECKS)/reset_x_synth/vt_cells.v $(CELL_MODELS) $(MACRO_MODELS),,$(CHECKS)/reset_x_synth)

# Two bad inputs must each fail on the output that they leave unknown: the
# core reset never applied, and an RTL copy in which the LLR valid register
# has lost its reset.
RESET_X_BAD := $(CHECKS)/reset_x_bad

reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	@if { $(call reset_x_cmd,$(RTL_SOURCES) $(RTL_MODELS),skip_reset=rst_core_n,$(RESET_X_BAD)/no_core_reset); } > $(RESET_X_BAD)/no_core_reset.log 2>&1; \
	  then echo "FAIL: the reset X check passed without the core reset"; exit 1; fi
	@grep -a '^FAIL dec_llr_valid unknown' $(RESET_X_BAD)/no_core_reset/sim.log \
	  || { echo "FAIL: dec_llr_valid not reported without the core reset"; exit 1; }
	@python3 scripts/drop_reset.py rtl/det_llr_out.sv dec_llr_valid $(RESET_X_BAD)/rtl/det_llr_out.sv
	@if { $(call reset_x_cmd,$(filter-out rtl/det_llr_out.sv,$(RTL_SOURCES)) $(RESET_X_BAD)/rtl/det_llr_out.sv $(RTL_MODELS),,$(RESET_X_BAD)/no_valid_reset); } \
	  > $(RESET_X_BAD)/no_valid_reset.log 2>&1; then echo "FAIL: the reset X check passed without the LLR valid reset"; exit 1; fi
	@grep -a '^FAIL dec_llr_valid unknown' $(RESET_X_BAD)/no_valid_reset/sim.log \
	  || { echo "FAIL: dec_llr_valid not reported without its reset"; exit 1; }
	@echo "PASS both bad reset inputs rejected"
