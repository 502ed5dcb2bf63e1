# ============================================================================
# flat_summary.tcl : verdict over the flat timing reports
# ============================================================================

# A report passes only with every section present once and passed, the top
# wires of the kind expected, and a clean exit of its session.

lassign $argv wires clocks summary
set reports [lrange $argv 3 end]
set rows {}
set misses {}

foreach report $reports {
  lassign [split [file rootname [file tail $report]] _] mode corner
  set found [dict create setup - hold - exit -]
  foreach clock $clocks { dict set found $clock - }
  set needed [concat link annotation clocks setup hold $clocks wires complete exit]
  set seen {}
  if { [catch { open $report } channel] } {
    lappend misses "$mode $corner: no report"
    lappend rows [list $mode $corner - - {*}[lrepeat [llength $clocks] -] FAIL]
    continue
  }
  foreach line [split [read $channel] \n] {
    if { [regexp {^(PASS|FAIL) (link|annotation|clocks):} $line -> state item] } {
      dict lappend seen $item $state
    } elseif { [regexp "^(PASS|FAIL) (setup|hold) $mode $corner: worst slack (-?\[0-9.\]+) ps\$" $line -> state item value] } {
      dict lappend seen $item $state
      dict set found $item $value
    } elseif { [regexp "^(PASS|FAIL) skew (\\S+) $corner: spread (-?\[0-9.\]+) ps, limit" $line -> state clock value] } {
      if { $clock in $clocks } {
        dict lappend seen $clock $state
        dict set found $clock $value
      }
    } elseif { [regexp "^top wires: $wires\\M" $line] } {
      dict lappend seen wires PASS
    } elseif { [regexp {^top wires: } $line] } {
      dict lappend seen wires FAIL
    } elseif { $line eq "flat timing complete" } {
      dict lappend seen complete PASS
    } elseif { [regexp {^exit (\d+)$} $line -> code] } {
      dict lappend seen exit [expr { $code == 0 ? "PASS" : "FAIL" }]
      dict set found exit $code
    }
    if { [regexp {^FAIL (.*)$} $line -> text] } {
      lappend misses "$mode $corner: $text"
    }
  }
  close $channel

  # Each item must be seen exactly once, and passed.
  set verdict PASS
  foreach item $needed {
    if { ![dict exists $seen $item] } {
      lappend misses "$mode $corner: no $item line"
      set verdict FAIL
    } elseif { [dict get $seen $item] ne "PASS" } {
      if { [llength [dict get $seen $item]] > 1 } {
        lappend misses "$mode $corner: $item reported [llength [dict get $seen $item]] times"
      } elseif { $item in {wires exit} } {
        lappend misses "$mode $corner: $item failed"
      }
      set verdict FAIL
    }
  }
  lappend rows [list $mode $corner [dict get $found setup] [dict get $found hold] \
    {*}[lmap clock $clocks { dict get $found $clock }] $verdict]
}

# Table
set out [open $summary w]
puts $out "Flat timing over both levels, top wires $wires."
puts $out ""
set format "%-6s %-6s %10s %10s"
foreach clock $clocks { append format " %16s" }
append format "  %s"
puts $out [format $format mode corner "setup ps" "hold ps" {*}[lmap clock $clocks { format "skew %s ps" $clock }] verdict]
foreach row $rows {
  puts $out [format $format {*}$row]
}
puts $out ""
foreach miss $misses {
  puts $out "FAIL $miss"
}
if { [llength $reports] == 0 || [llength $misses] > 0 } {
  puts $out "FAIL flat timing: [llength $misses] misses in [llength $reports] reports"
  set code 1
} else {
  puts $out "PASS flat timing: [llength $reports] reports"
  set code 0
}
close $out
exit $code
