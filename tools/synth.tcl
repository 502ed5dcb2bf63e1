# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set design    $::env(DESIGN_NAME)
set out       $::env(SYNTH_OUTPUT)
set reports   $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the time unit, so the macro views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port
source $::env(PLATFORM_DIR)/setRC.tcl

# Register and polarity rules
# Registers that are constant or equal from reset stay, so that the layout keeps
# the names and count of the source for the equivalence and register checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register arrays
# The top has no SRAM, so its stores are built of flip-flops, whatever their size.
set_memory_limit $::env(SYNTH_MEMORY_BITS)

# Sources
foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  read_rtl -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates
# Gates whose enable is constant would be dropped without dont_touch.
set gates [get_cells -quiet -hierarchical *u_icg]
if { [llength $gates] > 0 } {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results                           > $reports/synth_results.txt
report_cell_usage -flat                  > $reports/synth_cells.txt
report_estimate                          > $reports/synth_estimate.txt
report_checks -path_count 20             > $reports/synth_checks.txt
write_netlist -flat $out
