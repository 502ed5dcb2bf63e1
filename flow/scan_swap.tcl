# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [port_net $::env(SCAN_ENABLE)]
set skip [synchronizer_stages]

# DFFHQNx<n> becomes SDFHx<n> of the same threshold; both have D, CLK and QN.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    if { [is_flop $inst] && ![string match SDF* $master] } { lappend kept "[$inst getName] ($master)" }
    continue
  }
  set name [$inst getName]
  if { [dict exists $skip $name] } {
    lappend kept "$name (synchronizer)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } { error "no SDFHx${drive}_ASAP7_75t_$vt" }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$origin
  $scan setPlacementStatus $status
  incr swapped
}

puts "scan swap: $swapped flip-flops to SDFH, [llength $kept] left plain"
foreach entry $kept { puts "  plain: $entry" }
