# ============================================================================
# cts_post.tcl : clock trunk, port budgets and timing repair after the tree
# ============================================================================

# Trunk to the panels and the ninth branch
source $::env(FLOW_DIR)/maradi_det/clock_trunk.tcl
detailed_placement
check_placement -verbose

# Port budgets
# The constraints are read again with the trunk and tree in place, so that
# the port delays refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_min_period
