# ============================================================================
# report_timing.tcl : placed timing at one corner
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# Register to register, apart from the port budgets
puts "register to register"
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
