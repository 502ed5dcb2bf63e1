# ============================================================================
# eco_fix.tcl : last fixes on the routed ECO top, for what its own timing
#               cannot see
# ============================================================================
#
# The top's own timing reads each panel as a timing view. Two kinds of path
# come out better there than in the flat timing over both levels:
#
# - A reset port's maximum delay runs to a register inside a panel. The view
#   ends the path at the panel's reset pin with a check that has the panel's
#   own clock latency in it, which the top's delay limit (taken without clock
#   latency) should not give. Each panel reset pin is held here to a budget
#   at SS: the port's delay limit less the way inside the panel, read from
#   the flat timing.
# - Input budgets count from the mean clock arrival at the registers. The
#   flat design's mean takes in the panels' registers, whose clock arrives
#   earlier, so a path from an input port keeps less hold slack at SS in the
#   flat timing than in the top's. Such paths are held here to that
#   difference plus a margin.
#
# Changes: buffers on a reset path take a stronger drive, and a buffer goes in
# front of one input pin on a short path from a port, at the pin nearest the
# register whose setup slack can take it. Only the new and resized cells
# move; only their nets are routed again.

set out $::env(ECO_OUT_DIR)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(ECO_PLATFORM)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

set db    [ord::get_db]
set block [ord::get_db_block]

# Cells that the updated kit bars
set banned [dict create]
set list_file [open $::env(ECO_BANNED)]
foreach line [split [read $list_file] "\n"] {
  if { [regexp {^([A-Za-z0-9_]+)\s+(\S+)} $line -> name kind] } {
    dict set banned $name $kind
  }
}
close $list_file
if { [dict exists $banned $::env(FIX_DELAY_CELL)] } {
  error "ECO fix: the delay cell $::env(FIX_DELAY_CELL) is barred"
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set reset_budget  $::env(FIX_RESET_BUDGET)
set hold_target   $::env(FIX_PORT_HOLD_SS)
set setup_keep    $::env(FIX_SETUP_KEEP)
set delay_cell    $::env(FIX_DELAY_CELL)

proc extract {} {
  extract_parasitics -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
  write_spef $::out/fix.spef
  read_spef $::out/fix.spef
}

proc report_slack { label } {
  puts [format "ECO fix: %-20s setup SS %8.1f ps   hold FF %8.1f ps   hold SS %8.1f ps" $label \
          [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc master { name } {
  set found [$::db findMaster $name]
  if { $found eq "NULL" } {
    error "ECO fix: cell $name is not in the library"
  }
  return $found
}

proc is_panel { inst_name } {
  set inst [$::block findInst $inst_name]
  return [expr { $inst ne "NULL" && [[$inst getMaster] getName] eq "det_panel" }]
}

proc is_fill { cell } {
  return [regexp {^(FILLER|DECAP)} $cell]
}

proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    if { ![is_fill $cell] } {
      dict set state [$inst getName] [list $cell [$inst getLocation]]
    }
  }
  return $state
}

extract
report_slack "start"
set start_state [snapshot]
set records {}
set touched_nets [dict create]

proc touch_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set ::touched_nets [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Reset paths into the panels
# ----------------------------------------------------------------------------

# Buffer drives in the order of strength; a buffer moves one step at a time.
set buffer_steps {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

proc next_buffer { cell } {
  if { ![regexp {^(BUFx\d+f?)(_ASAP7_75t_\w+)$} $cell -> base flavour] } {
    return ""
  }
  set at [lsearch -exact $::buffer_steps $base]
  if { $at < 0 } {
    if { $base eq "BUFx4" } {
      set at [lsearch -exact $::buffer_steps BUFx3]
    } else {
      return ""
    }
  }
  foreach base [lrange $::buffer_steps [expr { $at + 1 }] end] {
    set twin ${base}$flavour
    if { [$::db findMaster $twin] ne "NULL" && [llength [get_lib_cells -quiet */$twin]] > 0
         && ![dict exists $::banned $twin] } {
      return $twin
    }
  }
  return ""
}

proc pin_arrival { pin } {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] arrival]
}

# Buffers along the worst path to the pin, with the delay of each stage
proc path_stages { pin } {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set stages {}
  set in_arrival ""
  set in_cell ""
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if { [catch { get_cells -of_objects $p } cell] || [llength $cell] != 1 } {
      continue
    }
    set name [get_full_name $cell]
    if { [get_property $p direction] eq "input" } {
      set in_cell $name
      set in_arrival [get_property $point arrival]
    } elseif { $name eq $in_cell } {
      lappend stages [list $name [expr { [get_property $point arrival] - $in_arrival }]]
    }
  }
  return $stages
}

set reset_pins {}
foreach pin [get_pins -quiet u_panel_*/rst_*] {
  if { [get_property $pin direction] eq "input" } {
    lappend reset_pins $pin
  }
}
if { [llength $reset_pins] == 0 } {
  error "ECO fix: no panel reset pin found"
}
set resized 0
foreach pin $reset_pins {
  set name [get_full_name $pin]
  set before [pin_arrival $pin]
  if { $before eq "" } {
    error "ECO fix: no timed path to $name"
  }
  set tried [dict create]
  while { [pin_arrival $pin] > $reset_budget } {
    # the slowest stage that can still take a stronger drive
    set best ""
    set best_delay 0
    foreach stage [path_stages $pin] {
      lassign $stage inst_name delay
      if { [dict exists $tried $inst_name] || [is_panel $inst_name] } {
        continue
      }
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" || [next_buffer [[$inst getMaster] getName]] eq "" } {
        continue
      }
      if { $delay > $best_delay } {
        set best $inst_name
        set best_delay $delay
      }
    }
    if { $best eq "" } {
      break
    }
    set inst [$block findInst $best]
    set old [[$inst getMaster] getName]
    set new [next_buffer $old]
    set arrival [pin_arrival $pin]
    replace_cell [get_cells $best] [lindex [get_lib_cells */$new] 0]
    if { [pin_arrival $pin] >= $arrival } {
      # no gain: back to the old drive, and the stage is left alone
      replace_cell [get_cells $best] [lindex [get_lib_cells */$old] 0]
      dict set tried $best 1
      continue
    }
    incr resized
  }
  set after [pin_arrival $pin]
  puts [format "ECO fix: reset %-24s arrival SS %7.1f -> %7.1f ps, budget %s ps%s" $name $before $after \
          $reset_budget [expr { $after > $reset_budget ? "  MISS" : "" }]]
}
puts "ECO fix: $resized steps of drive on reset buffers"

