# ============================================================================
# report_stage.tcl : top timing, clock tree and area at one corner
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

# Decoder inputs, from which the ECO stage buffers the shortest
foreach port [get_ports -filter "direction==input" dec_prior_*] {
  set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  puts [format "decoder input %-20s setup %7.1f hold %7.1f" [get_full_name $port] $setup $hold]
}

# Clock arrival at the panel pins
foreach pin [get_pins {u_panel_*/clk_core u_panel_*/clk_fe}] {
  puts [format "arrival %-20s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
