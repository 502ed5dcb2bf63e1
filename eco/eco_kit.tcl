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

# ----------------------------------------------------------------------------
# Carry select on long full-adder chains
# ----------------------------------------------------------------------------

# FAx1 has one drive, so the update leaves it only in LVT and RVT, and a
# ripple chain of them loses about 6 ps a stage at SS. Where a failing path
# runs through a chain of at least ECO_CHAIN_MIN full adders linked carry to
# carry, the upper half is built a second time for the other value of the
# carry into it (Shannon expansion on that net). The frozen cells of the
# upper half take a constant 0 there and the copies a constant 1, and every
# output of the upper half that leaves it is chosen by the real carry in an
# AO22 gate. The function of every output is unchanged.
set csel_count 0
set csel_record {}

proc is_adder { cell } {
  return [regexp {^(FAx1|MAJx\d|MAJIx\w+)_ASAP7_75t_} $cell]
}

# Runs along the worst path to each failing endpoint: the stretch of
# combinational cells between two registers or ports. A run is a list of
# {instance pin arrival} entries, the pin being the one the path enters by
# and the arrival the path's at that pin. A run qualifies when it holds at
# least min_length full adders.
proc is_inverter { cell } {
  return [regexp {^INVx} $cell]
}

# Cells that a carry chain runs through: full adders, majority gates,
# inverters and the two-level carry gates of the adders that synthesis built
proc is_combinational { cell } {
  return [regexp {^(FAx|MAJx|MAJIx|INVx|OAI21x|AOI21x|OA21x|AO21x)} $cell]
}