# ----------------------------------------------------------------------------
# Hold at SS on paths from input ports
# ----------------------------------------------------------------------------

# The input pins along the worst hold path to an endpoint, nearest the
# register first, each with the path's arrival there
proc hold_pins { path } {
  set pins {}
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if { [catch { get_cells -of_objects $p } cell] || [llength $cell] != 1 } {
      continue
    }
    if { [get_property $p direction] eq "input" } {
      set pins [linsert $pins 0 [get_full_name $p]]
    }
  }
  return $pins
}

proc pin_setup_slack { pin } {
  set slack [get_property [get_pins $pin] slack_max]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e30
  }
  return $slack
}

# A buffer between the pin and its net, at the pin's cell
set inserted 0
proc insert_delay { pin_name } {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $mterm_name]
  set net [$iterm getNet]
  set index [incr ::inserted]
  set name eco_fix_hold_$index
  set buffer [odb::dbInst_create $::block [master $::delay_cell] $name]
  set new_net [odb::dbNet_create $::block ${name}_y]
  $new_net setSigType SIGNAL
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $new_net
  odb::dbITerm_connect [$buffer findITerm Y] $new_net
  $buffer setOrient [$inst getOrient]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  dict set ::touched_nets [$net getName] 1
  dict set ::touched_nets ${name}_y 1
  lappend ::records [list added $name - $::delay_cell]
  lappend ::records [list rewired $inst_name [[$inst getMaster] getName] "input $mterm_name through $name"]
  return $name
}

