# ============================================================================
# write_abstract.tcl : abstract and one-corner timing view of a block
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model keeps no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if { $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
