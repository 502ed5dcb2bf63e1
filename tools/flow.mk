# ============================================================================
# flow.mk : tool commands for synthesis and layout
# ============================================================================

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT    ?= LVT RVT SLVT
SYNTH_THREADS   ?= 4
NUM_CORES       ?= 4

SYNTH_EXE       := $(shell command -v gatesyn)
OPENROAD_EXE    := $(shell command -v laypnr)
VIEWER_EXE      := $(shell command -v openroad)

# Platform lists
# Read from the platform's own configuration at the slow corner, so that the
# synthesis libraries follow ASAP7_USE_VT exactly as the layout flow does.
platform_var = $(shell printf 'include $$(PLATFORM_DIR)/config.mk\nshow:\n\t@echo $$($(1))\n' | \
  env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f - show \
  PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(ASAP7_USE_VT)" CORNER=WC)

SLOW_LIBS       := $(call platform_var,WC_NLDM_LIB_FILES)
FAST_LIBS       := $(call platform_var,BC_NLDM_LIB_FILES)
TYPICAL_LIBS    := $(call platform_var,TC_NLDM_LIB_FILES)
PLATFORM_LEFS   := $(call platform_var,SC_LEF) $(call platform_var,ADDITIONAL_LEFS)
PLATFORM_DONT_USE := $(call platform_var,DONT_USE_CELLS)
TIE_HIGH        := $(call platform_var,TIEHI_CELL_AND_PORT)
TIE_LOW         := $(call platform_var,TIELO_CELL_AND_PORT)
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH in layout.
DONT_USE        := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# run_synth: level, netlist, sources, sdc, macro libs, macro lefs, black boxes
define run_synth
	@mkdir -p $(dir $(2))reports
	@rm -rf $(dir $(2))stages
	@echo "synthesis of $(1) into $(2)"
	@env DESIGN_NAME=$(1) SYNTH_OUTPUT=$(abspath $(2)).tmp \
	  SYNTH_REPORTS=$(abspath $(dir $(2))reports) SYNTH_STAGES=$(abspath $(dir $(2))stages) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=medium SYNTH_MEMORY_BITS=1000000 \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
	  TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(PLATFORM_LEFS) $(6)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_INCLUDE_DIRS="$(abspath rtl)" SYNTH_BLACKBOXES="$(7)" \
	  SYNTH_SOURCES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) SYNTH_SDC_DIR=/opt/signoff \
	  timeout 3600 $(SYNTH_EXE) --run-record $(abspath $(dir $(2))reports/synth.run.json) \
	  $(abspath tools/synth.tcl) > $(dir $(2))synth.log 2>&1 \
	  || { tail -30 $(dir $(2))synth.log; exit 1; }
	@mv $(2).tmp $(2)
	@grep -h 'FLOW-040' $(dir $(2))synth.log | tail -1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK_EXE     := $(shell command -v eqcheck)
EQCHECK_THREADS ?= 4
EQCHECK_WALL    ?= 1800

comma           := ,
space           := $(subst ,, )
yaml_list        = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of the folder, with its inputs in in/.
# The copy of the netlist that it reads has lost the scan outputs, which the
# reference lacks too.
# run_eqcheck: level, odb, stages, sources, macro libs, clocks, scan outputs, folder
define run_eqcheck
	@rm -rf $(8) && mkdir -p $(8)/in $(8)/out
	@printf '%s\n' 'read_db $(abspath $(2))' 'write_verilog out/placed.v' \
	  'foreach port [[ord::get_db_block] getBTerms] {' \
	  '  if { [lsearch -exact {$(7)} [regsub {\[[0-9]+\]$$} [$$port getName] {}]] >= 0 } { odb::dbBTerm_destroy $$port }' \
	  '}' 'write_verilog in/net.v' > $(8)/write_netlist.tcl
	cd $$(realpath $(8)) && timeout 600 $(OPENROAD_EXE) -no_init -exit write_netlist.tcl > out/write_netlist.log 2>&1 \
	  || { tail -20 out/write_netlist.log; exit 1; }
	cd $$(realpath $(8)) && timeout 600 $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(5)) \
	  $(addprefix --remove-port ,$(7)) --ignore-assertions --threads $(EQCHECK_THREADS) \
	  --findings out/ref_findings.txt -o in/ref.v $(abspath $(4)) > out/ref.log 2>&1 \
	  || { tail -20 out/ref.log; exit 1; }
	cp -r $(3) $(8)/in/stages
	sed -e 's|@TOP@|$(1)|' -e 's|@LIBS@|$(call yaml_list,$(SLOW_LIBS) $(5))|' -e 's|@CLOCKS@|$(call yaml_list,$(6))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' tools/eqcheck_job.yaml > $(8)/job.yaml
	cd $$(realpath $(8)) && timeout $$(( $(EQCHECK_WALL) + 300 )) $(EQCHECK_EXE) --config job.yaml > out/run.log 2>&1 \
	  || { echo "equivalence of $(1) not proved (exit $$?)"; grep -a 'Verdict' out/run.log || tail -20 out/run.log; exit 1; }
	@grep -a 'Verdict: EQUIVALENT' $(8)/out/run.log | sed 's/.*Verdict/Verdict/' | tee $(8)/proof.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool takes OpenROAD's command line; its own .odb is readable only
