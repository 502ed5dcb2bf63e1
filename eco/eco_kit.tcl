# ============================================================================
# eco_kit.tcl : kit update ECO on a routed level
# ============================================================================

set out $::env(ECO_OUT_DIR)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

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

# Banned cells
set banned [dict create]
set list_file [open $::env(ECO_BANNED)]
foreach line [split [read $list_file] "\n"] {
  if { [regexp {^([A-Za-z0-9_]+)\s+(\S+)} $line -> name kind] } {
    dict set banned $name $kind
  }
}
close $list_file
set barred {}
foreach name [dict keys $banned] {
  if { [$db findMaster $name] ne "NULL" } {
    lappend barred {*}[get_lib_cells -quiet */$name]
  }
}
set_dont_use $barred

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_slack { label } {
  set setup [worst_slack -max -corner slow]
  set hold  [worst_slack -min -corner fast]
  puts [format "ECO: %-24s setup SS %8.1f ps   hold FF %8.1f ps" $label $setup $hold]
}

# Frozen layout under the new wire capacitance
extract_parasitics -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
write_spef $out/frozen_new_rc.spef
read_spef $out/frozen_new_rc.spef
report_slack "frozen, new RC"

# ----------------------------------------------------------------------------
# Layout state
# ----------------------------------------------------------------------------

# Fill and decap cells are removed and placed again, and are left out of the
# record.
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

proc master { name } {
  set found [$::db findMaster $name]
  if { $found eq "NULL" } {
    error "ECO: cell $name is not in the library"
  }
  return $found
}

# Same outline and pin shapes, so the wires stay as they are
proc same_footprint { old new } {
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if { $twin eq "NULL" } {
      return 0
    }
    if { [[$mterm getBBox] ll] ne [[$twin getBBox] ll] || [[$mterm getBBox] ur] ne [[$twin getBBox] ur] } {
      return 0
    }
  }
  return 1
}

proc touch_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set ::touched_nets [$net getName] 1
    }
  }
}

set frozen [snapshot]
set touched_nets [dict create]
set all_rerouted [dict create]
set split_count 0
set split_record {}

# ----------------------------------------------------------------------------
# Replacement of banned cells
# ----------------------------------------------------------------------------

# A three-stack AOI or OAI becomes one AND (OR) gate for each group of two
# or three inputs, feeding a NOR (NAND) of all groups.
proc split_stack_gate { inst } {
  set old_name [$inst getName]
  set old_cell [[$inst getMaster] getName]
  if { ![regexp {^(AOI|OAI)\d+x} $old_cell -> kind] } {
    error "ECO: no split known for $old_cell"
  }
  set groups [dict create]
  set output NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      set output [$iterm getNet]
    } else {
      if { [$iterm getNet] eq "NULL" } {
        error "ECO: input [$mterm getName] of $old_name is open"
      }
      dict lappend groups [string index [$mterm getName] 0] [$iterm getNet]
    }
  }
  if { $output eq "NULL" } {
    error "ECO: output of $old_name is open"
  }
  touch_nets $inst

  set index [incr ::split_count]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set final_inputs {}
  set pins {A B C}
  set parts {}
  foreach letter [lsort [dict keys $groups]] {
    set nets [dict get $groups $letter]
    set size [llength $nets]
    if { $size == 1 } {
      lappend final_inputs [lindex $nets 0]
      continue
    }
    set cell [expr { $kind eq "AOI" ? ($size == 2 ? "AND2x2" : "AND3x1") : ($size == 2 ? "OR2x2" : "OR3x1") }]
    set cell ${cell}_ASAP7_75t_L
    set name eco_split_${index}_[string tolower $letter]
    set gate [odb::dbInst_create $::block [master $cell] $name]
    set net [odb::dbNet_create $::block ${name}_y]
    $net setSigType SIGNAL
    foreach pin [lrange $pins 0 [expr { $size - 1 }]] input $nets {
      odb::dbITerm_connect [$gate findITerm $pin] $input
    }
    odb::dbITerm_connect [$gate findITerm Y] $net
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    dict set ::touched_nets ${name}_y 1
    lappend parts "$name $cell"
    lappend final_inputs $net
  }
  set count [llength $final_inputs]
  if { $count < 2 || $count > 3 } {
    error "ECO: $old_cell gives $count groups"
  }
  set cell [expr { $kind eq "AOI" ? "NOR${count}x1" : "NAND${count}x1" }]_ASAP7_75t_L
  set name eco_split_${index}_y
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $::block [master $cell] $name]
  foreach pin [lrange $pins 0 [expr { $count - 1 }]] input $final_inputs {
    odb::dbITerm_connect [$gate findITerm $pin] $input
  }
  odb::dbITerm_connect [$gate findITerm Y] $output
  $gate setOrient $orient
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend parts "$name $cell"
  lappend ::split_record [list $old_name $old_cell $parts]
}

