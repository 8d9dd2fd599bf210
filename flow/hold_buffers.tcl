source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]

# hold buffers of a routed database by the endpoint they serve and by the clock relation of that endpoint's
# launching and capturing registers
load_corners $::env(STAGE).odb fast
set_wire_models
set_supply_layers
if { [file exists $::env(RESULTS)/final.spef] && $::env(STAGE) == "final" } {
  read_spef $::env(RESULTS)/final.spef
  read_mode func
} else {
  read_mode func
  estimate_parasitics -placement
}
release_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc clock_pin { inst } {
  return [$inst findITerm [expr { [[$inst getMaster] isBlock] ? "clk" : "CLK" }]]
}

# clock path of a register or bank: the cells from its clock pin back to the port
proc clock_path { inst } {
  set pin [clock_pin $inst]
  set cells {}
  set net [$pin getNet]
  for { set depth 0 } { $depth < 60 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    set input [$cell findITerm [expr { [string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A" }]]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $cells
}
proc first_gate { cells } {
  foreach cell $cells {
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return [$cell getName]
    }
  }
  return ""
}
proc delayed { cells } {
  foreach cell $cells {
    if { [string match clock_delay_* [$cell getName]] } {
      return 1
    }
  }
  return 0
}

# endpoints behind each hold buffer, through further hold buffers
set endpoints {}
set area 0.0
set count 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set queue [list [[$inst findITerm Y] getNet]]
  set found {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [is_hold_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  # through logic to the first register or bank input
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set logic [lsearch -all -inline -not -regexp [lmap iterm $found {
      expr { [[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm CLK] != "NULL" ? "" : $iterm }
    }] {^$}]
    if { [llength $logic] == 0 } {
      break
    }
    set found [lsearch -all -inline -not -regexp [lmap iterm $found {
      expr { [lsearch -exact $logic $iterm] >= 0 ? "" : $iterm }
    }] {^$}]
    foreach iterm $logic {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          foreach load [[$output getNet] getITerms] {
            if { ![$load isOutputSignal] } {
              lappend found $load
            }
          }
        }
      }
    }
  }
  set share [expr { 1.0 / max(1, [llength $found]) }]
  foreach iterm $found {
    dict lappend endpoints $iterm $share
  }
}

# the launching register of an endpoint: through buffers for a scan input, else the worst hold path's start
proc launcher { iterm } {
  if { [[$iterm getMTerm] getName] == "SI" } {
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 100 } { incr depth } {
      set driver [driver_of $net]
      if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
        return ""
      }
      set cell [$driver getInst]
      if { ![is_buffer [$cell getMaster]] } {
        return $cell
      }
      set net [[$cell findITerm A] getNet]
    }
    return ""
  }
  set path [lindex [find_timing_paths -to [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -path_delay min] 0]
  if { $path == "" } {
    return ""
  }
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if { [[ord::get_db_block] findBTerm $name] != "NULL" } {
    return ""
  }
  return [[sta::sta_to_db_pin $start] getInst]
}

set table {}
set buffers_by {}
dict for { iterm buffers } $endpoints {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    set class bank
  } elseif { [$inst findITerm CLK] == "NULL" } {
    set key [list logic "not traced"]
    if { ![dict exists $table $key] } {
      dict set table $key 0.0
    }
    dict set table $key [expr { [dict get $table $key] + [tcl::mathop::+ {*}$buffers] }]
    continue
  } elseif { $pin_name == "SI" } {
    set class scan
  } elseif { $pin_name == "ENA" } {
    set class gate
  } elseif { [clock_port [$inst findITerm CLK]] == "cfg_clk" } {
    set class cfg_data
  } else {
    set class core_data
  }
  set source [launcher $iterm]
  if { $source == "" } {
    set cause "from an input port"
  } else {
    set capture [clock_path $inst]
    set launch [clock_path $source]
    if { [clock_port [clock_pin $inst]] != [clock_port [clock_pin $source]] } {
      set cause "core_clk and cfg_clk"
    } elseif { [delayed $capture] != [delayed $launch] } {
      set cause "delayed clock gate"
    } elseif { [lindex $capture 0] == [lindex $launch 0] } {
      set cause "same clock source"
    } elseif { [first_gate $capture] == [first_gate $launch] } {
      set cause "across leaf buffers"
    } else {
      set cause "across clock gates"
    }
  }
  set key [list $class $cause]
  if { ![dict exists $table $key] } {
    dict set table $key 0.0
  }
  dict set table $key [expr { [dict get $table $key] + [tcl::mathop::+ {*}$buffers] }]
}
set lines [list [format "%d hold buffers, %.1f um2, on %d endpoints" $count $area [dict size $endpoints]]]
lappend lines [format "%-10s %-22s %8s" class cause buffers]
foreach key [lsort [dict keys $table]] {
  lappend lines [format "%-10s %-22s %8.0f" {*}$key [dict get $table $key]]
}
report_to hold_buffers.txt [join $lines "\n"]
