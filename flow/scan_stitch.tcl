# ============================================================================
# scan_stitch.tcl : scan chains by location, per clock domain
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]

# Chains of one clock
set chains_of [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict lappend chains_of $clock $chain
}

# Scan flip-flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set clock [clock_port_of [$inst findITerm CLK]]
  if { ![dict exists $chains_of $clock] } {
    error "scan flip-flop [$inst getName] on clock '$clock', which has no chain"
  }
  dict lappend flops_of $clock $inst
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order: vertical stripes, one a chain, each walked in a serpentine of rows
proc order_by_location { flops count } {
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[centre_of $inst]] }
  set placed [lsort -real -index 1 $placed]
  set per_chain [expr { int(ceil(double([llength $placed]) / $count)) }]
  set row_pitch [um_to_dbu 4.32]
  set groups {}
  for { set c 0 } { $c < $count } { incr c } {
    set stripe [lrange $placed [expr { $c * $per_chain }] [expr { ($c + 1) * $per_chain - 1 }]]
    set keyed {}
    foreach item $stripe {
      lassign $item inst x y
      set row [expr { $y / $row_pitch }]
      set key [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $inst $row $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set chain {}
    foreach item $keyed { lappend chain [lindex $item 0] }
    lappend groups $chain
  }
  return $groups
}

# The scan output port is tied low in the RTL until now.
proc free_output_port { name } {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

set skip [synchronizer_stages]
set report {}
dict for { clock chains } $chains_of {
  if { ![dict exists $flops_of $clock] } {
    error "no scan flip-flops on $clock for chains $chains"
  }
  set groups [order_by_location [dict get $flops_of $clock] [llength $chains]]
  foreach chain $chains group $groups {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $group {
      set si [$inst findITerm SI]
      if { [$si getNet] ne "NULL" } { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
    }
    # The last stage drives the port through a buffer, so its own loads stay.
    set out_net [free_output_port "scan_out\[$chain\]"]
    set last [lindex $group end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buf_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if { [dict exists $skip [$last getName]] } {
      error "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend report [format "chain %2d  %-9s %5d flip-flops  last %s" $chain $clock [llength $group] [$last getName]]
  }
}

# Supplies of the new output buffers
global_connect

puts "scan stitch:"
foreach line $report { puts "  $line" }
if { [info exists ::env(REPORTS_DIR)] } {
  set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $out [join $report \n]
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set si [[$inst findITerm SI] getNet]
      puts $out "[$inst getName] [expr { $si eq "NULL" ? "-" : [$si getName] }]"
    }
  }
  close $out
}
