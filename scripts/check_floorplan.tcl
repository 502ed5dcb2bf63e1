# ============================================================================
# check_floorplan.tcl : placed design and flow settings against the plan
# ============================================================================

# Inputs come from LEVEL, DEF, LEFS, CONFIG, REPORT and STAGE in the environment.

set level $::env(LEVEL)
set stage $::env(STAGE)
if { $stage ni {placed routed} } {
  error "STAGE is $stage, not placed or routed"
}
source [file dirname [info script]]/../flow/common.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets [dict create \
  det_panel  [dict create util_target 54.0 util_low 53.0 util_high 55.0 top_layer M5 supply_layer M5 \
                          height_grid 2.16 width_grid 0.432] \
  maradi_det [dict create top_layer M7 supply_layer M9 aspect_low 6.93 aspect_high 7.07 \
                          channel_min 4.0 channel_max 12.0 channel_low 4.0 channel_high 6.0]]
set target [dict get $targets $level]
set slvt_max      35.0
set pin_channel   10.0
set logic_channel 20.0
set track_offset  0.012
set track_pitch   0.048
set grid_tolerance 0.0005

set failures 0
set lines {}
proc verdict { ok rule detail } {
  set word [expr { $ok ? "PASS" : "FAIL" }]
  if { !$ok } { incr ::failures }
  lappend ::lines [format "%-4s %-26s %s" $word $rule $detail]
}

proc on_grid { value pitch { offset 0.0 } } {
  set steps [expr { ($value - $offset) / $pitch }]
  return [expr { abs($steps - round($steps)) * $pitch < $::grid_tolerance }]
}

