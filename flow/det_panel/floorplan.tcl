# ============================================================================
# floorplan.tcl : macros and pins of the det_panel partition
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
set die_w   [dbu_to_um [$die xMax]]
set die_h   [dbu_to_um [$die yMax]]
set centre  [expr { $die_w / 2 }]

# Macro origins start from a row boundary (y = 0.54 + k * 2.16 um) and the
# site grid in x, and are then moved onto a multiple of 0.048 um in y. That
# puts the memories' M4 pins, centred 0.06 um above the origin, on the M4
# tracks. Their M4 blockage covers the pins, so an off-track pin leaves the
# router no access point.
set site_w   0.054
set row_grid 2.16
set row_base 0.54
set pin_grid 0.048

# ----------------------------------------------------------------------------
# SRAMs of the south band
# ----------------------------------------------------------------------------

# The first two face each other across a shared channel, the third faces the
# logic between the second and itself.
set ram_master [$db findMaster fakeram_256x128]
set ram_w [dbu_to_um [$ram_master getWidth]]
set rams  [macro_insts fakeram_256x128]
set ram_channel 30.24
if { [llength $rams] != 3 } {
  error "expected three fakeram_256x128, found [llength $rams]"
}

set x_a $core_x0
set x_b [snap_down [expr { $x_a + $ram_w + $ram_channel }] $site_w $core_x0]
set x_c [snap_down [expr { $core_x1 - $ram_w }] $site_w $core_x0]
set y_ram [expr { $row_base + ceil(($core_y0 - $row_base) / $row_grid - 1e-6) * $row_grid }]
set y_ram [expr { ceil($y_ram / $pin_grid - 1e-6) * $pin_grid }]

place_macro_at [lindex $rams 0] $x_a $y_ram [orient_facing $ram_master east]
place_macro_at [lindex $rams 1] $x_b $y_ram [orient_facing $ram_master west]
place_macro_at [lindex $rams 2] $x_c $y_ram [orient_facing $ram_master west]

# ----------------------------------------------------------------------------
# Ingress register files at the north edge
# ----------------------------------------------------------------------------

# They face each other across the channel under the ingress pins, where the
# write-side logic sits.
set rf_master [$db findMaster fakeregfile_128x64]
set rf_w [dbu_to_um [$rf_master getWidth]]
set rf_h [dbu_to_um [$rf_master getHeight]]
set rfs  [macro_insts fakeregfile_128x64]
set rf_channel 14.0
if { [llength $rfs] != 2 } {
  error "expected two fakeregfile_128x64, found [llength $rfs]"
}

set y_rf [snap_down [expr { $core_y1 - $rf_h }] $row_grid $row_base]
set y_rf [snap_down $y_rf $pin_grid]
set x_rf0 [snap_down [expr { $centre - $rf_channel / 2 - $rf_w }] $site_w $core_x0]
set x_rf1 [snap_down [expr { $centre + $rf_channel / 2 }] $site_w $core_x0]

place_macro_at [lindex $rfs 0] $x_rf0 $y_rf [orient_facing $rf_master east]
place_macro_at [lindex $rfs 1] $x_rf1 $y_rf [orient_facing $rf_master west]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins stand on tracks: M5 at x = 0.012 + n * 0.048, M4 at y = 0.012 + n * 0.048.
# Hooks run inside a procedure, so the procedures below read these globals.
set ::track_offset 0.012
set ::track_pitch  0.048
set ::pin_centre   $centre

# Ports of the block whose names match, bit 0 first
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
  }
  return [lsort -command { apply { { a b } {
    regexp {(\d+)\]$} $a -> i
    regexp {(\d+)\]$} $b -> j
    expr { [info exists i] && [info exists j] ? $i - $j : [string compare $a $b] }
  } } } $names]
}

proc place_edge_pin { name layer x y } {
  if { $layer eq "M5" } {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# North and south: a centre pin, then pins outward on both sides
proc place_row { centre_pin west_pins east_pins y spacing } {
  set n_centre [expr { round(($::pin_centre - $::track_offset) / $::track_pitch) }]
  set x_centre [expr { $::track_offset + $n_centre * $::track_pitch }]
  place_edge_pin $centre_pin M5 $x_centre $y
  set i 1
  foreach pin [lreverse $west_pins] {
    place_edge_pin $pin M5 [expr { $x_centre - $i * $spacing * $::track_pitch }] $y
    incr i
  }
  set i 1
  foreach pin $east_pins {
    place_edge_pin $pin M5 [expr { $x_centre + $i * $spacing * $::track_pitch }] $y
    incr i
  }
}

# North: ingress bit 0 westmost, the batch number west of ing_first
set ingress [concat [ports ing_batch*] [ports ing_first] [ports ing_valid] [ports ing_data*] \
                    [ports ing_ready] [ports rst_fe_n]]
set half [expr { [llength $ingress] / 2 }]
place_row clk_fe [lrange $ingress 0 [expr { $half - 1 }]] [lrange $ingress $half end] $die_h 12

# South
place_row clk_core [concat [ports rst_core_n] [ports scan_en] [ports scan_in*]] [ports scan_out*] 0 12

# West and east: each pin has its partner at the same height
set west_pins {}
set east_pins {}
foreach { west east } {
  bc_in_valid bc_out_valid  bc_in_rst bc_out_rst  bc_in_cmd* bc_out_cmd*  bc_in_data* bc_out_data*
  chn_out_valid chn_in_valid  chn_out_avail chn_in_avail  chn_out_lost chn_in_lost
  chn_out_kind chn_in_kind  chn_out_ahead chn_in_ahead  chn_out_data* chn_in_data*
} {
  set west_group [ports $west]
  set east_group [ports $east]
  if { [llength $west_group] != [llength $east_group] } {
    error "$west and $east differ in width"
  }
  lappend west_pins {*}$west_group
  lappend east_pins {*}$east_group
}
set side_first 89.292
set side_spacing 4
for { set i 0 } { $i < [llength $west_pins] } { incr i } {
  set y [expr { $side_first + $i * $side_spacing * $::track_pitch }]
  place_edge_pin [lindex $west_pins $i] M4 0 $y
  place_edge_pin [lindex $east_pins $i] M4 $die_w $y
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } { lappend unplaced [$bterm getName] }
}
if { [llength $unplaced] > 0 } {
  error "ports without a place in the pin plan: $unplaced"
}
