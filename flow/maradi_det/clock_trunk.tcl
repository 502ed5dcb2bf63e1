# ============================================================================
# clock_trunk.tcl : binary clock trunk from the die centre to the panels
# ============================================================================

# Each of clk_core and clk_fe runs from its west pin along the row's outer
# strip (south for clk_core, north for clk_fe) to the die centre, and from
# there through a binary tree of placed buffers to the eight panel clock pins.
# Branch points lie between P1 and P2 (P5 and P6) and then between each pair
# of panels, so every panel pin is the same buffered length from the centre.
# The top logic's tree hangs from a ninth branch, lengthened by buffers until
# its registers see the mean panel pin arrival plus the panel's insertion.

source $::env(FLOW_DIR)/common.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set ::buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set delay   [$db findMaster BUFx4f_ASAP7_75t_L]
set die_w   [dbu_to_um [[$block getDieArea] xMax]]
set die_h   [dbu_to_um [[$block getDieArea] yMax]]
set centre  [expr { $die_w / 2 }]
set ::segment 150.0
set panel_insertion $::env(PANEL_INSERTION_PS)
set ::trunk_insts {}

proc trunk_buffer { clock name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${clock}_trunk_buf_$name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${clock}_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_insts $inst
  return $net
}

# A run of buffers no more than one segment apart, from x0 to x1 at height y
proc trunk_run { clock name x0 x1 y input } {
  set steps [expr { max(1, int(ceil(abs($x1 - $x0) / $::segment))) }]
  set net $input
  for { set i 1 } { $i <= $steps } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / $steps }]
    set net [trunk_buffer $clock ${name}_$i $::buffer $x $y $net]
  }
  return $net
}

# Pins that no clock reaches are left out, and at least one must remain.
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } { error "no clock arrival at [llength $pins] pins" }
  return [expr { $sum / $count }]
}

# Panels in row order, and the centre of each
set panels [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
} } } [macro_insts det_panel]]
set ::panel_x {}
foreach inst $panels {
  set box [$inst getBBox]
  lappend ::panel_x [dbu_to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}
set row_y0 [dbu_to_um [[[lindex $panels 0] getBBox] yMin]]
set row_y1 [dbu_to_um [[[lindex $panels 0] getBBox] yMax]]
proc between { a b } { expr { ([lindex $::panel_x $a] + [lindex $::panel_x $b]) / 2 } }

foreach clock {clk_core clk_fe} {
  set strip_y [expr { $clock eq "clk_core" ? $row_y0 / 2 : ($row_y1 + $die_h) / 2 }]
  set port_net [$block findNet $clock]
  set port_y [dbu_to_um [lindex [[lindex [$port_net getBTerms] 0] getFirstPinLocation] 1]]

  # West pin to the die centre, down the west channel and along the strip
  set entry [trunk_buffer $clock entry $::buffer 2.5 $port_y $port_net]
  set net [trunk_buffer $clock corner $::buffer 2.5 $strip_y $entry]
  set net [trunk_run $clock feed 2.5 $centre $strip_y $net]

  # Binary tree: centre, quarter points, pairs, panel pins
  set pins {}
  foreach { half quarter pairs } [list west [between 1 2] {{0 1} {2 3}} east [between 5 6] {{4 5} {6 7}}] {
    set quarter_net [trunk_run $clock ${half}_half $centre $quarter $strip_y $net]
    foreach pair $pairs {
      lassign $pair a b
      set pair_net [trunk_run $clock ${half}_pair_$a$b $quarter [between $a $b] $strip_y $quarter_net]
      foreach p $pair {
        set inst [lindex $panels $p]
        foreach entry_pin $::panel_clock_pins {
          lassign $entry_pin pin_clock pin_inst pin_name
          if { $pin_clock eq $clock && $pin_inst eq $inst } {
            [$inst findITerm $pin_name] connect $pair_net
            lappend pins "[$inst getName]/$pin_name"
          }
        }
      }
    }
  }
  puts "$clock trunk: [llength $pins] panel pins"

  # Ninth branch
  if { ![dict exists $::top_clock_roots $clock] } { continue }
  set root [dict get $::top_clock_roots $clock]
  set ninth [trunk_buffer $clock ninth_0 $::buffer $centre [expr { $strip_y + 2.0 }] $net]

  # The tree builder may copy the root to split its load, and names each
  # copy after it. A copy keeps its place in the port's tree, so all of them
  # move to the ninth branch, or their registers are clocked far too early.
  set roots [list $root]
  foreach inst [$block getInsts] {
    if { [string match "clone_*_[$root getName]" [$inst getName]] } { lappend roots $inst }
  }
  puts "$clock: [llength $roots] top logic root(s)"
  proc connect_roots { roots net } {
    foreach inst $roots {
      $inst setDoNotTouch 0
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      $inst setDoNotTouch 1
    }
  }
  connect_roots $roots $ninth

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set panel_pins [get_pins $pins]
  set top_pins [all_registers -clock $clock -clock_pins]
  set target [expr { [mean_arrival $panel_pins] + $panel_insertion }]
  set added 0
  set step 0.0
  set last [mean_arrival $top_pins]
  while { $added < 60 } {
    set top [mean_arrival $top_pins]
    puts [format "%s: panel pins %.1f ps, target %.1f ps, top registers %.1f ps, %d delay buffers" \
      $clock [mean_arrival $panel_pins] $target $top $added]
    if { $top >= $target - 6.0 } { break }
    if { $added > 0 } { set step [expr { ($top - $last) / $batch }] }
    set last $top
    # After the first buffer, the measured step sizes the next batch.
    set batch 1
    if { $step > 1.0 } { set batch [expr { max(1, int(($target - $top) / $step) - 1) }] }
    for { set i 0 } { $i < $batch } { incr i } {
      incr added
      set y [expr { $strip_y + 2.0 + 0.54 * $added }]
      set ninth [trunk_buffer $clock ninth_$added $delay $centre $y $ninth]
    }
    connect_roots $roots $ninth
    estimate_parasitics -placement
  }

  # The top logic's registers must be balanced among themselves once the
  # branch is built: a wide spread means that a root was left behind. The
  # panels' clock pins count among the clock's register pins and are left
  # out here.
  set arrivals {}
  foreach pin $top_pins {
    if { [lsearch -exact $pins [get_property $pin full_name]] >= 0 } { continue }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]
  puts [format "%s: top registers from %.1f to %.1f ps" $clock [lindex $arrivals 0] [lindex $arrivals end]]
  if { $spread > 150.0 } {
    error [format "%s: top registers spread over %.1f ps after the ninth branch" $clock $spread]
  }
}

# Repair and legalization leave the trunk as built.
foreach inst $::trunk_insts {
  $inst setDoNotTouch 1
}
global_connect
