source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failed 0

proc judge { name ok detail } {
  global results failed
  lappend results [format "%-5s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failed
  }
}

proc area_um2 { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2) }]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# targets of the specification's limits file
set limits [read [open signoff/sce.limits.toml]]
if { ![regexp {top_layer = "(M[0-9])"} $limits match top_layer]
     || ![regexp {top_supply_layer = "(M[0-9])"} $limits match top_supply_layer] } {
  error "signoff/sce.limits.toml names no top_layer and top_supply_layer"
}

# utilization at the floorplan: the synthesized cells and the banks over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS)/2_floorplan.odb
set cells 0.0
set banks 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set banks [expr { $banks + [area_um2 $inst] }]
  } elseif { [$master getType] != "CORE_WELLTAP" && [$master getType] != "ENDCAP" } {
    set cells [expr { $cells + [area_um2 $inst] }]
  }
}
set core_um2 [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cells + $banks) / $core_um2 }]
set target $::env(CORE_UTILIZATION)
judge utilization [expr { abs($utilization - $target) <= 1.0 }] \
  [format "%.2f%% at the floorplan (%.0f um2 cells, %.0f um2 banks, %.0f um2 core), target %s%% +/- 1" \
    $utilization $cells $banks $core_um2 $target]
judge "square outline" [expr { [$core dx] == [$core dy] && [$die dx] == [$die dy] }] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]]]