# Flow settings, from the level's config.mk
set settings [dict create]
set config [open $::env(CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc box_um { box } {
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isCore] || [$master isEndCap] } {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [box_um $die] dx0 dy0 dx1 dy1
set width  [expr { $dx1 - $dx0 }]
set height [expr { $dy1 - $dy0 }]
if { [dict exists $target height_grid] } {
  verdict [on_grid $height [dict get $target height_grid]] outline/height "[format %.3f $height] um, grid [dict get $target height_grid]"
  verdict [on_grid $width [dict get $target width_grid]] outline/width "[format %.3f $width] um, grid [dict get $target width_grid]"
}
if { [dict exists $target aspect_low] } {
  set aspect [expr { $width / $height }]
  verdict [expr { $aspect >= [dict get $target aspect_low] && $aspect <= [dict get $target aspect_high] }] outline/aspect \
    "[format %.3f $aspect]:1 ([format {%.3f x %.3f} $width $height] um), window [dict get $target aspect_low] to [dict get $target aspect_high]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells and macros over the core, fill and decap excluded
set used 0.0
foreach inst [concat $cells $macros] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP)} $name] } { continue }
  set box [$inst getBBox]
  set used [expr { $used + double([$box getDX]) * [$box getDY] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set util [expr { 100.0 * $used / $core_area }]
if { [dict exists $target util_target] } {
  set util_low  [dict get $target util_low]
  set util_high [dict get $target util_high]
  if { $stage eq "routed" } {
    verdict [expr { $util >= $util_low && $util <= $util_high }] utilization \
      "[format %.1f $util]% of the core, target [dict get $target util_target]%, window $util_low to $util_high% routed"
  } else {
    verdict [expr { $util <= $util_high }] utilization \
      "[format %.1f $util]% of the core placed, at most $util_high% (window $util_low to $util_high% routed)"
  }
} else {
  verdict 1 utilization "[format %.1f $util]% of the core (no bound at this level)"
}

# Threshold mix
set vt_count [dict create L 0 R 0 SL 0]
foreach inst $cells {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } { continue }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set vt_total [expr { [dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL] }]
set slvt [expr { $vt_total ? 100.0 * [dict get $vt_count SL] / $vt_total : 0.0 }]
verdict [expr { $vt_total > 0 && $slvt <= $slvt_max }] threshold/slvt \
  "[format %.1f $slvt]% of $vt_total cells, at most $slvt_max%"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# Pin edge of a placed macro
proc pin_edge { inst } {
  set side [signal_pin_side [$inst getMaster]]
  if { [$inst getOrient] eq "MY" } {
    set side [dict get {west east east west both both} $side]
  }
  return $side
}

foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict [expr { $orient in {R0 MY} }] macro/orientation "$name $orient"
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  verdict [expr { $x0 >= $dx0 && $y0 >= $dy0 && $x1 <= $dx1 && $y1 <= $dy1 }] macro/inside "$name"

  if { $level ne "det_panel" } { continue }

  # What the pin edge faces: the core edge or the nearest macro across from it
  set edge [pin_edge $inst]
  if { $edge eq "both" } { continue }
  lassign [box_um $core] cx0 cy0 cx1 cy1
  set gap [expr { $edge eq "west" ? $x0 - $cx0 : $cx1 - $x1 }]
  set facing "core edge"
  foreach other $macros {
    if { $other eq $inst } { continue }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if { $oy1 <= $y0 || $oy0 >= $y1 } { continue }
    if { $edge eq "west" && $ox1 <= $x0 && $x0 - $ox1 < $gap } {
      set gap [expr { $x0 - $ox1 }]
      set facing [expr { [pin_edge $other] eq "east" ? "pin edge" : "back" }]
      set facing "$facing of [$other getName]"
    }
    if { $edge eq "east" && $ox0 >= $x1 && $ox0 - $x1 < $gap } {
      set gap [expr { $ox0 - $x1 }]
      set facing [expr { [pin_edge $other] eq "west" ? "pin edge" : "back" }]
      set facing "$facing of [$other getName]"
    }
  }
  if { [string match "pin edge*" $facing] } {
    set ok [expr { $gap >= $pin_channel }]
  } elseif { [string match "back*" $facing] } {
    set ok [expr { $gap >= $logic_channel }]
  } else {
    set ok [expr { $gap >= $pin_channel }]
  }
  verdict $ok macro/pin_edge "$name faces $edge, [format %.2f $gap] um to the $facing"
}

# Keep-outs: no standard cell inside a macro's halo
set intruders 0
set example ""
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set kx0 [expr { $x0 - $halo_x + $grid_tolerance }]
  set ky0 [expr { $y0 - $halo_y + $grid_tolerance }]
  set kx1 [expr { $x1 + $halo_x - $grid_tolerance }]
  set ky1 [expr { $y1 + $halo_y - $grid_tolerance }]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] sx0 sy0 sx1 sy1
    if { $sx1 > $kx0 && $sx0 < $kx1 && $sy1 > $ky0 && $sy0 < $ky1 } {
      incr intruders
      if { $example eq "" } { set example "[$cell getName] at [$inst getName]" }
    }
  }
}
verdict [expr { $intruders == 0 }] macro/keep_out "$intruders cells within $halo_x x $halo_y um of a macro $example"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Expected side and layer of each port
if { $level eq "det_panel" } {
  set side_rules {
    clk_core south M5  clk_fe north M5  rst_fe_n north M5  ing_* north M5
    rst_core_n south M5  scan_* south M5
    bc_in_* west M4  chn_out_* west M4  bc_out_* east M4  chn_in_* east M4
  }
  set side_band {89.0 107.0}
} else {
  set side_rules {
    clk_* west *  scan_* west *  ing_* north *  rst_* south *
    dec_* south *  reg_* south *
  }
  set side_band {}
}

