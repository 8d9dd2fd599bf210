source [file join [file dirname [info script]] .. flow setup.tcl]
package require json

set step $::env(ECO_STEP)
read_technology
read_db $::env(ECO_START)
set block [ord::get_db_block]

# the start netlist and every cell's place, for the patch
if { $step == "netlist" } {
  write_verilog $::env(ECO_NETLIST)
  set channel [open $::env(ECO_LOCATIONS) w]
  puts $channel "\{"
  set lines {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lappend lines [format {"%s": [%.3f, %.3f]} [string map {\\ {}} [$inst getName]] $x $y]
  }
  puts $channel [join $lines ",\n"]
  puts $channel "\}"
  close $channel
  exit
}

if { $step != "apply" } {
  error "unknown ECO_STEP $step"
}

set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# The database keeps the brackets of flattened names escaped, and the netlist writer drops the escapes.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if { $net == "NULL" } {
    error "patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  if { $inst == "NULL" } {
    error "patch names cell $name, which the database lacks"
  }
  return $inst
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no master $name"
  }
  return $master
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# each net's pins before the change
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# removed cells
set removed [dict get $patch removed]
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# new nets and cells
foreach name [dict get $patch nets] {
  if { [$block findNet $name] != "NULL" } {
    error "new net $name exists already"
  }
  odb::dbNet_create $block [db_name $name]
}
set added {}
dict for { name cell } [dict get $patch cells] {
  set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [db_name $name]]
  dict for { pin net } [dict get $cell connections] {
    connect $inst $pin [find_net $net]
  }
  lappend added $inst
}

# data inputs that take their new cone
foreach item [dict get $patch reconnect] {
  connect [find_inst [dict get $item instance]] [dict get $item pin] [find_net [dict get $item net]]
}

# new cells start at the mean place of the cells that they connect to, new ones included
proc neighbours { inst } {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni { SIGNAL CLOCK } || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend others [$other getInst]
      }
    }
  }
  return $others
}

set new_flops {}
foreach flop [dict get $patch flops] {
  set name [dict get $flop name]
  set inst [odb::dbInst_create $block [find_master [dict get $flop master]] [db_name $name]]
  set state [find_net [dict get $flop QN]]
  connect $inst QN $state
  connect $inst D [find_net [dict get $flop D]]
  lappend added $inst
  lappend new_flops [list $inst [dict get $flop clock]]
}

set die [$block getDieArea]
set start_place [list [expr { ([$die xMin] + [$die xMax]) / 2 }] [expr { ([$die yMin] + [$die yMax]) / 2 }]]
set places {}
foreach inst $added {
  dict set places $inst $start_place
}

# an input buffer of the patch stands beside its pin, where it drives the wire into the block itself
set core [$block getCoreArea]
set pinned {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] != "INPUT" || $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) }]
        set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) }]
        dict set places $inst [list $x $y]
        dict set pinned $inst 1
      }
    }
  }
}

for { set pass 0 } { $pass < 20 } { incr pass } {
  foreach inst $added {
    if { [dict exists $pinned $inst] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if { [dict exists $places $other] } {
        lassign [dict get $places $other] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count } {
      dict set places $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}

# The ungated leaf of a flip-flop's domain: its clock traced back through buffers and inverters reaches the
# domain's port without a clock gate.
proc clock_source { net } {
  set seen {}
  while { [lsearch $seen $net] < 0 } {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|CKINV|INV|HB)} $master] } {
      return ""
    }
    set inputs [lmap iterm [$driver getITerms] {
      if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] != "POWER" } { set iterm } else { continue }
    }]
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# candidate neighbours: existing scan flip-flops on an ungated leaf, by domain
set ungated {}
set leaf_source {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "SDFHx1_ASAP7_75t_L" || [lsearch $added $inst] >= 0 } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set key [$clock getName]
  if { ![dict exists $leaf_source $key] } {
    dict set leaf_source $key [clock_source $clock]
  }
  set source [dict get $leaf_source $key]
  if { $source != "" } {
    dict lappend ungated $source $inst
  }
}