# banks in their corners, each pair facing across its channel
set bank_boxes {}
set corners_ok 1
set detail {}
foreach inst [bank_instances] {
  regexp {(low|high)_([0-3])} [$inst getName] match half factor
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set west [expr { $x < ([$core xMin] + [$core xMax]) / 2 }]
  set north [expr { $y > ([$core yMin] + [$core yMax]) / 2 }]
  set corner [lindex {SE NE SW NW} [expr { 2 * $west + $north }]]
  set planned [lindex {NW SW NE SE} $factor]
  # R0 has the pins on the west edge, MY on the east, so the pins face the partner bank
  set outer [expr { $half == "low" }]
  set faces [expr { [$inst getOrient] == "R0" ? "west" : "east" }]
  set toward [expr { $west == $outer ? "east" : "west" }]
  if { $corner != $planned || $faces != $toward || [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    set corners_ok 0
  }
  dict set bank_boxes $factor $half [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend detail "[$inst getName] $corner [$inst getOrient] pins $faces"
}
set channels {}
for { set factor 0 } { $factor < 4 } { incr factor } {
  lassign [dict get $bank_boxes $factor low] lx0 ly0 lx1 ly1
  lassign [dict get $bank_boxes $factor high] hx0 hy0 hx1 hy1
  set gap [microns [expr { max($hx0 - $lx1, $lx0 - $hx1) }]]
  lappend channels [format "f%d %.2f um" $factor $gap]
  if { $ly0 != $hy0 || abs($gap - $::env(BANK_CHANNEL)) > 0.1 } {
    set corners_ok 0
  }
}
judge "bank orientation" $corners_ok "[join $detail {, }]; channels [join $channels {, }]"

# keep-outs: a blockage on every side of a bank but its pin side, clear of rows and cells
set halo [expr { round($::env(BANK_HALO) * $dbu) }]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts_ok 1
set missing {}
foreach inst [bank_instances] {
  set box [$inst getBBox]
  set pin_side [expr { [$inst getOrient] == "R0" ? "west" : "east" }]
  set sides [dict create \
    south [list [$box xMin] [expr { max([$core yMin], [$box yMin] - $halo) }] [$box xMax] [$box yMin]] \
    north [list [$box xMin] [$box yMax] [$box xMax] [expr { min([$core yMax], [$box yMax] + $halo) }]] \
    west [list [expr { max([$core xMin], [$box xMin] - $halo) }] [$box yMin] [$box xMin] [$box yMax]] \
    east [list [$box xMax] [$box yMin] [expr { min([$core xMax], [$box xMax] + $halo) }] [$box yMax]]]
  dict for { side strip } $sides {
    lassign $strip x0 y0 x1 y1
    if { $x0 >= $x1 || $y0 >= $y1 } {
      continue
    }
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if { $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1 } {
        set covered 1
      }
    }
    if { $side == $pin_side && $covered || $side != $pin_side && !$covered } {
      set keepouts_ok 0
      lappend missing "[$inst getName] $side"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach blockage $blockages {
    if { [overlaps $cell $blockage] } {
      incr intruders
      break
    }
  }
}
judge keep-outs [expr { $keepouts_ok && $intruders == 0 }] \
  "[llength $blockages] blockages, [expr { [llength $missing] ? "wrong: [join $missing {, }]" : "every non-pin side covered" }], $intruders cells inside"

# pins by edge: ld_* north, chal_* and res_* east between the east banks, the rest south between the columns
set wrong {}
set counts [dict create north 0 east 0 south 0 west 0]
set west_column [lindex [lsort -integer [list [lindex [dict get $bank_boxes 0 high] 2] [lindex [dict get $bank_boxes 1 high] 2]]] end]
set east_column [lindex [lsort -integer [list [lindex [dict get $bank_boxes 2 high] 0] [lindex [dict get $bank_boxes 3 high] 0]]] 0]
set east_bottom [lindex [dict get $bank_boxes 3 low] 3]
set east_top [lindex [dict get $bank_boxes 2 low] 1]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } else {
    set edge none
  }
  if { [string match ld_* $name] } {
    set planned north
  } elseif { [string match chal_* $name] || [string match res_* $name] } {
    set planned east
  } else {
    set planned south
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set between [expr { $planned == "east" ? ($y > $east_bottom && $y < $east_top) : ($x > $west_column && $x < $east_column) }]
  if { $edge != "none" } {
    dict incr counts $edge
  }
  if { $edge != $planned || !$between } {
    lappend wrong "$name $edge"
  }
}
judge "pin edges" [expr { [llength $wrong] == 0 && [dict get $counts west] == 0 }] \
  "north [dict get $counts north], east [dict get $counts east], south [dict get $counts south], west [dict get $counts west][expr { [llength $wrong] ? "; misplaced: [join [lrange $wrong 0 9] {, }]" : "" }]"

# scan chains traced from each scan input to its scan output, through any buffers that repair added
# A non-inverting AND, OR or AO cell with every input on one net passes that net on, as the spares of release
# 2.2's scan_en delay do.
proc single_input_net { inst } {
  if { ![regexp {^(AND[0-9]|OR[0-9]|AO21x|AO22x)} [[$inst getMaster] getName]] } {
    return "NULL"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nets [$iterm getNet]
    }
  }
  if { [llength [lsort -unique $nets]] != 1 } {
    return "NULL"
  }
  return [lindex $nets 0]
}

proc source_net { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_buffer [$inst getMaster]] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [single_input_net $inst] != "NULL" } {
      set net [single_input_net $inst]
    } else {
      break
    }
  }
  return $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