proc side_of { x y } {
  lassign [box_um [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
  set distances [list [expr { $x - $x0 }] west [expr { $x1 - $x }] east [expr { $y - $y0 }] south [expr { $y1 - $y }] north]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}

set pin_y [dict create]
set bad_side 0; set bad_track 0; set bad_band 0; set unplaced 0
set examples [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } { incr unplaced; dict set examples unplaced $name; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set xc [dbu_to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set yc [dbu_to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set side [side_of $xc $yc]
  dict set pin_y $name $yc
  set want_side ""; set want_layer "*"
  foreach { pattern rule_side rule_layer } $side_rules {
    if { [string match $pattern $name] } { set want_side $rule_side; set want_layer $rule_layer; break }
  }
  if { $want_side eq "" || $side ne $want_side || ![string match $want_layer $layer] } {
    incr bad_side
    dict set examples side "$name on $side $layer, wanted $want_side $want_layer"
  }
  set along [expr { $side in {north south} ? $xc : $yc }]
  if { ![on_grid $along $track_pitch $track_offset] } {
    incr bad_track
    dict set examples track "$name at [format %.4f $along] um on $layer"
  }
  if { [llength $side_band] && $side in {west east} } {
    lassign $side_band band_low band_high
    if { $yc < $band_low || $yc > $band_high } {
      incr bad_band
      dict set examples band "$name at [format %.3f $yc] um"
    }
  }
}
proc example { key } {
  if { [dict exists $::examples $key] } { return "([dict get $::examples $key])" }
  return ""
}
verdict [expr { $unplaced == 0 }] pins/placed "$unplaced ports without a pin [example unplaced]"
verdict [expr { $bad_side == 0 }] pins/side "$bad_side ports off their side or layer [example side]"
verdict [expr { $bad_track == 0 }] pins/track "$bad_track pins off the M4/M5 tracks [example track]"
if { [llength $side_band] } {
  verdict [expr { $bad_band == 0 }] pins/band "$bad_band west or east pins outside [join $side_band { to }] um [example band]"

  # Partners: west and east pins of one field stand at the same height
  set unmatched 0
  set partner_example ""
  foreach { west east } {bc_in_ bc_out_ chn_out_ chn_in_} {
    dict for { name y } $pin_y {
      if { ![string match "${west}*" $name] } { continue }
      set other "${east}[string range $name [string length $west] end]"
      if { ![dict exists $pin_y $other] || abs([dict get $pin_y $other] - $y) > $grid_tolerance } {
        incr unmatched
        set partner_example "($name)"
      }
    }
  }
  verdict [expr { $unmatched == 0 }] pins/partners "$unmatched west pins without an east partner at their height $partner_example"
}

# ----------------------------------------------------------------------------
# Panels in the top row
# ----------------------------------------------------------------------------

if { $level eq "maradi_det" } {
  set panels {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "det_panel" } { lappend panels $inst }
  }
  verdict [expr { [llength $panels] == 8 }] panels/count "[llength $panels] det_panel instances"
  set row {}
  foreach inst $panels {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend row [list $x0 $x1 [$inst getName]]
    regexp {(\d+)$} [$inst getName] -> index
    set want [expr { $index < 4 ? "MY" : "R0" }]
    verdict [expr { [$inst getOrient] eq $want }] panels/orientation "[$inst getName] [$inst getOrient], wanted $want"
    # A mirrored panel's pin at local x lands at x0 + W - x.
    if { [$inst getOrient] eq "MY" } {
      set ok [on_grid [expr { $x1 - 2 * $track_offset }] $track_pitch]
    } else {
      set ok [on_grid $x0 $track_pitch]
    }
    verdict [expr { $ok && [on_grid $y0 $track_pitch] }] panels/tracks "[$inst getName] origin [format {%.3f %.3f} $x0 $y0]"
  }

  # Channels along the row, the top logic between panels 3 and 4
  set row [lsort -real -index 0 $row]
  set edges [list [list $dx0 $dx0 die_west]]
  foreach item $row { lappend edges $item }
  lappend edges [list $dx1 $dx1 die_east]
  set widest 0.0
  set narrowest 1e9
  set outside {}
  for { set i 1 } { $i < [llength $edges] } { incr i } {
    lassign [lindex $edges [expr { $i - 1 }]] - left_x1 left_name
    lassign [lindex $edges $i] right_x0 - right_name
    set gap [expr { $right_x0 - $left_x1 }]
    if { [string match *_3 $left_name] } {
      # The top logic region lies here. Its west channel is the setting, and
      # its east channel what the track rule leaves of the gap.
      set region_w [dict get $settings TOP_REGION_WIDTH]
      set west_side [dict get $settings PANEL_CHANNEL]
      set east_side [expr { $gap - $region_w - $west_side }]
      set low [dict get $target channel_min]
      set ok [expr { min($west_side, $east_side) >= $low - $grid_tolerance && max($west_side, $east_side) <= [dict get $target channel_max] + $grid_tolerance }]
      verdict $ok panels/region_channels \
        "[format {%.3f and %.3f} $west_side $east_side] um beside the [format %.3f $region_w] um top logic region, $low to [dict get $target channel_max] um"
      continue
    }
    set widest [expr { max($widest, $gap) }]
    set narrowest [expr { min($narrowest, $gap) }]
    if { $gap < [dict get $target channel_low] - $grid_tolerance || $gap > [dict get $target channel_high] + $grid_tolerance } {
      lappend outside "$left_name-$right_name [format %.3f $gap]"
    }
  }
  verdict [expr { $narrowest >= [dict get $target channel_min] - $grid_tolerance && $widest <= [dict get $target channel_max] + $grid_tolerance }] panels/channels \
    "channels [format {%.3f to %.3f} $narrowest $widest] um, [dict get $target channel_min] to [dict get $target channel_max]; outside 4 to 6 um: [llength $outside] $outside"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next stage of a chain: the SI pin or scan output behind a net, also through
# buffers and inverters that repair may have put on it
proc chain_successor { net chain } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 64 && [llength $frontier] } { incr depth } {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if { [$bterm getName] eq "scan_out\[$chain\]" } { return [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } { return [list flop $inst] }
        if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } { lappend next_frontier $out }
        }
      }
    }
    set frontier $next_frontier
  }
  return {none {}}
}

