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

# Flat timing over both levels (the project's check, run 15) missed hold at SS
# by up to 7.2 ps from the decoder's prior inputs into u_prior.buffer. The flat
# session counts these ports' budgets from the mean clock arrival over all
# clk_core registers, panels included, which lies 30.3 ps earlier than the
# mean over the top logic's registers that the top's own timing counts from.
# Each decoder input whose hold at SS in the top's timing stayed under 32.3 ps
# (under 2 ps flat) gets one buffer between the port and its input buffer:
# about 13 ps more hold at SS and 15 ps less setup, on ports with 20 to 41 ps
# of setup to spare at SS.
set eco_ports {
  dec_prior_tag[9]
  dec_prior_tag[10]
  dec_prior_tag[0]
  dec_prior_valid
  dec_prior_tag[11]
  dec_prior_tag[3]
  dec_prior_tag[5]
  dec_prior_first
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
foreach name $eco_ports {
  set port [get_ports $name]
  if { [llength $port] != 1 } { error "ECO port $name not found" }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if { [llength $loads] != 1 } { error "ECO port $name drives [llength $loads] pins, not one input buffer" }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads \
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