set loads_of [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SI] getNet]
    if { $net != "NULL" } {
      dict lappend loads_of [[source_net $net] getName] $inst
    }
  }
}
set on_chain [dict create]
set chains_ok 1
set detail {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set domain [expr { $chain < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "cfg_clk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while { [dict exists $loads_of [$net getName]] } {
    set next [dict get $loads_of [$net getName]]
    if { [llength $next] != 1 } {
      set chains_ok 0
      lappend detail "chain $chain forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if { [dict exists $on_chain [$inst getName]] } {
      set chains_ok 0
      lappend detail "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend domains [clock_port [$inst findITerm CLK]]
    if { [source_net [[$inst findITerm SE] getNet]] != $scan_enable } {
      set chains_ok 0
      lappend detail "[$inst getName] has SE off scan_en"
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  set reaches [expr { [source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] == $net }]
  set pure [expr { [llength [lsort -unique $domains]] == 1 && [lindex $domains 0] == $domain }]
  set first_stage [expr { $last != "" && [lsearch -exact [split $::env(SCAN_ASYNC_PORTS) ,] [data_port [$last findITerm D]]] >= 0 }]
  if { !$reaches || !$pure || $length == 0 || $first_stage } {
    set chains_ok 0
  }
  lappend detail [format "%d:%s %d%s%s%s" $chain $domain $length [expr { $reaches ? "" : " open" }] \
    [expr { $pure ? "" : " mixed clocks" }] [expr { $first_stage ? " ends on a synchronizer" : "" }]]
}
set flops 0
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] } {
    incr flops
    if { ![string match SDFH* $master] || ![dict exists $on_chain [$inst getName]] } {
      incr off_chain
    }
  }
}
set gates_off 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [source_net [[$inst findITerm SE] getNet]] != $scan_enable } {
    incr gates_off
  }
}
judge "scan chains" [expr { $chains_ok && $off_chain == 0 && $gates_off == 0 }] \
  "[join $detail {, }]; $flops flip-flops, $off_chain off a chain, $gates_off clock gates with SE off scan_en"

# Spares as the spare stage listed them: same master, logic and ties held, inputs tied, outputs open, and
# flip-flops on a tie, scan_en and an ungated leaf. None lies in a bank column, and the design and the spares
# are counted apart.
set listed [dict create]
set channel [open $::env(RESULTS)/5_spares.tsv]
while { [gets $channel line] >= 0 } {
  lassign [split $line "\t"] name group kind master level x y
  if { [string match #* $name] || $name == "name" } {
    continue
  }
  dict set listed $name [list $group $kind $master $level [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}
close $channel

# Spares that a metal-only change has put to use count as design cells, and keep their master and leaf.
set used [dict create]
if { [info exists ::env(SPARES_USED)] && $::env(SPARES_USED) != "" } {
  set channel [open $::env(SPARES_USED)]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set used $name 1
  }
  close $channel
}
set columns {}
for { set factor 0 } { $factor < 4 } { incr factor } {
  lassign [dict get $bank_boxes $factor low] lx0 ly0 lx1 ly1
  lassign [dict get $bank_boxes $factor high] hx0 hy0 hx1 hy1
  lappend columns [list [expr { min($lx0, $hx0) - $halo }] [expr { min($ly0, $hy0) - $halo }] \
    [expr { max($lx1, $hx1) + $halo }] [expr { max($ly1, $hy1) + $halo }]]
}
proc tie_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match spare_* [[$driver getInst] getName]] } {
    return ""
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    TIELO* { return low }
    TIEHI* { return high }
  }
  return ""
}
set wrong {}
set seen [dict create]
set counts [dict create design 0 used 0 logic 0 flop 0 tie 0]
set areas [dict create design 0.0 logic 0.0 flop 0.0 tie 0.0]
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { ![dict exists $listed $name] } {
    if { [string match spare_* $name] } {
      lappend wrong "$name not listed"
    }
    dict incr counts design
    dict set areas design [expr { [dict get $areas design] + [area_um2 $inst] }]
    continue
  }
  dict set seen $name 1
  lassign [dict get $listed $name] group kind listed_master level x y
  if { [dict exists $used $name] } {
    dict incr counts design
    dict set areas design [expr { [dict get $areas design] + [area_um2 $inst] }]
    dict incr counts used
    if { [$master getName] != $listed_master } {
      lappend wrong "used spare $name is [$master getName], not $listed_master"
    }
    if { $kind == "flop" } {
      set clock [source_net [[$inst findITerm CLK] getNet]]
      if { $clock == "NULL" || [llength [$clock getBTerms]] == 0 || [[lindex [$clock getBTerms] 0] getName] != $level } {
        lappend wrong "used spare $name is not on an ungated leaf of $level"
      }
    }
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [area_um2 $inst] }]
  if { [$master getName] != $listed_master } {
    lappend wrong "$name is [$master getName], not $listed_master"
  }
  lassign [center $inst] inst_x inst_y
  set farthest [expr { max($farthest, hypot($inst_x - $x, $inst_y - $y)) }]
  set box [$inst getBBox]
  foreach column $columns {
    if { [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $column] } {
      lappend wrong "$name in a bank column"
    }
  }
  if { $kind == "flop" } {
    set clock [source_net [[$inst findITerm CLK] getNet]]
    if { [tie_of [$inst findITerm D]] != "low" } {
      lappend wrong "$name has D off a low tie"
    }
    if { $clock == "NULL" || [llength [$clock getBTerms]] == 0 || [[lindex [$clock getBTerms] 0] getName] != $level } {
      lappend wrong "$name is not on an ungated leaf of $level"
    }
    continue
  }
  if { ![$inst isDoNotTouch] } {
    lappend wrong "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [tie_of $iterm] != $level && $kind == "logic" } {
      lappend wrong "$name/[[$iterm getMTerm] getName] is not tied $level"
    }
    if { [$iterm isOutputSignal] && $kind == "logic" && [$iterm getNet] != "NULL" } {
      lappend wrong "$name drives [[$iterm getNet] getName]"
    }
  }
}
dict for { name entry } $listed {
  if { ![dict exists $seen $name] } {
    lappend wrong "$name is missing"
  }
}
dict for { name value } $used {
  if { ![dict exists $listed $name] } {
    lappend wrong "used spare $name is no listed spare"
  }
}
judge "spare cells" [expr { [llength $wrong] == 0 && [dict size $listed] > 0 }] \
  [format "%d design cells (%.1f um2, %d used spares among them); spares: %d logic (%.1f um2), %d flip-flops (%.1f um2), %d ties (%.1f um2),\
    at most %.1f um from their group, %.2f%% of the design cells%s" \
    [dict get $counts design] [dict get $areas design] [dict get $counts used] [dict get $counts logic] [dict get $areas logic] \
    [dict get $counts flop] [dict get $areas flop] [dict get $counts tie] [dict get $areas tie] [microns $farthest] \
    [expr { 100.0 * ([dict get $counts logic] + [dict get $counts flop]) / max(1, [dict get $counts design]) }] \
    [expr { [llength $wrong] ? "; wrong: [join [lrange $wrong 0 9] {, }][expr { [llength $wrong] > 10 ? " and [expr { [llength $wrong] - 10 }] more" : "" }]" : "" }]]

