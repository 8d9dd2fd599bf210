source [file join [file dirname [info script]] .. flow backend.tcl]

# Registers whose clock pin has no arrival, in each mode at the slow corner, one session a mode. A clock gate
# whose test enable is held at 1 passes no edge in OpenSTA, so every register behind it goes untimed, and
# such a register fails this count.
set database $::env(ECO_DATABASE)
set report $::env(ECO_UNCLOCKED)

if { ![info exists ::env(MODE)] } {
  set lines [list "register clock pins without a clock arrival on $database"]
  set total 0
  foreach mode { func shift } {
    set ::env(MODE) $mode
    exec openroad -no_init -no_splash -exit [info script] > $report.$mode.log 2>@1
    set channel [open $report.$mode]
    set text [string trim [read $channel]]
    close $channel
    if { ![regexp {^\S+: \d+ register clock pins, (\d+) without a clock arrival} $text -> count] } {
      error "unparsed count in $report.$mode"
    }
    incr total $count
    lappend lines $text
  }
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if { $total > 0 } {
    error "$total register clock pins have no clock arrival"
  }
  exit
}

set mode $::env(MODE)
load_corners $database.odb slow
set_wire_models
read_mode $mode
set pins [all_registers -clock_pins]
if { [llength $pins] == 0 } {
  error "no register clock pins in $database"
}
set unclocked {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
    lappend unclocked [get_full_name $pin]
  }
}
set lines [list "$mode: [llength $pins] register clock pins, [llength $unclocked] without a clock arrival"]
foreach name [lrange [lsort $unclocked] 0 19] {
  lappend lines "  $name"
}
if { [llength $unclocked] > 20 } {
  lappend lines "  and [expr { [llength $unclocked] - 20 }] more"
}
set channel [open $report.$mode w]
puts $channel [join $lines "\n"]
close $channel
