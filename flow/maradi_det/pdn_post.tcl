# ============================================================================
# pdn_post.tcl : M7 enclosure of the supply stacks' V7 cuts
# ============================================================================

# The generated M7-M8 via gives M7 no enclosure, so in a stack from M5 to M8
# the first and last V7 cuts of each array lie on the ends of their M7 pad.
# The deck wants 11 nm on two opposite sides: each pad is lengthened by that
# much at both ends, as a supply shape that routing then keeps clear of.
set block     [ord::get_db_block]
set extend    [expr { round(0.011 * [$block getDbUnitsPerMicron]) }]
set m7        [[ord::get_db_tech] findLayer M7]
set lengthened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set cuts 0
      set pad {}
      foreach via_box [$box getViaBoxes] {
        set layer [[$via_box getTechLayer] getName]
        if { $layer eq "V7" } { incr cuts }
        if { $layer eq "M7" } { set pad [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]] }
      }
      if { $cuts > 0 && [llength $pad] == 4 } { lappend pads $pad }
    }
    foreach pad $pads {
      lassign $pad x0 y0 x1 y1
      odb::dbSBox_create $swire $m7 $x0 [expr { $y0 - $extend }] $x1 [expr { $y1 + $extend }] STRIPE
      incr lengthened
    }
  }
}
puts "pdn_post: lengthened $lengthened M7 pads of V7 arrays by $extend dbu at each end"
if { $lengthened == 0 } { error "pdn_post: no V7 array found in the supply grid" }
