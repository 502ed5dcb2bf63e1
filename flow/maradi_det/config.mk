# ============================================================================
# config.mk : layout settings of the maradi_det top level
# ============================================================================

export DESIGN_NAME        = maradi_det
export PLATFORM           = asap7
export FLOW_DIR           = $(abspath $(dir $(DESIGN_CONFIG))/..)

# Inputs
# PANEL_DIR holds the partition's abstract and slow timing view.
export VERILOG_FILES      = $(RESULTS_DIR)/1_2_yosys.v
export ADDITIONAL_LEFS    = $(PANEL_DIR)/det_panel.lef
export ADDITIONAL_LIBS    = $(PANEL_DIR)/det_panel_slow.lib
export ADDITIONAL_GDS     = $(PANEL_DIR)/final.gds
# The panel's GDS holds the memories as empty cells.
export GDS_ALLOW_EMPTY    = fake.*

# Corners
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(PANEL_DIR)/det_panel_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(PANEL_DIR)/det_panel_fast.lib

# Floorplan
# Panels stand in one row with 4.32 um above and below, and 5.184 um channels.
# The top logic region between panels 3 and 4 takes the width that the 7:1
# die leaves (Layout Flow, section 3).
export TOP_REGION_WIDTH   = 212.544
export PANEL_CHANNEL      = 5.184
export DIE_AREA           = 0 0 1391.04 198.72
export CORE_AREA          = 0.864 0.54 1390.176 198.18
export FOOTPRINT_TCL      = $(FLOW_DIR)/maradi_det/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_PLACE_HALO   = 1.0 1.0
export PDN_TCL            = $(FLOW_DIR)/maradi_det/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/maradi_det/pdn_post.tcl

# Routing layers
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Scan
# Chains 0 to 31 belong to the panels and are joined in the RTL.
export SCAN_CHAINS        = 32:clk_core 33:clk_core 34:clk_reg
export SCAN_ENABLE        = scan_en

# Clock tree
# The tree builder serves the top logic alone. The trunk to the panels and
# the top logic's branch are built by script after it, and repair waits for
# that hook.
export SKIP_CTS_REPAIR_TIMING = 1
# The flow clears SDC_FILE before the tree step; the hook reads this copy.
export TOP_SDC_FILE       = $(SDC_FILE)
export PRE_CTS_TCL        = $(FLOW_DIR)/maradi_det/cts_pre.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/maradi_det/cts_post.tcl
export CTS_BUF_LIST       = BUFx12f_ASAP7_75t_L
# Panel clk_core insertion at SS, which the top logic's branch is lengthened
# to match. The routed panel of run 20 gives a mean arrival of 251.9 ps at its
# registers in the stage report, 17 ps more than run 17's 234.8 ps, for which
# 245 ps served, so the target moves by the same 17 ps.
export PANEL_INSERTION_PS = 262

# Repair
# The margin covers hold lost between the abstract and flat timing.
export HOLD_SLACK_MARGIN  = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/maradi_det/final_pre.tcl