set stitched [dict create]
foreach entry [dict get $settings SCAN_CHAINS] {
  lassign [split $entry :] chain clock
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    verdict 0 scan/chain_$chain "no net on scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set wrong_clock 0
  set ends_out 0
  while { $length < 200000 } {
    lassign [chain_successor $net $chain] kind object
    if { $kind eq "port" } { set ends_out 1; break }
    if { $kind ne "flop" || [dict exists $stitched [$object getName]] } { break }
    dict set stitched [$object getName] $chain
    if { [clock_port_of [$object findITerm CLK]] ne $clock } { incr wrong_clock }
    incr length
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } { break }
  }
  set ok [expr { $length > 0 && $wrong_clock == 0 && $ends_out }]
  verdict $ok scan/chain_$chain "$length flip-flops on $clock, $wrong_clock on another clock, [expr { $ends_out ? {ends at} : {does not reach} }] scan_out\[$chain\]"
}

set loose 0
set loose_example ""
foreach inst $cells {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]] } {
    incr loose
    set loose_example "([$inst getName])"
  }
}
verdict [expr { $loose == 0 }] scan/complete "$loose scan flip-flops on no chain $loose_example"

set stages [synchronizer_stages]
set synced 0
foreach name [dict keys $stitched] {
  if { [dict exists $stages $name] } { incr synced }
}
verdict [expr { $synced == 0 }] scan/synchronizers "$synced synchronizer stages on a chain"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set max_layer [dict get $settings MAX_ROUTING_LAYER]
verdict [expr { $max_layer eq [dict get $target top_layer] }] layers/signal \
  "MAX_ROUTING_LAYER $max_layer, plan [dict get $target top_layer]"

set supply_top 0
set supply_name ""
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { [$sbox isVia] } { continue }
      if { [$layer getRoutingLevel] > $supply_top } {
        set supply_top [$layer getRoutingLevel]
        set supply_name [$layer getName]
      }
    }
  }
}
set plan_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
verdict [expr { $supply_top == $plan_level }] layers/supply "supply wires up to $supply_name, plan [dict get $target supply_layer]"

# ----------------------------------------------------------------------------
# Supplies and macro overlap
# ----------------------------------------------------------------------------

set floating 0
set floating_example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
    if { [$iterm getNet] eq "NULL" } {
      incr floating
      if { $floating_example eq "" } {
        set floating_example "([$inst getName]/[[$iterm getMTerm] getName])"
      }
    }
  }
}
verdict [expr { $floating == 0 }] supply/connected "$floating supply pins on no net $floating_example"

set overlaps 0
set overlap_example ""
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks $inst
  }
}
for { set i 0 } { $i < [llength $blocks] } { incr i } {
  lassign [box_um [[lindex $blocks $i] getBBox]] ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < [llength $blocks] } { incr j } {
    lassign [box_um [[lindex $blocks $j] getBBox]] bx0 by0 bx1 by1
    if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      incr overlaps
      if { $overlap_example eq "" } {
        set overlap_example "([[lindex $blocks $i] getName] and [[lindex $blocks $j] getName])"
      }
    }
  }
}
verdict [expr { $overlaps == 0 }] macro/overlap "$overlaps overlapping macro pairs $overlap_example"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lappend lines "[expr { $failures ? "FAIL" : "PASS" }] floorplan of $level: $failures rules failed"
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr { $failures ? 1 : 0 }]