# scan chains as stitched, each register with its place
set chains {}
set chain_of {}
set channel [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^chain (\d+) (\S+)} $line -> chain clock] } {
    dict set chains $chain [list $clock {}]
  } elseif { [regexp {^  (\S+)} $line -> name] } {
    dict set chains $chain [list $clock [concat [lindex [dict get $chains $chain] 1] [list $name]]]
    dict set chain_of $name $chain
  }
}
close $channel

# each new flip-flop takes the clock leaf and scan enable of the nearest such flip-flop of its domain, and
# follows it on its chain
set stitched {}
foreach item $new_flops {
  lassign $item inst domain
  if { ![dict exists $ungated $domain] } {
    error "no ungated flip-flop on $domain"
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other [dict get $ungated $domain] {
    if { ![dict exists $chain_of [$other getName]] } {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  connect $inst CLK [[$best findITerm CLK] getNet]
  connect $inst SE [[$best findITerm SE] getNet]

  set chain [dict get $chain_of [$best getName]]
  lassign [dict get $chains $chain] clock members
  set position [lsearch -exact $members [$best getName]]
  if { $position == [llength $members] - 1 } {
    # the last register keeps its place at the chain's end, and the new one goes ahead of it
    set next $best
    set members [linsert $members $position [$inst getName]]
  } else {
    set next [find_inst [lindex $members [expr { $position + 1 }]]]
    set members [linsert $members [expr { $position + 1 }] [$inst getName]]
  }
  connect $inst SI [[$next findITerm SI] getNet]
  connect $next SI [[$inst findITerm QN] getNet]
  dict set chains $chain [list $clock $members]
  dict set chain_of [$inst getName] $chain
  lappend stitched "[$inst getName] chain $chain clock [[[$inst findITerm CLK] getNet] getName] after [$best getName]"
}

set channel [open $::env(ECO_CHAINS_OUT) w]
dict for { chain entry } $chains {
  lassign $entry clock members
  puts $channel "chain $chain $clock [llength $members] registers"
  foreach name $members {
    lassign [centre [find_inst $name]] x y
    puts $channel [format "  %-62s %9.3f %9.3f" $name [microns $x] [microns $y]]
  }
}
close $channel

# Only the new cells move: every start cell is locked around the placer, and each new cell keeps a free site
# on each side, so that it leaves the pins of the routed cells beside it as the router reached them.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch $added $inst] >= 0 } {
    dpl::set_padding_inst $inst $::env(PLACE_PADDING) $::env(PLACE_PADDING)
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0
foreach inst $added {
  lassign [dict get $places $inst] x y
  lassign [centre $inst] placed_x placed_y
  set displacement [expr { $displacement + abs($placed_x - $x) + abs($placed_y - $y) }]
}

# nets whose pins changed
set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { SIGNAL CLOCK } } {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
    lappend changed $name
  }
}
set gone 0
foreach name [dict keys $pins_before] {
  if { [$block findNet $name] == "NULL" } {
    incr gone
  }
}

# a net left without pins goes with its wires
set emptied {}
foreach name $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend emptied $name
    odb::dbNet_destroy $net
  }
}
set changed [lmap name $changed { if { $name in $emptied } { continue } else { set name } }]

set channel [open $::env(ECO_NETS) w]
puts $channel [join $changed "\n"]
close $channel

write_db $::env(ECO_OUTPUT)

set report {}
lappend report "cells added: [llength $added] ([llength $new_flops] flip-flops), removed: [llength $removed]"
lappend report "registers with a new data input: [llength [dict get $patch reconnect]]"
lappend report "nets with changed pins: [llength $changed], emptied and removed: [llength $emptied]"
lappend report [format "displacement of the new cells from their first places: %.1f um in all" [microns $displacement]]
lappend report {*}$stitched
set channel [open $::env(ECO_REPORT) w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