# by itself, so layouts leave the flow as DEF.
ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL timeout $(LAYOUT_TIMEOUT) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE)"
LAYOUT_TIMEOUT ?= 5400

# write_def_from_odb: odb, def
define write_def_from_odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(1)) $(abspath $(2)) > $(dir $(2))write_def.tcl
	timeout 600 $(OPENROAD_EXE) -no_init -exit $(dir $(2))write_def.tcl > $(dir $(2))write_def.log 2>&1
endef

# Pictures come from OpenROAD, since the layout tool draws none.
# draw_def: lefs, def, png, layers shown, area in um or empty
define draw_def
	env QT_QPA_PLATFORM=offscreen LEFS="$(1)" DRAW_LAYERS="$(4)" DRAW_AREA="$(5)" DEF=$(abspath $(2)) IMAGE=$(abspath $(3)) \
	  timeout 600 $(VIEWER_EXE) -no_init scripts/draw_def.tcl < /dev/null > $(dir $(3))draw.log 2>&1
	@test -s $(3) || { tail -5 $(dir $(3))draw.log; exit 1; }
endef

# Abstract and timing view of the panel, one corner a session
# write_abstract: corner, libs, lef or empty
define write_abstract
	env VIEW_LIBS="$(2) $(MACRO_LIBS)" VIEW_ODB=$(abspath $(PANEL)/6_final.odb) \
	  VIEW_SPEF=$(abspath $(PANEL)/final.spef) VIEW_SDC=$(abspath $(PANEL)/abstract.sdc) VIEW_NAME=det_panel_$(1) \
	  VIEW_LIB=$(abspath $(PANEL)/det_panel_$(1).lib) VIEW_LEF=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 1200 $(OPENROAD_EXE) -no_init -exit flow/write_abstract.tcl > $(PANEL)/abstract_$(1).log 2>&1 \
	  || { tail -20 $(PANEL)/abstract_$(1).log; exit 1; }
endef

# Placed timing at one corner
# report_timing: odb, sdc, libs, report
define report_timing
	env VIEW_LIBS="$(3)" VIEW_ODB=$(abspath $(1)) VIEW_SDC=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 1200 $(OPENROAD_EXE) -no_init -exit flow/report_timing.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -a '^worst slack\|^tns' $(4)
endef

# Floorplan checks read the DEF in OpenROAD.
CHECK_EXE := $(VIEWER_EXE)

# Names the rest of the project uses for the equivalence step
EQUIV_FILES := tools/flow.mk tools/eqcheck_job.yaml
run_equiv    = $(call run_eqcheck,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))

# Abstract and timing view of any routed level, one corner a session
# write_view: view name, odb, spef, sdc, libs, lib out, lef out or empty, log
define write_view
	env VIEW_LIBS="$(5)" VIEW_ODB=$(abspath $(2)) VIEW_SPEF=$(abspath $(3)) VIEW_SDC=$(abspath $(4)) \
	  VIEW_NAME=$(1) VIEW_LIB=$(abspath $(6)) VIEW_LEF=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 3600 $(OPENROAD_EXE) -no_init -exit flow/write_abstract.tcl > $(8) 2>&1 \
	  || { tail -20 $(8); exit 1; }
endef