# signals on M1 to the top routing layer, supplies on the top two layers over the rails
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set pins_above {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_number } {
        lappend pins_above [$bterm getName]
      }
    }
  }
}
judge "signal layers" [expr { $::env(MAX_ROUTING_LAYER) == $top_layer && [llength $pins_above] == 0 }] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer, [llength $pins_above] pins above it"

set supply_number [[$tech findLayer $top_supply_layer] getRoutingLevel]
set supply_layers [list [[$tech findRoutingLayer [expr { $supply_number - 1 }]] getName] $top_supply_layer]
set strap_layers {}
set stray {}
foreach name { VDD VSS } {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      set long [expr { max([$box getDX], [$box getDY]) > $dbu }]
      set level [$layer getRoutingLevel]
      if { [$box getWireShapeType] == "FOLLOWPIN" && $level <= 2 } {
        continue
      }
      if { $level >= $supply_number - 1 && $level <= $supply_number } {
        dict set strap_layers [$layer getName] 1
      } elseif { $long } {
        lappend stray "$name [$layer getName]"
      }
    }
  }
}
judge "supply layers" [expr { [llength $stray] == 0 && [lsort [dict keys $strap_layers]] == [lsort $supply_layers] }] \
  "straps on [join [lsort [dict keys $strap_layers]] {, }], [llength $stray] other supply wires longer than 1 um[expr { [llength $stray] ? ": [join [lsort -unique $stray] {, }]" : "" }]"

puts [join $results "\n"]
if { $failed > 0 } {
  puts "check_placed: $failed of [llength $results] checks failed on $::env(PLACED)"
  exit 1
}
puts "check_placed: all [llength $results] checks passed on $::env(PLACED)"
