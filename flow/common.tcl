# ============================================================================
# common.tcl : database helpers shared by the layout hooks
# ============================================================================

proc ::um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc ::dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Snap a coordinate to offset + k * pitch, rounding down
proc ::snap_down { value pitch { offset 0.0 } } {
  return [expr { $offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch }]
}

# Macro masters
proc ::macro_insts { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Side of the master (west or east, at R0) that holds its signal pins
proc ::signal_pin_side { master } {
  set xmin 1e12
  set xmax -1e12
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set xmin [expr { min($xmin, [$box xMin]) }]
        set xmax [expr { max($xmax, [$box xMax]) }]
      }
    }
  }
  if { $xmax < [$master getWidth] / 2 } { return west }
  if { $xmin > [$master getWidth] / 2 } { return east }
  return both
}

# Orientation, upright only, that turns the pin edge to the given side
proc ::orient_facing { master side } {
  if { [signal_pin_side $master] eq $side } { return R0 }
  return MY
}

proc ::place_macro_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] $orient at $x $y"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc ::clock_port_of { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
    if { $iterm eq "NULL" } { return "" }
  }
  return ""
}

proc ::is_flop { inst } {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc ::has_async_control { inst } {
  return [regexp {^(DFFASR|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Flip-flop that drives the D pin of this one, through buffers and inverters
proc ::flop_driving_d { inst } {
  set iterm [$inst findITerm D]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { return "" }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } { set driver [$candidate getInst] }
    }
    if { $driver eq "" } { return "" }
    if { [is_flop $driver] } { return $driver }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } { return "" }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Synchronizer stages stay out of scan: a flip-flop with asynchronous control,
# one fed straight by a flip-flop of another clock, and the stage behind either.
proc ::synchronizer_stages { } {
  set stages [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_flop $inst] } { continue }
    lappend flops $inst
    set clock [clock_port_of [$inst findITerm CLK]]
    dict set ::flop_clock [$inst getName] $clock
    if { [has_async_control $inst] } {
      dict set stages [$inst getName] 1
    }
  }
  foreach inst $flops {
    set source [flop_driving_d $inst]
    if { $source eq "" } { continue }
    if { [dict get $::flop_clock [$source getName]] ne [dict get $::flop_clock [$inst getName]] } {
      dict set stages [$inst getName] 1
    }
  }
  foreach inst $flops {
    set source [flop_driving_d $inst]
    if { $source ne "" && [dict exists $stages [$source getName]] } {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# Net on a block port, made if the port has none
proc ::port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "no port $name" }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