proc adder_count { run } {
  set count 0
  foreach entry $run {
    if { [is_adder [[[$::block findInst [lindex $entry 0]] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc close_run { run end_arrival min_length } {
  if { [adder_count $run] >= $min_length } {
    lappend ::found_runs [list $run $end_arrival]
  }
}

proc adder_runs { min_length max_paths } {
  set ::found_runs {}
  set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
               -group_path_count $max_paths -endpoint_path_count 1]
  foreach path $paths {
    set run {}
    set last_inst ""
    set last_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [catch { get_cells -of_objects $pin } cell] || [llength $cell] != 1 } {
        close_run $run $last_arrival $min_length
        set run {}
        set last_inst ""
        continue
      }
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      if { $name eq $last_inst } {
        set last_arrival $arrival
        continue
      }
      set last_inst $name
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      if { [is_combinational $ref] } {
        lappend run [list $name [get_property $pin lib_pin_name] $arrival]
      } else {
        close_run $run $last_arrival $min_length
        set run {}
      }
    }
    close_run $run $last_arrival $min_length
  }
  return $::found_runs
}

proc signal_iterms { inst } {
  set terms {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend terms $iterm
    }
  }
  return $terms
}

proc new_gate { cell name location orient } {
  set gate [odb::dbInst_create $::block [master $cell] $name]
  $gate setOrient $orient
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $gate
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::touched_nets $name 1
  return $net
}

# Carry select of the adders in upper, whose carry in from below is net x
proc carry_select { upper x } {
  set index [incr ::csel_count]
  set prefix eco_csel_${index}
  set members [dict create]
  foreach inst $upper {
    dict set members [$inst getName] $inst
  }

  # Outputs of the upper half, and whether each leaves it
  set outputs {}
  foreach inst $upper {
    foreach iterm [signal_iterms $inst] {
      if { [[$iterm getMTerm] getIoType] ne "OUTPUT" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set leaves [expr { [llength [$net getBTerms]] > 0 }]
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        if { ![dict exists $members [[$load getInst] getName]] } {
          set leaves 1
        }
      }
      lappend outputs [list $iterm $net $leaves]
    }
  }

  set anchor [lindex $upper 0]
  set location [$anchor getLocation]
  set orient [$anchor getOrient]
  set parts {}

  # Constants for the carry into either copy
  set low  [new_net ${prefix}_c0]
  set high [new_net ${prefix}_c1]
  set tie [new_gate TIELOx1_ASAP7_75t_L ${prefix}_tie0 $location $orient]
  odb::dbITerm_connect [$tie findITerm L] $low
  lappend parts "${prefix}_tie0 TIELOx1_ASAP7_75t_L"
  set tie [new_gate TIEHIx1_ASAP7_75t_L ${prefix}_tie1 $location $orient]
  odb::dbITerm_connect [$tie findITerm H] $high
  lappend parts "${prefix}_tie1 TIEHIx1_ASAP7_75t_L"

  # Each output net splits into the frozen half's and the copy's.
  set zero_of [dict create]
  set one_of  [dict create]
  set count 0
  foreach entry $outputs {
    lassign $entry iterm net leaves
    incr count
    dict set zero_of [$net getName] [new_net ${prefix}_o${count}_0]
    dict set one_of  [$net getName] [new_net ${prefix}_o${count}_1]
  }

  # The copies, connected before the frozen half's pins move
  set copies {}
  set count 0
  foreach inst $upper {
    incr count
    set cell [[$inst getMaster] getName]
    set copy [new_gate $cell ${prefix}_fa${count} [$inst getLocation] [$inst getOrient]]
    lappend parts "${prefix}_fa${count} $cell"
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $net eq "NULL" } {
        continue
      }
      set name [$net getName]
      if { [$iterm isOutputSignal] } {
        odb::dbITerm_connect [$copy findITerm $pin] [dict get $one_of $name]
      } elseif { $name eq [$x getName] } {
        odb::dbITerm_connect [$copy findITerm $pin] $high
      } elseif { [dict exists $one_of $name] } {
        odb::dbITerm_connect [$copy findITerm $pin] [dict get $one_of $name]
      } else {
        odb::dbITerm_connect [$copy findITerm $pin] $net
        dict set ::touched_nets $name 1
      }
    }
  }

  # The frozen half moves onto its own nets.
  foreach inst $upper {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set name [$net getName]
      if { [$iterm isOutputSignal] } {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm [dict get $zero_of $name]
      } elseif { $name eq [$x getName] } {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $low
      } elseif { [dict exists $zero_of $name] } {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm [dict get $zero_of $name]
      }
    }
  }
  dict set ::touched_nets [$x getName] 1

  # The carry chooses each output that leaves the upper half.
  set inverse [new_net ${prefix}_xn]
  set inv [new_gate INVx2_ASAP7_75t_SL ${prefix}_inv $location $orient]
  odb::dbITerm_connect [$inv findITerm A] $x
  odb::dbITerm_connect [$inv findITerm Y] $inverse
  lappend parts "${prefix}_inv INVx2_ASAP7_75t_SL"
  set count 0
  foreach entry $outputs {
    lassign $entry iterm net leaves
    incr count
    set name [$net getName]
    if { !$leaves } {
      # only the upper half read it: the net is left without pins
      odb::dbNet_destroy $net
      continue
    }
    set mux [new_gate AO22x2_ASAP7_75t_SL ${prefix}_mux${count} $location $orient]
    odb::dbITerm_connect [$mux findITerm A1] $x
    odb::dbITerm_connect [$mux findITerm A2] [dict get $one_of $name]
    odb::dbITerm_connect [$mux findITerm B1] $inverse
    odb::dbITerm_connect [$mux findITerm B2] [dict get $zero_of $name]
    odb::dbITerm_connect [$mux findITerm Y] $net
    dict set ::touched_nets $name 1
    lappend parts "${prefix}_mux${count} AO22x2_ASAP7_75t_SL"
  }
  set rewired {}
  foreach inst $upper {
    lappend rewired [$inst getName]
  }
  lappend ::csel_record [list [$x getName] [llength $upper] $parts $rewired]
}

# One pass: every run of at least min_length adders on a failing path is
# split at its middle, each adder taking part in one split at most.
proc split_adder_chains { min_length max_paths } {
  set used [dict create]
  set done 0
  foreach found [adder_runs $min_length $max_paths] {
    lassign $found run end_arrival
    # the middle is where the path's arrival is halfway along the run
    set start_arrival [lindex $run 0 2]
    set half [expr { ($start_arrival + $end_arrival) / 2.0 }]
    set middle 0
    foreach entry $run {
      if { [lindex $entry 2] >= $half } {
        break
      }
      incr middle
    }
    if { $middle < 1 || $middle >= [llength $run] } {
      continue
    }
    set names {}
    foreach entry $run {
      lappend names [lindex $entry 0]
    }
    set clash 0
    foreach name $names {
      if { [dict exists $used $name] } {
        set clash 1
      }
    }
    if { $clash } {
      continue
    }
    lassign [lindex $run $middle] name pin
    set inst [$::block findInst $name]
    set x [[$inst findITerm $pin] getNet]
    # the carry into the middle adder must come from the adder below it
    set below [$::block findInst [lindex $names [expr { $middle - 1 }]]]
    set driver [$x getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] getName] ne [$below getName] } {
      continue
    }
    set upper {}
    foreach name [lrange $names $middle end] {
      lappend upper [$::block findInst $name]
    }
    carry_select $upper $x
    foreach name $names {
      dict set used $name 1
    }
    incr done
  }
  return $done
}

