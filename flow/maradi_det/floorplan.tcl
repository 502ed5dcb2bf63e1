# ============================================================================
# floorplan.tcl : panel row, top logic region and pins of maradi_det
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [dbu_to_um [$die xMax]]
set die_h [dbu_to_um [$die yMax]]

# Hooks run inside a procedure, so the procedures below read these globals.
set ::track_offset 0.012
set ::track_pitch  0.048

# ----------------------------------------------------------------------------
# Panel row: P0 P1 P2 P3 TOP P4 P5 P6 P7
# ----------------------------------------------------------------------------

# A mirrored panel's pin at local x lands at x0 + W - x, so its origin is
# chosen with x0 + W = 2 * 0.012 modulo 0.048, and every panel pin then sits
# on the top's M5 tracks. Unmirrored origins are multiples of 0.048.
set panel_master [$db findMaster det_panel]
if { $panel_master eq "NULL" } { error "no det_panel master" }
set panel_w [dbu_to_um [$panel_master getWidth]]
set panel_h [dbu_to_um [$panel_master getHeight]]
set channel  $::env(PANEL_CHANNEL)
set top_w    $::env(TOP_REGION_WIDTH)
set row_y    [expr { ($die_h - $panel_h) / 2 }]
set row_y    [expr { floor($row_y / $::track_pitch + 1e-6) * $::track_pitch }]

proc origin_on_track { x width orient } {
  if { $orient eq "MY" } {
    set residue [expr { 2 * $::track_offset }]
    set right [expr { $residue + ceil(($x + $width - $residue) / $::track_pitch - 1e-6) * $::track_pitch }]
    return [expr { $right - $width }]
  }
  return [expr { ceil($x / $::track_pitch - 1e-6) * $::track_pitch }]
}

set x $channel
for { set p 0 } { $p < 8 } { incr p } {
  set inst [$block findInst "u_panel_$p"]
  if { $inst eq "NULL" } { error "no instance u_panel_$p" }
  set orient [expr { $p < 4 ? "MY" : "R0" }]
  if { $p == 4 } {
    set ::top_region [list [expr { $x }] [expr { $x + $top_w }]]
    set x [expr { $x + $top_w + $channel }]
  }
  set x0 [origin_on_track $x $panel_w $orient]
  place_macro_at $inst $x0 $row_y $orient
  set panel_x0($p) $x0
  set x [expr { $x0 + $panel_w + $channel }]
}
set east_channel [expr { $die_w - ($x - $channel) }]
if { $east_channel < 4.0 || $east_channel > 12.0 } {
  error "east channel of [format %.3f $east_channel] um: the die width does not fit the row"
}

# ----------------------------------------------------------------------------
# Top logic region
# ----------------------------------------------------------------------------

lassign $::top_region region_x0 region_x1

# Soft blockages keep the top's own cells out of the panel channels and the
# strips above and below the row during global placement, while buffers of
# later steps may still be legalized there.
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
foreach { bx0 bx1 } [list $core_x0 [expr { $region_x0 - $channel }] [expr { $region_x1 + $channel }] $core_x1] {
  set blockage [odb::dbBlockage_create $block [um_to_dbu $bx0] [um_to_dbu $core_y0] [um_to_dbu $bx1] [um_to_dbu $core_y1]]
  $blockage setSoft
}
puts "top logic region [format {%.3f to %.3f} $region_x0 $region_x1] um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bit_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } { return $index }
  return 0
}

proc place_edge_pin { name layer x y } {
  set size [expr { $layer eq "M5" ? {0.024 0.192} : {0.192 0.024} }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# A row of pins on M5 tracks, centred on x
proc place_pin_row { pins centre y spacing } {
  set start [expr { $centre - ([llength $pins] - 1) * $spacing * $::track_pitch / 2 }]
  set n [expr { round(($start - $::track_offset) / $::track_pitch) }]
  foreach pin $pins {
    place_edge_pin $pin M5 [expr { $::track_offset + $n * $::track_pitch }] $y
    incr n $spacing
  }
}

set west {}
set south {}
set ingress [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  if { [regexp {^(clk|scan)_} $name] } {
    lappend west $name
  } elseif { [regexp {^ing_data} $name] } {
    dict lappend ingress [expr { [bit_index $name] / 64 }] $name
  } elseif { [regexp {^ing_batch} $name] } {
    dict lappend ingress [expr { [bit_index $name] / 6 }] $name
  } elseif { [regexp {^ing_} $name] } {
    dict lappend ingress [bit_index $name] $name
  } elseif { [regexp {^(dec|reg|rst)_} $name] } {
    lappend south $name
  } else {
    error "port $name has no side in the pin plan"
  }
}

# North: each panel's lane above it, bit 0 westmost, the batch number west
# of the controls
proc by_bit { pins } {
  return [lsort -command { apply { { a b } { expr { [bit_index $a] - [bit_index $b] } } } } $pins]
}
for { set p 0 } { $p < 8 } { incr p } {
  set lane [dict get $ingress $p]
  set batch [by_bit [lsearch -all -inline $lane ing_batch*]]
  set data [by_bit [lsearch -all -inline $lane ing_data*]]
  set control [lsort [lsearch -all -inline -regexp -not $lane {^ing_(data|batch)}]]
  set centre [expr { $panel_x0($p) + $panel_w / 2 }]
  place_pin_row [concat $batch $control $data] $centre $die_h 8
}

# South centre: decoder and register ports under the top logic, and the
# resets, which reach all eight panels and so start from the middle of the row
set south [lsort -dictionary $south]
place_pin_row $south [expr { ($region_x0 + $region_x1) / 2 }] 0 4

# West: clocks and scan, around mid-height on M4 tracks
set west [lsort -dictionary $west]
set start [expr { $die_h / 2 - [llength $west] * 8 * $::track_pitch / 2 }]
set n [expr { round(($start - $::track_offset) / $::track_pitch) }]
foreach pin $west {
  place_edge_pin $pin M4 0 [expr { $::track_offset + $n * $::track_pitch }]
  incr n 8
}
