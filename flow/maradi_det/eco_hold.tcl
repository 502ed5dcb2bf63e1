# ============================================================================
# eco_hold.tcl : hold buffers on the routed top, a scripted ECO
# ============================================================================

# Shift-mode hold at FF missed by 0.6 ps from scan_in[1] to u_panel_0, the
# panel nearest the west pins, and scan_in[2] there met by 1.1 ps (sign-off,
# run 12). Each chain input of u_panel_0 gets one buffer in front of it.
# These paths have about 450 ps of setup to spare in the functional mode.
set eco_pins {
  u_panel_0/scan_in[0]
  u_panel_0/scan_in[1]
  u_panel_0/scan_in[2]
  u_panel_0/scan_in[3]
}

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Fillers make room. Only the nets that change are routed again.
remove_fillers
global_route -start_incremental
set index 0
foreach name $eco_pins {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } { error "ECO pin $name not found" }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
puts "ECO: $index hold buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
