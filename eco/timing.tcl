# The changed block's slack against release 2.0's, each mode at each corner, from the figures that the
# timing sessions of flow/eco.tcl wrote. Any miss fails, since a metal-only change has no repair.
proc read_figures { file } {
  if { ![file exists $file] } {
    error "no timing figures in $file"
  }
  set channel [open $file]
  set figures [read $channel]
  close $channel
  return $figures
}

set database $::env(ECO_DATABASE)
set release $::env(ECO_RELEASE)
set lines [list [format "%-6s %-8s %10s %10s %10s %10s %8s %8s %8s" mode corner setup_2.0 setup_$release hold_2.0 hold_$release short slew_over cap_over]]
set failed {}
foreach mode { func shift } {
  set base [read_figures $::env(ECO_BASE_REPORTS)/11_eco_11_eco_$mode.txt]
  set changed [read_figures $::env(REPORTS)/11_eco_${database}_$mode.txt]
  foreach corner { slow typical fast } {
    set b [dict get $base $corner]
    set c [dict get $changed $corner]
    lappend lines [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f %8d %8d %8d" $mode $corner \
      [dict get $b setup] [dict get $c setup] [dict get $b hold] [dict get $c hold] \
      [dict get $c short] [dict get $c slew_over] [dict get $c capacitance_over]]
    if { [dict get $c setup] < 0 || [dict get $c hold] < 0 || [dict get $c slew_over] > 0 || [dict get $c capacitance_over] > 0 } {
      lappend failed "$mode $corner"
    }
  }
}
lappend lines ""
if { [llength $failed] > 0 } {
  lappend lines "missed: [join $failed {, }]"
} else {
  lappend lines "every mode and corner meets setup, hold, slew and capacitance"
}
set channel [open $::env(ECO_TIMING) w]
puts $channel "slack in ps of release 2.0 and of the changed block, from each one's extraction\n[join $lines "\n"]"
close $channel
puts [join $lines "\n"]
if { [llength $failed] > 0 } {
  error "the changed block misses timing: [join $failed {, }]"
}