# ----------------------------------------------------------------------------
# Late inputs moved to the last gate of an AND or OR cascade
# ----------------------------------------------------------------------------

# Where a failing path enters an AND (OR) gate whose only load is another
# AND (OR) gate, its input is exchanged with the input of the second gate
# that has the most slack, if that slack exceeds the path's by more than
# ECO_REBALANCE_PS. Both gates stay where they are; the function is
# unchanged, since either gate kind is associative.
proc gate_family { cell } {
  if { [regexp {^(AND|OR)[2-5]x} $cell -> family] } {
    return $family
  }
  return ""
}

proc pin_slack { pin } {
  set slack [get_property $pin slack_max]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e30
  }
  return $slack
}

proc rebalance_gates { max_paths margin } {
  set used [dict create]
  set done 0
  set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
               -group_path_count $max_paths -endpoint_path_count 1]
  foreach path $paths {
    # cells along the path: instance name and the pin it is entered by
    set entered {}
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [catch { get_cells -of_objects $pin } cell] || [llength $cell] != 1 } {
        set last ""
        continue
      }
      set name [get_full_name $cell]
      if { $name ne $last && [get_property $pin direction] eq "input" } {
        lappend entered [list $name [get_property $pin lib_pin_name]]
      }
      set last $name
    }
    for { set i 0 } { $i + 1 < [llength $entered] } { incr i } {
      lassign [lindex $entered $i] first_name first_pin
      lassign [lindex $entered [expr { $i + 1 }]] second_name second_pin
      if { [dict exists $used $first_name] || [dict exists $used $second_name] } {
        continue
      }
      set first  [$::block findInst $first_name]
      set second [$::block findInst $second_name]
      set family [gate_family [[$first getMaster] getName]]
      if { $family eq "" || $family ne [gate_family [[$second getMaster] getName]] } {
        continue
      }
      set link [[$first findITerm Y] getNet]
      if { [$link getITermCount] != 2 || [$link getBTermCount] != 0 } {
        continue
      }
      set late_term [$first findITerm $first_pin]
      set late_slack [pin_slack [get_pins $first_name/$first_pin]]
      set best ""
      set best_slack $late_slack
      foreach iterm [signal_iterms $second] {
        if { [$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq [$link getName] } {
          continue
        }
        set slack [pin_slack [get_pins $second_name/[[$iterm getMTerm] getName]]]
        if { $slack > $best_slack } {
          set best $iterm
          set best_slack $slack
        }
      }
      if { $best eq "" || $best_slack - $late_slack <= $margin } {
        continue
      }
      set late_net  [$late_term getNet]
      set early_net [$best getNet]
      odb::dbITerm_disconnect $late_term
      odb::dbITerm_disconnect $best
      odb::dbITerm_connect $late_term $early_net
      odb::dbITerm_connect $best $late_net
      dict set ::touched_nets [$late_net getName] 1
      dict set ::touched_nets [$early_net getName] 1
      dict set ::all_rerouted [$late_net getName] 1
      dict set ::all_rerouted [$early_net getName] 1
      lappend ::rebalance_record [list $first_name [[$first getMaster] getName] \
        "input $first_pin exchanged with $second_name/[[$best getMTerm] getName]"]
      dict set used $first_name 1
      dict set used $second_name 1
      incr done
    }
  }
  return $done
}
set rebalance_record {}
set inverted_names [dict create]

