# ============================================================================
# report_stage.tcl : panel timing, clock tree and area at one corner
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics of the stage
# The database keeps the global routes of its stage.
switch $::env(VIEW_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Mean insertion at the registers, which the top's ninth branch matches
foreach clock {clk_core clk_fe} {
  puts [format "mean clock arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
}

# Cells and area
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    incr fill
  } else {
    incr cells
  }
}
puts "cells $cells"
puts "fill and tap cells $fill"
report_design_area

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1

# Memory clocks against their registers
set memories [get_cells *u_macro]
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
