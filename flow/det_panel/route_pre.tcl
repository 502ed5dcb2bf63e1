# ============================================================================
# route_pre.tcl : keep M5 off the pin edges of the macros
# ============================================================================

# The macros' M4 pins are 24 nm squares at one edge, and some touch a supply
# stripe of the macro at a corner. A wire that runs on M5 over the edge and
# drops a via onto such a pin breaks the spacing to that stripe with the
# via's M4 enclosure. M5 is blocked over a 0.1 um strip along each pin edge,
# so that the pins are entered on M4 from outside. The blocks are removed
# again after the route.
source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set strip [um_to_dbu 0.1]
set ::pin_edge_blocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set outline [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  if { [tcl::mathfunc::min {*}$pin_x] == [$outline xMin] } {
    set x0 [$outline xMin]
  } else {
    set x0 [expr { [$outline xMax] - $strip }]
  }
  lappend ::pin_edge_blocks [odb::dbObstruction_create $block $m5 \
    $x0 [$outline yMin] [expr { $x0 + $strip }] [$outline yMax]]
}
puts "M5 blocked along the pin edges of [llength $::pin_edge_blocks] macros"