# Registers that start a failing path at SS take the next allowed drive of
# their own kind. Repair sizes gates but left such registers alone, and the
# LVT register that replaces an SLVT one has the slower clock to output.
proc size_up_start_registers {} {
  set sized {}
  set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    if { [catch { get_cells -of_objects $start } cell] || [llength $cell] != 1 } {
      continue
    }
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if { [lsearch -exact $sized $name] >= 0
         || ![regexp {^((?:DFF|SDF)[A-Z]*)x(\d+)(_ASAP7_75t_\w+)$} $ref -> base drive flavour] } {
      continue
    }
    foreach bigger [list [expr { $drive + 1 }] [expr { $drive + 2 }]] {
      set candidate ${base}x${bigger}${flavour}
      if { [$::db findMaster $candidate] ne "NULL" && ![dict exists $::banned $candidate] } {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        lappend sized $name
        break
      }
    }
  }
  return [llength $sized]
}

remove_fillers
global_route -start_incremental

set swapped 0
set stack_gates {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![dict exists $banned $cell] } {
    continue
  }
  if { [dict get $banned $cell] eq "stack" } {
    lappend stack_gates $inst
    continue
  }

  # SLVT of weak drive or flip-flop: the LVT cell of the same size
  regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} twin
  if { [dict exists $banned $twin] } {
    error "ECO: the LVT twin of $cell is banned too"
  }
  set new_master [master $twin]
  if { ![same_footprint [$inst getMaster] $new_master] } {
    touch_nets $inst
  }
  $inst swapMaster $new_master
  incr swapped
}
foreach inst $stack_gates {
  split_stack_gate $inst
}
puts "ECO: $swapped cells swapped to LVT, [llength $stack_gates] stack gates split"
report_slack "replaced, before repair"

# ----------------------------------------------------------------------------
# Timing repair with the new capacitance, then routing, in rounds
# ----------------------------------------------------------------------------

# In the first round the extracted wires of the frozen layout stand for
# every net that keeps its route, and new nets are timed without wire.
# Later rounds start from a fresh extraction of the routed round before.
set round_start $frozen
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  if { $round > 1 } {
    extract_parasitics -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
    write_spef $out/round.spef
    read_spef $out/round.spef
    if { [worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0 } {
      break
    }
    set round_start [snapshot]
    set touched_nets [dict create]
    remove_fillers
    global_route -start_incremental
  }

  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  for { set pass 0 } { $pass < 3 && [worst_slack -max -corner slow] < 0 } { incr pass } {
    set sized [size_up_start_registers]
    puts "ECO: round $round, $sized registers sized up"
    if { $sized == 0 } {
      break
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  report_slack "round $round, repaired"

  # Only new, resized and moved cells may move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $round_start $name]
         && [dict get $round_start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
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

  # Nets on cells that are new, moved or of another outline lose their wires.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if { [is_fill $cell] } {
      continue
    }
    if { ![dict exists $round_start $name] } {
      touch_nets $inst
      continue
    }
    lassign [dict get $round_start $name] old_cell old_place
    if { $old_place ne [$inst getLocation] || ![same_footprint [master $old_cell] [$inst getMaster]] } {
      touch_nets $inst
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    dict set all_rerouted $name 1
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [dict size $touched_nets] nets routed again"

  global_route -end_incremental
  if { $::env(ECO_ROUTE_PRE) ne "" } {
    source $::env(ECO_ROUTE_PRE)
  }
  detailed_route -output_drc $out/route_drc_$round.rpt -verbose 1 \
    -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER)
  if { $::env(ECO_ROUTE_POST) ne "" } {
    source $::env(ECO_ROUTE_POST)
  }
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
}

# ----------------------------------------------------------------------------
# Record of the changes against the frozen layout
# ----------------------------------------------------------------------------

set changes [open $out/changes.tsv w]
puts $changes "# kind\tinstance\told cell\tnew cell"
set split_names [dict create]
foreach entry $split_record {
  lassign $entry old_name old_cell parts
  dict set split_names $old_name 1
  puts $changes "removed\t$old_name\t$old_cell\t-"
  foreach part $parts {
    lassign $part name cell
    dict set split_names $name 1
    puts $changes "added\t$name\t-\t$cell"
  }
}
set current [snapshot]
dict for {name state} $current {
  lassign $state cell place
  if { [dict exists $split_names $name] } {
    continue
  }
  if { ![dict exists $frozen $name] } {
    puts $changes "added\t$name\t-\t$cell"
    continue
  }
  lassign [dict get $frozen $name] old_cell old_place
  if { $old_cell ne $cell } {
    set kind [expr { [dict exists $banned $old_cell] ? "replaced" : "resized" }]
    puts $changes "$kind\t$name\t$old_cell\t$cell"
  }
  if { $old_place ne $place } {
    puts $changes "moved\t$name\t$old_cell\t$cell"
  }
}
dict for {name state} $frozen {
  if { ![dict exists $current $name] && ![dict exists $split_names $name] } {
    puts $changes "removed\t$name\t[lindex $state 0]\t-"
  }
}
close $changes

set rerouted [open $out/rerouted_nets.txt w]
foreach name [lsort [dict keys $all_rerouted]] {
  puts $rerouted $name
}
close $rerouted

check_placement
write_db $out/eco.odb
write_def $out/eco.def

# The netlist leaves out cells with no signal pin: fill, decap and taps.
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
write_verilog -remove_cells $physical $out/eco.v

# Final timing with the routed changes
extract_parasitics -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_slack "after ECO"
