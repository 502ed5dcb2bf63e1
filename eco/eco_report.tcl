# ============================================================================
# eco_report.tcl : routed level timing at one corner and mode
# ============================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
source $::env(REPORT_PLATFORM)/setRC.tcl

# Parasitics by the given extraction rules
extract_parasitics -ext_model_file $::env(REPORT_PLATFORM)/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Figures for the make rule, one line each
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "slack %s setup %.1f" $::env(REPORT_LABEL) $setup]
puts [format "slack %s hold %.1f" $::env(REPORT_LABEL) $hold]
report_tns -max -digits 1
report_tns -min -digits 1

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {cap slew}
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
