# ============================================================================
# eco_hold.tcl : hold buffers on the routed top, a scripted ECO
# ============================================================================

# Shift-mode hold at FF missed by 0.6 ps from scan_in[1] to u_panel_0, the
# panel nearest the west pins, and scan_in[2] there met by 1.1 ps (sign-off,
# run 12). With one buffer, scan_in[2] still missed by 1.8 ps after the top
# was routed again in run 24, so each chain input of u_panel_0 gets two
# buffers in front of it. These paths have about 450 ps of setup to spare in
# the functional mode.
set eco_pin_buffers 2
set eco_pins {
  u_panel_0/scan_in[0]
  u_panel_0/scan_in[1]
  u_panel_0/scan_in[2]
  u_panel_0/scan_in[3]
}

# Flat timing over both levels counts the decoder's prior inputs from the
# mean clock arrival over all clk_core registers, panels included, which lies
# earlier than the mean over the top logic's registers that the top's own
# timing counts from. In run 17 the gap was about 27 ps in this session's
# timing at SS (30.3 ps in run 16's terms): dec_prior_tag[4], unbuffered, had
# 1.3 ps of flat hold. A buffer between the port and its input buffer gives
# about 13 ps more hold at SS and costs 15 to 17 ps of setup. Each decoder
# input with under 29 ps of hold at SS here (about 2 ps flat) gets the buffer
# if it has 20 ps of setup to give. A port short of both gets the buffer,
# for each register that it reaches with under 29 ps of hold, on the input
# pin along that path with the most setup to give, if that is 20 ps: in run
# 21 dec_prior_data[15], with 17.5 ps of setup at the port, reached
# u_prior.buffer[7][7] with -7.4 ps of flat hold. The gap between this
# session's hold and flat hold reached 36 ps there (dec_prior_data[14], 31 ps
# here and -5.1 ps flat), so every decoder input's paths are taken from
# 40 ps. Their buffer is the slower RVT one where the pin has 50 ps of setup
# (it cost up to 44 ps of setup at sign-off, run 21), and the SLVT one where
# it has 30 ps. A path short of both is named in the log and left to the
# flat check.
set hold_below  29.0
set path_below  40.0
set setup_above 20.0
set path_setup_above 50.0
set path_fast_above 30.0

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Decoder inputs to buffer
set eco_ports {}
set short_ports {}
foreach port [get_ports -filter "direction==input" dec_prior_*] {
  set name  [get_full_name $port]
  set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  if { $hold >= $hold_below } {
    set action "kept"
  } elseif { $setup > $setup_above } {
    set action "buffered"
    lappend eco_ports $name
  } else {
    set action "short of setup for a buffer"
    lappend short_ports $name
  }
  puts [format "ECO: %-20s hold %6.1f ps, setup %6.1f ps, %s" $name $hold $setup $action]
}

# Paths with too little hold from a decoder input: the input pin along each
# with the most setup through it takes a buffer, in passes until no such path
# is left, since each buffer adds only a few ps of hold along one branch.
proc path_pins { below setup_above } {
  set picks {}
  foreach port [get_ports -filter "direction==input" dec_prior_*] {
    set name [get_full_name $port]
    foreach path [find_timing_paths -from $port -path_delay min -slack_max $below \
                    -group_path_count 100 -endpoint_path_count 1] {
      set end  [get_full_name [get_property $path endpoint]]
      set hold [get_property $path slack]
      set best ""
      set best_setup -1e30
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
          continue
        }
        set setup [get_property $pin slack_max]
        if { $setup ne "" && $setup ne "INF" && $setup > $best_setup } {
          set best [get_full_name $pin]
          set best_setup $setup
        }
      }
      if { $best ne "" && $best_setup > $::path_fast_above && [lsearch -exact $picks $best] < 0 } {
        # inserted at once, so that the next path sees the setup it costs;
        # the RVT buffer where the pin has the setup for it, else the SLVT one
        set cell [expr { $best_setup > $setup_above ? "BUFx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL" }]
        set action "buffered at $best with $cell"
        lappend picks $best
        insert_buffer -buffer_cell $cell -load_pins [get_pins $best] \
          -buffer_name eco_hold_$::index -net_name eco_hold_$::index
        incr ::index
      } else {
        set action "short of setup for a buffer"
      }
      puts [format "ECO: %-20s to %-36s hold %6.1f ps, setup %6.1f ps, %s" $name $end $hold $best_setup $action]
    }
  }
  return [lsort -unique $picks]
}

# Fillers make room. Only the nets that change are routed again.
remove_fillers
global_route -start_incremental
set index 0
foreach name $eco_pins {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } { error "ECO pin $name not found" }
  for { set stage 0 } { $stage < $eco_pin_buffers } { incr stage } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
  }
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
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set picks [path_pins $path_below $path_setup_above]
  puts "ECO: pass $pass, [llength $picks] path buffers"
  if { [llength $picks] == 0 } {
    break
  }
}
puts "ECO: $index hold buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
