# ============================================================================
# config.mk : layout settings of the det_panel partition
# ============================================================================

export DESIGN_NAME        = det_panel
export PLATFORM           = asap7
export FLOW_DIR           = $(abspath $(dir $(DESIGN_CONFIG))/..)

# Inputs
export VERILOG_FILES      = $(RESULTS_DIR)/1_2_yosys.v
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY    = fake.*

# Corners
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Height is 88 x 2.16 um and width 326 x 0.432 um, for the top's rows and
# tracks. The core holds the routed cells of run 11 at 54% (Layout Flow,
# section 2.1).
export DIE_AREA           = 0 0 140.832 190.08
export CORE_AREA          = 0.864 0.54 139.968 189.54
export FOOTPRINT_TCL      = $(FLOW_DIR)/det_panel/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_PLACE_HALO   = 1.0 1.0
export PDN_TCL            = $(FLOW_DIR)/det_panel/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 0

# Scan
# Chain number and the clock port whose flip-flops it takes.
export SCAN_CHAINS        = 0:clk_core 1:clk_core 2:clk_core 3:clk_fe
export SCAN_ENABLE        = scan_en

# Clock tree
# Repair waits for the hook after the tree, where the constraints are read
# again and the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The flow clears SDC_FILE before the tree step; the hook reads this copy.
export PANEL_SDC_FILE     = $(SDC_FILE)
# Clock wire estimate on M5
export PRE_CTS_TCL        = $(FLOW_DIR)/det_panel/cts_pre.tcl
# Constraints again, repair, legalization
export POST_CTS_TCL       = $(FLOW_DIR)/det_panel/cts_post.tcl
# Tree buffers
export CTS_BUF_LIST       = BUFx12f_ASAP7_75t_L

# Repair
# The memories' 50 ps hold is in their view. The margin covers the panel's
# hold loss in flat timing at the top.
export HOLD_SLACK_MARGIN  = 10

# Detailed route
# M5 is kept off the macros' pin edges (Layout Flow, section 8).
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/det_panel/route_pre.tcl
# The blocks are removed again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/det_panel/route_post.tcl