# Where a failing path runs through an AND (OR) gate whose only load is a
# buffer, the pair becomes a NAND (NOR) gate and an inverter of the
# buffer's drive: two inversions fewer, the same function.
proc inverting_twin { cell } {
  if { [regexp {^(AND|OR)([23])x\d+(_ASAP7_75t_\w+)$} $cell -> family inputs flavour] } {
    set base [expr { $family eq "AND" ? "NAND" : "NOR" }]
    foreach drive {x2 x1p5 x1} {
      set twin ${base}${inputs}${drive}$flavour
      if { [$::db findMaster $twin] ne "NULL" && ![dict exists $::banned $twin] } {
        return $twin
      }
    }
  }
  if { [regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $cell -> drive flavour] } {
    foreach size [list $drive [expr { $drive + 1 }] [expr { $drive - 1 }]] {
      set twin INVx${size}$flavour
      if { [$::db findMaster $twin] ne "NULL" && ![dict exists $::banned $twin] } {
        return $twin
      }
    }
  }
  return ""
}

proc invert_pairs { max_paths } {
  set used [dict create]
  set done 0
  set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
               -group_path_count $max_paths -endpoint_path_count 1]
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [catch { get_cells -of_objects $pin } cell] || [llength $cell] != 1 } {
        continue
      }
      set name [get_full_name $cell]
      if { [lindex $cells end] ne $name } {
        lappend cells $name
      }
    }
    for { set i 0 } { $i + 1 < [llength $cells] } { incr i } {
      set gate   [$::block findInst [lindex $cells $i]]
      set buffer [$::block findInst [lindex $cells [expr { $i + 1 }]]]
      if { $gate eq "NULL" || $buffer eq "NULL"
           || [dict exists $used [$gate getName]] || [dict exists $used [$buffer getName]] } {
        continue
      }
      set gate_cell   [[$gate getMaster] getName]
      set buffer_cell [[$buffer getMaster] getName]
      if { [gate_family $gate_cell] eq "" || ![regexp {^BUFx} $buffer_cell] } {
        continue
      }
      set link [[$gate findITerm Y] getNet]
      if { $link eq "NULL" || [$link getITermCount] != 2 || [$link getBTermCount] != 0 } {
        continue
      }
      set gate_twin   [inverting_twin $gate_cell]
      set buffer_twin [inverting_twin $buffer_cell]
      if { $gate_twin eq "" || $buffer_twin eq "" } {
        continue
      }
      $gate swapMaster [master $gate_twin]
      $buffer swapMaster [master $buffer_twin]
      touch_nets $gate
      touch_nets $buffer
      foreach inst [list $gate $buffer] {
        foreach iterm [signal_iterms $inst] {
          if { [$iterm getNet] ne "NULL" } {
            dict set ::all_rerouted [[$iterm getNet] getName] 1
          }
        }
      }
      dict set used [$gate getName] 1
      dict set used [$buffer getName] 1
      dict set ::inverted_names [$gate getName] 1
      dict set ::inverted_names [$buffer getName] 1
      incr done
    }
  }
  return $done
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

if { $::env(ECO_CHAIN_MIN) > 0 } {
  for { set pass 1 } { $pass <= $::env(ECO_CHAIN_PASSES) } { incr pass } {
    set split [split_adder_chains $::env(ECO_CHAIN_MIN) 2000]
    puts "ECO: carry select pass $pass, $split adder chains split"
    report_slack "carry select pass $pass"
    if { $split == 0 } {
      break
    }
  }
}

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
  if { $::env(ECO_REBALANCE_PS) > 0 } {
    for { set pass 0 } { $pass < 3 && [worst_slack -max -corner slow] < 0 } { incr pass } {
      set moved [rebalance_gates 2000 $::env(ECO_REBALANCE_PS)]
      set inverted [invert_pairs 2000]
      puts "ECO: round $round, $moved late inputs moved to the last gate, $inverted gate and buffer pairs inverted"
      if { $moved + $inverted == 0 } {
        break
      }
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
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
    set kind [expr { [dict exists $banned $old_cell] ? "replaced" : ([dict exists $inverted_names $name] ? "inverted" : "resized") }]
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
foreach entry $rebalance_record {
  lassign $entry name cell note
  puts $changes "rewired\t$name\t$cell\t$note"
}
foreach entry $csel_record {
  lassign $entry carry size parts rewired
  foreach name $rewired {
    # a cell that the repair removed later is listed as removed
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      puts $changes "rewired\t$name\t[[$inst getMaster] getName]\tcarry select on $carry, constant carry 0"
    }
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
