# ============================================================================
# cts_pre.tcl : top logic clock roots ahead of the tree builder
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set panels [macro_insts det_panel]

# Top logic region: the gap between the fourth and fifth panel
set east_of_row {}
set west_of_row {}
foreach inst $panels {
  lappend west_of_row [dbu_to_um [[$inst getBBox] xMax]]
  lappend east_of_row [dbu_to_um [[$inst getBBox] xMin]]
}
set west_of_row [lsort -real $west_of_row]
set east_of_row [lsort -real $east_of_row]
set ::region_x0 [lindex $west_of_row 3]
set ::region_x1 [lindex $east_of_row 4]
set region_xc [expr { ($::region_x0 + $::region_x1) / 2 }]
set die_h [dbu_to_um [[$block getDieArea] yMax]]

# Panel clock pins
# They leave the port nets here, so that the tree builder sees the top logic
# alone, and join the scripted trunk after the tree is built.
set ::panel_clock_pins {}
foreach clock {clk_core clk_fe} {
  set net [$block findNet $clock]
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] ne [[lindex $panels 0] getMaster] } { continue }
    lappend ::panel_clock_pins [list $clock [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "[llength $::panel_clock_pins] panel clock pins off the port nets"

# Top logic roots
# A buffer at the centre of the region drives every top register of the
# clock, so that the tree starts there and not at the west edge. Its input
# is moved to the end of the trunk's ninth branch after the tree is built.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::top_clock_roots {}
foreach clock {clk_core clk_fe} {
  set net [$block findNet $clock]
  set sinks [$net getITerms]
  if { [llength $sinks] == 0 } { continue }
  set root [odb::dbInst_create $block $buffer_master ${clock}_top_root]
  $root setLocation [um_to_dbu $region_xc] [um_to_dbu [expr { $die_h / 2 }]]
  $root setPlacementStatus PLACED
  set top_net [odb::dbNet_create $block ${clock}_top]
  $top_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $top_net
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $top_net
  $root setDoNotTouch 1
  lappend ::top_clock_roots $clock $root
  puts "$clock: [llength $sinks] top sinks behind [$root getName]"
}
global_connect
