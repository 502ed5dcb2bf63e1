# ============================================================================
# flat_timing.tcl : flat timing and skew across both levels
# ============================================================================

# Every verdict is a line that starts with PASS or FAIL. The last line,
# "flat timing complete", is printed only once every section has run.

set started   [clock seconds]
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set failures  0
set_thread_count $::env(FLAT_THREADS)

proc verdict { ok text } {
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc section { title } {
  puts ""
  puts [string repeat - 76]
  puts $title
  puts [string repeat - 76]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

section "inputs, mode $mode, corner $corner"
foreach name { FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PANEL_NETLIST FLAT_PANEL_SPEF FLAT_SDC FLAT_PANEL_CROSSINGS } {
  set path $::env($name)
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "FAIL input $name missing or empty: $path"
    exit 2
  }
  puts [format "%-20s %s" $name [file normalize $path]]
}

puts "top wires: extracted"

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

section "link"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PANEL_NETLIST)
if { ![link_design $::env(FLAT_TOP)] } {
  puts "FAIL link of $::env(FLAT_TOP)"
  exit 2
}

# A module that neither netlist defines links as an empty box, which would
# leave its paths untimed. Only cells without logic may stay empty.
set panel_module $::env(FLAT_PANEL_MODULE)
set panels [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $panel_module" *] { get_full_name $inst }]]
set empty {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } { continue }
  if { [get_property $inst liberty_cell] in { "" NULL } } {
    set master [get_property $inst ref_name]
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict incr empty $master
    }
  }
}
set panel_cells {}
foreach panel $panels {
  set hierarchical [get_property [get_cells $panel] is_hierarchical]
  lappend panel_cells [expr { $hierarchical ? [llength [get_cells $panel/*]] : 0 }]
}
puts "panels      $panels"
puts "cells each  $panel_cells"
set linked [expr { [llength $panels] == $::env(FLAT_PANEL_COUNT) && 0 ni $panel_cells && [dict size $empty] == 0 }]
verdict $linked "link: [llength $panels] $panel_module instances of $::env(FLAT_PANEL_COUNT), empty boxes {$empty}"
if { !$linked } {
  exit 2
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

section "parasitics"

# The panel's SPEF is large, so it is read once for each instance path.
if { [info exists ::env(FLAT_PANEL_PATHS)] && $::env(FLAT_PANEL_PATHS) ne "" } {
  set spef_paths $::env(FLAT_PANEL_PATHS)
} else {
  set spef_paths $panels
}
read_spef $::env(FLAT_TOP_SPEF)
foreach panel $spef_paths {
  read_spef -path $panel $::env(FLAT_PANEL_SPEF)
}
puts "panel SPEF read for [llength $spef_paths] of [llength $panels] instances: $spef_paths"

# Constraints
# Port budgets follow the built tree. The loads that the SDC sets after the
# top's SPEF are timed wrongly until that SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# The panels' own crossings between clk_fe and clk_core are seen only flat,
# so their exceptions, taken from the panel's constraints, are added here.
read_sdc $::env(FLAT_PANEL_CROSSINGS)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# Annotation
# Drivers whose net has no load are left out, since extraction writes no
# parasitics for them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted {}
set listed {}
set kind ""
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) unannotated drivers\.} $line -> count] } {
    dict set counted unannotated $count
    set kind unannotated
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.} $line -> count] } {
    dict set counted partial $count
    set kind partial
  } elseif { [regexp {^\s+(\S+)\s*$} $line -> pin] && $kind ne "" } {
    dict lappend listed $kind $pin
  } elseif { [string trim $line] ne "" } {
    puts "FAIL annotation report line not understood: $line"
    exit 2
  }
}
if { ![dict exists $counted unannotated] || ![dict exists $counted partial] } {
  puts "FAIL annotation report incomplete"
  exit 2
}
set loaded {}
set unloaded 0
foreach kind { unannotated partial } {
  set pins [expr { [dict exists $listed $kind] ? [dict get $listed $kind] : {} }]
  if { [llength $pins] != [dict get $counted $kind] } {
    puts "FAIL annotation report lists [llength $pins] $kind drivers of [dict get $counted $kind]"
    exit 2
  }
  foreach name $pins {
    set driver [get_pins -quiet $name]
    if { $driver ne "" } {
      set net [get_nets -quiet -of_objects $driver]
    } elseif { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL annotation driver not found: $name"
      exit 2
    }
    # A panel pin counts as a load, whatever it reaches inside.
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "input" } { incr loads }
    }
    if { $loads > 0 } {
      lappend loaded "$kind $name ($loads loads)"
    } else {
      incr unloaded
    }
  }
}
set by_level {}
foreach entry $loaded {
  set level [lindex [split [lindex $entry 1] /] 0]
  if { [lsearch -exact $panels $level] < 0 } { set level top }
  dict incr by_level $level
}
foreach entry [lrange $loaded 0 49] {
  puts "  $entry"
}
puts "annotation misses by level: $by_level"
verdict [expr { [llength $loaded] == 0 }] \
  "annotation: [llength $loaded] loaded drivers without full parasitics, $unloaded drivers without loads left out"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

section "slack"
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
report_tns -max -digits 1
report_tns -min -digits 1
verdict [expr { $setup_slack >= 0 }] [format "setup %s %s: worst slack %.1f ps" $mode $corner $setup_slack]
verdict [expr { $hold_slack >= 0 }]  [format "hold %s %s: worst slack %.1f ps" $mode $corner $hold_slack]

section "worst setup paths"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

section "worst hold paths"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Paths across the panel boundary
# ----------------------------------------------------------------------------

section "paths across the panel boundary"

# Worst slack through one instance's pins, and its end points
proc boundary_worst { pins delay } {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set boundary_pins {}
puts [format "%-12s %10s %10s  %s" instance "setup ps" "hold ps" "worst setup path"]
foreach panel $panels {
  set pins [get_pins $panel/*]
  set boundary_pins [concat $boundary_pins $pins]
  set setup [boundary_worst $pins max]
  set hold  [boundary_worst $pins min]
  if { $setup eq "" || $hold eq "" } {
    puts "FAIL boundary of $panel: no timed path through its pins"
    incr failures
    continue
  }
  puts [format "%-12s %10.1f %10.1f  %s -> %s" $panel [lindex $setup 0] [lindex $hold 0] \
    [lindex $setup 1] [lindex $setup 2]]
}
report_checks -through $boundary_pins -path_delay max -group_path_count 10 -format end -digits 1
report_checks -through $boundary_pins -path_delay max -format full_clock_expanded -digits 1
report_checks -through $boundary_pins -path_delay min -group_path_count 10 -format end -digits 1
report_checks -through $boundary_pins -path_delay min -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# The spread is taken over the midpoint of early and late arrival, so that the
# derates, which timing already counts, do not enter the tree's skew. Macros
# and clock gates are no registers of the tree.
section "clock skew over the flat design"

# A register that no clock reaches, through a boundary left open, would drop
# out of timing and of the spread below.
set unclocked {}
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  if { [get_property $pin clocks] eq "" } {
    lappend unclocked [get_full_name $pin]
  }
}
foreach name [lrange $unclocked 0 19] {
  puts "  no clock at $name"
}
verdict [expr { [llength $unclocked] == 0 }] \
  "clocks: [llength $unclocked] of [llength $clock_pins] register clock pins reached by no clock"

set limit $::env(FLAT_SKEW_LIMIT)
foreach clock $::env(FLAT_SKEW_CLOCKS) {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if { [get_property $inst is_macro] || [get_property $inst is_clock_gate] } { continue }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      puts "FAIL skew $clock: no arrival at [get_full_name $pin]"
      exit 2
    }
    lappend arrivals [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
  }
  if { [llength $arrivals] == 0 } {
    puts "FAIL skew $clock: no registers"
    exit 2
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set first [lindex $arrivals 0]
  set last  [lindex $arrivals end]
  set in_panels 0
  foreach entry $arrivals {
    if { [lsearch -exact $panels [lindex [split [lindex $entry 1] /] 0]] >= 0 } { incr in_panels }
  }
  puts [format "%-8s registers %d (%d in panels)" $clock [llength $arrivals] $in_panels]
  puts [format "%-8s earliest %.1f ps at %s" $clock [lindex $first 0] [lindex $first 1]]
  puts [format "%-8s latest   %.1f ps at %s" $clock [lindex $last 0] [lindex $last 1]]
  set spread [expr { [lindex $last 0] - [lindex $first 0] }]
  verdict [expr { $spread <= $limit }] [format "skew %s %s: spread %.1f ps, limit %s ps" $clock $corner $spread $limit]
}
report_clock_latency -digits 1

# Run cost
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts ""
puts [format "runtime %d s, peak memory %.1f GB" [expr { [clock seconds] - $started }] [expr { $peak / 1048576.0 }]]
puts "failures $failures"
puts "flat timing complete"
if { $failures > 0 } {
  exit 1
}