set used_pins [dict create]
set missed {}
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set fixed 0
  set paths [find_timing_paths -path_delay min -corner slow -slack_max $hold_target \
               -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end_pin [get_property $path endpoint]
    if { [llength [get_ports -quiet $start]] == 0 } {
      continue
    }
    if { ![catch { get_cells -of_objects $end_pin } end_cell] && [llength $end_cell] == 1
         && [is_panel [get_full_name $end_cell]] } {
      continue
    }
    set slack [get_property $path slack]
    # the pin nearest the register whose setup slack takes one more buffer
    set chosen ""
    foreach pin [hold_pins $path] {
      if { [dict exists $used_pins $pin] } {
        continue
      }
      if { [pin_setup_slack $pin] >= $setup_keep } {
        set chosen $pin
        break
      }
    }
    set end_name [get_full_name $end_pin]
    if { $chosen eq "" } {
      if { [lsearch -exact $missed $end_name] < 0 } {
        lappend missed $end_name
      }
      continue
    }
    set name [insert_delay $chosen]
    dict set used_pins $chosen 1
    puts [format "ECO fix: hold SS %6.1f ps at %s from %s: %s in front of %s" $slack $end_name $start $name $chosen]
    incr fixed
  }
  if { $fixed == 0 } {
    break
  }
}
foreach end_name $missed {
  set paths [find_timing_paths -to [get_pins $end_name] -path_delay min -corner slow]
  set slack [get_property [lindex $paths 0] slack]
  if { $slack < $hold_target } {
    puts [format "ECO fix: hold SS %6.1f ps at %s: no pin with setup slack for a buffer  MISS" $slack $end_name]
  }
}
puts "ECO fix: $inserted hold buffers"
report_slack "changed, before routing"

# ----------------------------------------------------------------------------
# Placement of the changed cells and routing of their nets
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_state $name]
       && [dict get $start_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if { [is_fill $cell] } {
    continue
  }
  if { ![dict exists $start_state $name] } {
    touch_nets $inst
    continue
  }
  lassign [dict get $start_state $name] old_cell old_place
  if { $old_cell ne $cell } {
    lappend records [list resized $name $old_cell $cell]
  }
  if { $old_place ne [$inst getLocation] } {
    lappend records [list moved $name $old_cell $cell]
  }
  if { $old_cell ne $cell || $old_place ne [$inst getLocation] } {
    touch_nets $inst
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO fix: [dict size $touched_nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $out/fix_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Record and results
# ----------------------------------------------------------------------------

set changes [open $out/fix_changes.tsv w]
puts $changes "# kind\tinstance\told cell\tnew cell, changes of the fix stage against the ECO"
foreach record $records {
  puts $changes [join $record "\t"]
}
close $changes
set rerouted [open $out/fix_rerouted_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $rerouted $name
}
close $rerouted

write_db $out/fix.odb
write_def $out/fix.def
set physical {}
foreach lib [$db getLibs] {
  foreach cell [$lib getMasters] {
    set signal 0
    foreach mterm [$cell getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fix.v

extract
report_slack "after fix"
foreach pin $reset_pins {
  set after [pin_arrival $pin]
  puts [format "ECO fix: routed reset %-24s arrival SS %7.1f ps, budget %s ps%s" [get_full_name $pin] $after \
          $reset_budget [expr { $after > $reset_budget ? "  MISS" : "" }]]
}
set short 0
foreach path [find_timing_paths -path_delay min -corner slow -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if { [llength [get_ports -quiet $start]] > 0 } {
    set end_pin [get_property $path endpoint]
    if { ![catch { get_cells -of_objects $end_pin } end_cell] && [llength $end_cell] == 1
         && [is_panel [get_full_name $end_cell]] } {
      continue
    }
    puts [format "ECO fix: routed hold SS %6.1f ps at %s from %s  MISS" [get_property $path slack] [get_full_name $end_pin] $start]
    incr short
  }
}
puts "ECO fix: $short port paths below the hold target after routing"
