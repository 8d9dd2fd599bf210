source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] route_wires.tcl]

set step [expr { [info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "all" }]
set work [expr { [info exists ::env(ECO_ROUTE_WORK)] ? $::env(ECO_ROUTE_WORK) : "[file rootname $::env(ECO_OUTPUT)]_route" }]
set threads [expr { [info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8 }]

proc read_file { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file { file text } {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# A held wire closer to another net's cell shape than the technology allows breaks a rule that the router
# never repairs, because it treats the held wire as fixed. The rules are taken coarsely and on the safe
# side: 0.018 um across the tracks and through a cut, 0.031 um (the end-to-end spacing) along the tracks of
# M1 (vertical) and M2 (horizontal), and 0.020 um from corner to corner. Returns the gap found, or empty.
proc spacing_gap { layer first second } {
  lassign $first x1 y1 x2 y2
  lassign $second sx1 sy1 sx2 sy2
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr { max($sx1 - $x2, $x1 - $sx2, 0) }]
  set dy [expr { max($sy1 - $y2, $y1 - $sy2, 0) }]
  set across [expr { 0.018 * $units }]
  set along [expr { 0.031 * $units }]
  if { $layer == "V1" } {
    set limit $across
    set distance [expr { hypot($dx, $dy) }]
  } elseif { $dx == 0 && $dy == 0 } {
    return "overlaps"
  } elseif { $dx == 0 } {
    set limit [expr { $layer == "M1" ? $along : $across }]
    set distance $dy
  } elseif { $dy == 0 } {
    set limit [expr { $layer == "M2" ? $along : $across }]
    set distance $dx
  } else {
    set limit [expr { 0.020 * $units }]
    set distance [expr { hypot($dx, $dy) }]
  }
  if { $distance < $limit } {
    return [format "at %.3f um, under %.3f um, from" [expr { $distance / $units }] [expr { $limit / $units }]]
  }
  return ""
}

# {name reason} of a file of nets, one a line
proc read_nets { file } {
  set nets {}
  foreach line [split [read_file $file] "\n"] {
    if { $line != "" } {
      dict set nets [lindex $line 0] [lindex $line 1]
    }
  }
  return $nets
}

# every net that the route gives a new wire, {name reason}, the listed nets first
proc route_nets { } {
  return [read_nets $::work/route_nets.txt]
}

# the nets that this pass routes, {name reason}
proc pass_nets { } {
  return [read_nets $::work/pass_nets.txt]
}

proc routable { net } {
  return [expr { [$net getSigType] in { SIGNAL CLOCK } && ![$net isSpecial] }]
}

# rectangles of a cell's pins and obstructions on the layers below M3, {layer x1 y1 x2 y2 net pin}, where
# net is empty for an obstruction or an unconnected pin, and pin for an obstruction
proc cell_rectangles { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if { $orient ni { R0 MX MY R180 } } {
    error "[$inst getName] has orientation $orient"
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set owner [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box $owner [$mterm getName]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list $box "" ""]
  }
  set rectangles {}
  foreach entry $boxes {
    lassign $entry box owner pin
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getName] ni { M1 V1 M2 } } {
      continue
    }
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if { $orient in { MY R180 } } {
      lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
    }
    if { $orient in { MX R180 } } {
      lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
    }
    lappend rectangles [list [$layer getName] [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }] $owner $pin]
  }
  return $rectangles
}

# The database as changed: its listed nets lose their wires, and so does every other net whose wire comes
# within spacing of a pin or obstruction of a new cell, since that wire would stand against the cell as a
# fixed shape. A cell counts as new when every signal pin that it connects is on a listed net. Every other
# cell has a held net on a pin, so it was placed when the held wires were routed, and the start cells are
# never moved.
if { $step == "prepare" } {
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]

  set listed {}
  foreach line [split [read_file $::env(ECO_NETS)] "\n"] {
    set name [string trim $line]
    if { $name == "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "ECO_NETS lists $name, which is no net of $::env(ECO_INPUT)"
    }
    if { ![routable $net] } {
      error "ECO_NETS lists $name, which is a [$net getSigType] net"
    }
    dict set listed $name $net
  }
  if { [dict size $listed] == 0 } {
    error "ECO_NETS lists no net"
  }
  puts "nets listed: [dict size $listed]"
  if { ![file exists $::work/before.wires] } {
    puts "nets written: [write_wires $::work/before.wires]"
  }

  # new cells and the held wires beside them
  set reach [expr { int(round(0.036 * [$block getDbUnitsPerMicron])) }]
  set bin [expr { 20 * $reach }]
  set cells {}
  foreach net [dict values $listed] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set new 1
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if { $pin_net != "NULL" && [routable $pin_net] && ![dict exists $listed [$pin_net getName]] } {
          set new 0
        }
      }
      if { $new } {
        dict set cells [$inst getName] $inst
      }
    }
  }

  # An access via on an M1 pin of a new cell sits where an M2 track crosses the pin, and its M2 enclosure
  # reaches 0.014 um each side. A place counts as covered by a held wire on its track within the end-to-end
  # spacing. In trial routes on a synthetic change, the router kept shorts through every iteration at pins
  # with none of their places free, and at buffer outputs with three of twelve free, so the held wires over
  # a pin with fewer than four free places are opened as well.
  set tech [[ord::get_db] getTech]
  set track_y [[$block findTrackGrid [$tech findLayer M2]] getGridY]
  set track_x [[$block findTrackGrid [$tech findLayer M1]] getGridX]
  set enclosure [expr { int(round(0.014 * [$block getDbUnitsPerMicron])) }]
  set half_width [expr { int(round(0.009 * [$block getDbUnitsPerMicron])) }]
  set end_spacing [expr { int(round(0.031 * [$block getDbUnitsPerMicron])) }]
  set shapes {}
  set places {}
  foreach inst [dict values $cells] {
    foreach rectangle [cell_rectangles $inst] {
      lassign $rectangle layer x1 y1 x2 y2 owner pin
      set entries [list $layer [concat $rectangle [list [$inst getName]]]]
      if { $layer == "M1" && $owner != "" } {
        set columns {}
        foreach x $track_x {
          if { $x >= $x1 && $x <= $x2 } {
            lappend columns $x
          }
        }
        if { [llength $columns] == 0 } {
          set columns [list [expr { ($x1 + $x2) / 2 }]]
        }
        foreach y $track_y {
          if { $y < $y1 || $y > $y2 } {
            continue
          }
          foreach x $columns {
            set reach_x [expr { $enclosure + $end_spacing }]
            set place [list access [expr { $x - $reach_x }] [expr { $y - $half_width }] [expr { $x + $reach_x }] [expr { $y + $half_width }] \
              $owner $pin [$inst getName] "[$inst getName] $pin $x $y"]
            lappend entries access $place
            dict set places "[$inst getName] $pin" "$x $y" {}
          }
        }
      }
      foreach { key entry } $entries {
        lassign $entry kind ex1 ey1 ex2 ey2
        for { set i [expr { ($ex1 - $reach) / $bin }] } { $i <= ($ex2 + $reach) / $bin } { incr i } {
          for { set j [expr { ($ey1 - $reach) / $bin }] } { $j <= ($ey2 + $reach) / $bin } { incr j } {
            dict lappend shapes "$key $i $j" $entry
          }
        }
      }
    }
  }
  puts "new cells: [dict size $cells]"

  set opened {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![routable $net] || [dict exists $listed $name] || [$net getWire] == "NULL" } {
      continue
    }
    set near 0
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer x1 y1 x2 y2
      if { $layer ni { M1 V1 M2 } } {
        continue
      }
      set nearby {}
      for { set i [expr { $x1 / $bin }] } { $i <= $x2 / $bin } { incr i } {
        for { set j [expr { $y1 / $bin }] } { $j <= $y2 / $bin } { incr j } {
          foreach key [expr { $layer == "M2" ? {M2 access} : $layer }] {
            if { [dict exists $shapes "$key $i $j"] } {
              lappend nearby {*}[dict get $shapes "$key $i $j"]
            }
          }
        }
      }
      foreach shape $nearby {
        lassign $shape shape_layer sx1 sy1 sx2 sy2 owner pin inst place
        if { $owner == $name } {
          continue
        }
        if { $shape_layer == "access" } {
          if { $x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2 } {
            lassign $place place_inst place_pin x y
            dict set places "$place_inst $place_pin" "$x $y" $name {}
          }
          continue
        }
        set gap [spacing_gap $layer [list $x1 $y1 $x2 $y2] [list $sx1 $sy1 $sx2 $sy2]]
        if { $gap != "" } {
          set pin [expr { $owner == "" ? "an obstruction or unconnected pin" : "a pin on $owner" }]
          dict set opened $name "$layer $gap $pin of $inst"
          set near 1
          break
        }
      }
      if { $near } {
        break
      }
    }
  }
  set covered 0
  dict for { key pin_places } $places {
    set free 0
    dict for { place blockers } $pin_places {
      if { [dict size $blockers] == 0 } {
        incr free
      }
    }
    if { $free >= 4 } {
      continue
    }
    incr covered
    lassign $key inst pin
    dict for { place blockers } $pin_places {
      foreach name [dict keys $blockers] {
        if { ![dict exists $opened $name] } {
          dict set opened $name "M2 covers access places of pin $pin of $inst, which has $free free"
        }
      }
    }
  }
  puts "new cell pins with fewer than four free access places: $covered"
  # held nets that an earlier pass of this route left at corner spacing from a routed net
  set corner 0
  if { [file exists $::work/corners_opened.txt] } {
    foreach line [split [read_file $::work/corners_opened.txt] "\n"] {
      if { $line == "" } {
        continue
      }
      lassign $line name reason
      if { ![dict exists $listed $name] && ![dict exists $opened $name] } {
        dict set opened $name $reason
        incr corner
      }
    }
  }
  puts "held nets opened at corner spacing in earlier passes: $corner"
  puts "held nets opened: [dict size $opened]"

  set lines {}
  dict for { name net } $listed {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend lines [list $name listed]
  }
  dict for { name reason } $opened {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend lines [list $name $reason]
  }
  write_file $::work/route_nets.txt "[join $lines \n]\n"

  # After the first pass, a pass routes only the nets that pass_request.txt names, and every other net of
  # the route keeps the wire that an earlier pass gave it, held as fixed like the untouched nets.
  if { [file exists $::work/pass_request.txt] } {
    set all [route_nets]
    set request {}
    foreach name [split [string trim [read_file $::work/pass_request.txt]] "\n"] {
      if { ![dict exists $all $name] } {
        error "pass_request.txt names $name, which the route does not open"
      }
      dict set request $name [dict get $all $name]
    }
    set earlier [read_wires $::work/all_routed.wires]
    set kept 0
    dict for { name reason } $all {
      if { [dict exists $request $name] } {
        continue
      }
      if { ![dict exists $earlier $name] } {
        error "$name was routed by no earlier pass"
      }
      splice_wire [$block findNet $name] [dict get $earlier $name]
      incr kept
    }
    puts "nets routed in earlier passes and kept: $kept"
    write_file $::work/pass_nets.txt "[join [lmap { name reason } $request { list $name $reason }] \n]\n"
  } else {
    file copy -force $::work/route_nets.txt $::work/pass_nets.txt
  }
  puts "nets to route in this pass: [llength [split [string trim [read_file $::work/pass_nets.txt]] "\n"]]"
  write_def $::work/scratch.def
  exit
}

# The router moves the wires of nets that it reads as routed, so every net that keeps its wire becomes a
# special net, with its shapes as special wires: the router then treats them as fixed, and never looks for
# an access point on their pins, which is where DRT-1231 stopped the incremental routes. The conversion is
# made on a database read from DEF, since on one read from the .odb it crashes (signoff help closing, ECOs).
# The global router leaves the special wires out of its capacity, so the detailed router alone steers the
# new nets around them. Returns the number of nets held.
proc hold_wires { nets } {
  set block [ord::get_db_block]
  set held 0
  foreach net [$block getNets] {
    if { ![routable $net] || [dict exists $nets [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $::region == "" } {
        error "[$net getName] has no wire and is not listed"
      }
      continue
    }
    set shapes [wire_shapes $net]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if { [lindex $shape 0] == "rect" } {
        lassign $shape kind layer x1 y1 x2 y2
        if { $::region != "" } {
          lassign $::region rx1 ry1 rx2 ry2
          if { $x2 <= $rx1 || $x1 >= $rx2 || $y2 <= $ry1 || $y1 >= $ry2 } {
            continue
          }
          set x1 [expr { max($x1, $rx1) }]
          set y1 [expr { max($y1, $ry1) }]
          set x2 [expr { min($x2, $rx2) }]
          set y2 [expr { min($y2, $ry2) }]
        }
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape kind via x y
        if { $::region != "" } {
          lassign $::region rx1 ry1 rx2 ry2
          if { $x < $rx1 || $x > $rx2 || $y < $ry1 || $y > $ry2 } {
            continue
          }
        }
        odb::dbSBox_create $special $via $x $y NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# The route reads only the die around the routed nets: every pin of a routed net, a port's too, lies
# ECO_ROUTE_MARGIN um or more inside the region or at the die's edge, cells and ports not wholly inside it are removed from the route session's copy, and held wires are cut
# at its edge. A route of the whole die spent 7 to 18 minutes a pass on the fixed wiring, whatever the
# number of nets. Returns the region, {x1 y1 x2 y2} in database units.
proc clip_to_region { nets } {
  set block [ord::get_db_block]
  set margin [expr { int(round($::env(ECO_ROUTE_MARGIN) * [$block getDbUnitsPerMicron])) }]
  set x1 {}
  dict for { name reason } $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if { $x1 == "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
    # a port's pin shapes join the region, which the die's edge then bounds
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if { $x1 == "" } {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr { min($x1, [$box xMin]) }]
        set y1 [expr { min($y1, [$box yMin]) }]
        set x2 [expr { max($x2, [$box xMax]) }]
        set y2 [expr { max($y2, [$box yMax]) }]
      }
    }
  }
  set die [$block getDieArea]
  set x1 [expr { max([$die xMin], $x1 - $margin) }]
  set y1 [expr { max([$die yMin], $y1 - $margin) }]
  set x2 [expr { min([$die xMax], $x2 + $margin) }]
  set y2 [expr { min([$die yMax], $y2 + $margin) }]
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set ::clipped [[$iterm getNet] getName] {}
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if { [$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2 } {
        dict set ::clipped [[$bterm getNet] getName] {}
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y1 || [$box yMax] > $y2 } {
      odb::dbRow_destroy $row
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
  $block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
  puts [format "route region: %.2f %.2f %.2f %.2f um, %d cells outside it left out" \
    [expr { $x1 / double([$block getDbUnitsPerMicron]) }] [expr { $y1 / double([$block getDbUnitsPerMicron]) }] \
    [expr { $x2 / double([$block getDbUnitsPerMicron]) }] [expr { $y2 / double([$block getDbUnitsPerMicron]) }] $removed]
  return [list $x1 $y1 $x2 $y2]
}

# Covered quadrants around a point among a net's rectangles on one layer: a list of the covered ones of NE,
# NW, SW and SE. The point is a corner of the net's polygon when one or three are covered, or two opposite
# ones, and a convex corner when one is.
proc covered_quadrants { rectangles px py } {
  set covered {}
  foreach { quadrant east north } { NE 1 1 NW 0 1 SW 0 0 SE 1 0 } {
    foreach rectangle $rectangles {
      lassign $rectangle x1 y1 x2 y2
      set inside_x [expr { $east ? ($x1 <= $px && $px < $x2) : ($x1 < $px && $px <= $x2) }]
      set inside_y [expr { $north ? ($y1 <= $py && $py < $y2) : ($y1 < $py && $py <= $y2) }]
      if { $inside_x && $inside_y } {
        lappend covered $quadrant
        break
      }
    }
  }
  return $covered
}

proc polygon_corner { covered } {
  return [expr { [llength $covered] in { 1 3 } || $covered in { {NE SW} {NW SE} } }]
}

# The router keeps the corner-to-corner rule of M1 to M3 among the wires that it routes, but not against the
# held special wires: in the second ECO run every one of the 68 corner-spacing markers of the sign-off's
# router rules paired a routed net with a held one, although the router's own count was 0. This finds every
# held net with a shape diagonally within the corner spacing of a routed net's shape on the same layer
# (0.018 um on M1, 0.020 um on M2 and M3, from the technology's corner-spacing rules), where the two facing
# corners are corners of their nets' polygons and one of them is convex, so that the next pass routes that
# net too. Diagonally means that neither axis overlaps: a gap of 0 in one axis counts, as in the router's
# own rule, and most markers of that run were of that kind (an edge in line with the other shape's edge,
# 0.018 um off on the adjacent track). The distance is the larger of the two axes' gaps, as the router
# measures it. On that run's final database (make eco-corners-db) the check named 65 held nets, among them
# a net of each of the 68 markers. Returns {held_net {routed_net reason} ...}, the first conflict of each
# held net.
proc corner_conflicts { nets } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limits [dict create M1 [expr { 0.018 * $units }] M2 [expr { 0.020 * $units }] M3 [expr { 0.020 * $units }]]
  set bin $units
  set routed {}
  set own {}
  set count 0
  dict for { name reason } $nets {
    foreach rectangle [wire_rectangles [$block findNet $name]] {
      lassign $rectangle layer x1 y1 x2 y2
      if { ![dict exists $limits $layer] } {
        continue
      }
      set limit [dict get $limits $layer]
      for { set i [expr { int(($x1 - $limit) / $bin) }] } { $i <= int(($x2 + $limit) / $bin) } { incr i } {
        for { set j [expr { int(($y1 - $limit) / $bin) }] } { $j <= int(($y2 + $limit) / $bin) } { incr j } {
          dict lappend routed "$layer $i $j" [list $x1 $y1 $x2 $y2 $name]
        }
      }
      dict lappend own "$name $layer" [list $x1 $y1 $x2 $y2]
      incr count
    }
  }
  puts "routed shapes on M1 to M3: $count"
  set conflicts {}
  set checked 0
  set near 0
  foreach net [$block getNets] {
    if { ![routable $net] && !([$net isSpecial] && [$net getSigType] in { SIGNAL CLOCK }) || [dict exists $nets [$net getName]] } {
      continue
    }
    set name [$net getName]
    set rectangles {}
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      foreach rectangle [wire_rectangles $net] {
        set layer [lindex $rectangle 0]
        if { [dict exists $limits $layer] } {
          dict lappend rectangles $layer [lrange $rectangle 1 end]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if { $layer != "NULL" && [dict exists $limits [$layer getName]] } {
              dict lappend rectangles [$layer getName] [list [expr { [$via_box xMin] + $x }] [expr { [$via_box yMin] + $y }] \
                [expr { [$via_box xMax] + $x }] [expr { [$via_box yMax] + $y }]]
            }
          }
        } elseif { [dict exists $limits [[$box getTechLayer] getName]] } {
          dict lappend rectangles [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set found ""
    dict for { layer layer_rectangles } $rectangles {
      set limit [dict get $limits $layer]
      foreach rectangle $layer_rectangles {
        lassign $rectangle x1 y1 x2 y2
        incr checked
        for { set i [expr { int($x1 / $bin) }] } { $i <= int($x2 / $bin) && $found == "" } { incr i } {
          for { set j [expr { int($y1 / $bin) }] } { $j <= int($y2 / $bin) && $found == "" } { incr j } {
            if { ![dict exists $routed "$layer $i $j"] } {
              continue
            }
            foreach shape [dict get $routed "$layer $i $j"] {
              lassign $shape rx1 ry1 rx2 ry2 other
              set dx [expr { max($rx1 - $x2, $x1 - $rx2) }]
              set dy [expr { max($ry1 - $y2, $y1 - $ry2) }]
              if { $dx < 0 || $dy < 0 || ($dx == 0 && $dy == 0) || $dx >= $limit || $dy >= $limit } {
                continue
              }
              incr near
              # the facing corners: the held shape's and the routed shape's
              lassign [expr { $rx1 >= $x2 ? [list $x2 $rx1] : [list $x1 $rx2] }] hx rx
              lassign [expr { $ry1 >= $y2 ? [list $y2 $ry1] : [list $y1 $ry2] }] hy ry
              set held_corner [covered_quadrants $layer_rectangles $hx $hy]
              set routed_corner [covered_quadrants [dict get $own "$other $layer"] $rx $ry]
              if { ![polygon_corner $held_corner] || ![polygon_corner $routed_corner] } {
                continue
              }
              if { [llength $held_corner] != 1 && [llength $routed_corner] != 1 } {
                continue
              }
              set found [format "corner spacing on %s against routed net %s, %.4f by %.4f um, corners at (%.4f, %.4f) and (%.4f, %.4f)" \
                $layer $other [expr { double($dx) / $units }] [expr { double($dy) / $units }] \
                [expr { double($hx) / $units }] [expr { double($hy) / $units }] [expr { double($rx) / $units }] [expr { double($ry) / $units }]]
              break
            }
          }
        }
        if { $found != "" } {
          break
        }
      }
      if { $found != "" } {
        dict set conflicts $name [list $other $found]
        break
      }
    }
  }
  puts "held shapes on M1 to M3 checked: $checked"
  puts "held and routed shapes diagonally within the corner spacing: $near pairs"
  puts "held nets at corner spacing from a routed net: [dict size $conflicts]"
  return $conflicts
}

# Held nets near a pass's nets, for the passes after the first. The router keeps the corner rule against
# a net whose wire it reads as fixed routing, though not against special wiring: so near the nets that a
# later pass routes again, the held nets keep their wires as regular wires of type FIXED, which the router
# neither rips up nor routes (on a trial pass of 39 nets, with 6,709 such nets, the pairs at corner spacing
# fell to 1, and no fixed net's wire changed). A net on a pin of a scan flip-flop stays special (see below).
# A held net is near when a shape of it on M1 to M3 lies
# within 2 um of a cell of a pass net, or of the wire that an earlier pass, or the start database, gave a
# pass net. Returns {name fixed ...}.
proc near_nets { nets } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr { 2 * $units }]
  set bin $units
  set region {}
  set earlier [read_wires $::work/all_routed.wires]
  set start [read_wires $::work/before.wires]
  set boxes {}
  dict for { name reason } $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set text [expr { [dict exists $earlier $name] ? [dict get $earlier $name] : [dict get $start $name] }]
    set last {}
    foreach item $text {
      set op [lindex $item 0]
      if { $op in { P J S W } } {
        set last {}
      } elseif { $op in { p e } } {
        lassign $item op x y
        if { $last != {} } {
          lassign $last lx ly
          lappend boxes [list [expr { min($x, $lx) }] [expr { min($y, $ly) }] [expr { max($x, $lx) }] [expr { max($y, $ly) }]]
        } else {
          lappend boxes [list $x $y $x $y]
        }
        set last [list $x $y]
      }
    }
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for { set i [expr { ($x1 - $halo) / $bin }] } { $i <= ($x2 + $halo) / $bin } { incr i } {
      for { set j [expr { ($y1 - $halo) / $bin }] } { $j <= ($y2 + $halo) / $bin } { incr j } {
        dict set region "$i $j" 1
      }
    }
  }
  set near {}
  foreach net [$block getNets] {
    if { ![routable $net] || [dict exists $nets [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    # DRT-1231 stopped a trial at the SI pin of an SDFHx1 on such a fixed net, as on the untouched nets of
    # release 1.0's ECO routes, so a net on a scan flip-flop's pin stays special wiring
    set scan 0
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        set scan 1
        break
      }
    }
    if { $scan } {
      continue
    }
    set found 0
    foreach rectangle [wire_rectangles $net] {
      lassign $rectangle layer x1 y1 x2 y2
      if { $layer ni { M1 M2 M3 } } {
        continue
      }
      for { set i [expr { $x1 / $bin }] } { $i <= $x2 / $bin && !$found } { incr i } {
        for { set j [expr { $y1 / $bin }] } { $j <= $y2 / $bin && !$found } { incr j } {
          set found [dict exists $region "$i $j"]
        }
      }
      if { $found } {
        dict set near [$net getName] fixed
        break
      }
    }
  }
  return $near
}

# a net's wire encoded again with every path of type FIXED
proc fix_wire { net } {
  set text {}
  foreach item [wire_text $net] {
    switch -- [lindex $item 0] {
      P { lset item 2 FIXED }
      J - S - W { lset item 3 FIXED }
    }
    lappend text $item
  }
  splice_wire $net $text
}

if { $step == "route" } {
  read_technology
  read_def $::work/scratch.def
  set block [ord::get_db_block]
  set_wire_models

  # the global router takes the clock nets, and their layers, from the constraints
  read_mode func
  set nets [pass_nets]

  dict for { name reason } $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "$name is not in the DEF"
    }
    if { [$net getWire] != "NULL" } {
      error "$name kept its wire in the DEF"
    }
  }
  # A held net that the region cuts loses pins, and the router would take it for a net to route, so it stays
  # special rather than fixed, and so does a net with a port (DRT-0415 on irq, though its wire was fixed).
  set ::region {}
  set ::clipped {}
  if { [info exists ::env(ECO_ROUTE_MARGIN)] && $::env(ECO_ROUTE_MARGIN) != "" } {
    set ::region [clip_to_region $nets]
  }
  set fixed {}
  if { [file exists $::work/pass_request.txt] } {
    dict for { name value } [near_nets $nets] {
      if { ![dict exists $::clipped $name] && [llength [[$block findNet $name] getBTerms]] == 0 } {
        dict set fixed $name $value
        fix_wire [$block findNet $name]
      }
    }
  }
  puts "held nets near the pass's nets, kept as fixed wires: [dict size $fixed]"
  puts "held nets made special: [hold_wires [dict merge $nets $fixed]]"
  puts "nets to route: [dict size $nets]"

  set top $::env(MAX_ROUTING_LAYER)
  if { [info exists ::env(ECO_ROUTE_TOP_LAYER)] && $::env(ECO_ROUTE_TOP_LAYER) != "" } {
    set top $::env(ECO_ROUTE_TOP_LAYER)
  }
  # A pass that routes a net with a port reaches the ports' layer. One that reached M5 with fixed wires held
  # near its nets stopped in global routing (ORD-2008), so the other passes keep to the top layer.
  if { [info exists ::env(ECO_ROUTE_PORT_LAYER)] && $::env(ECO_ROUTE_PORT_LAYER) != "" } {
    dict for { name reason } $nets {
      if { [llength [[$block findNet $name] getBTerms]] > 0 } {
        set top $::env(ECO_ROUTE_PORT_LAYER)
      }
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock $::env(MIN_ROUTING_LAYER)-$top
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_report_file $::work/congestion.rpt -verbose

  file delete $::work/route_drc.rpt
  # A marker that stands for ten passes stands for good, so the route stops there rather than after 64.
  detailed_route -output_drc $::work/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set markers [drt::detailed_route_num_drvs]
  puts "router violations $markers"
  if { $markers > 0 } {
    error "$markers router violations remain"
  }

  set channel [open $::work/routed.wires w]
  set missing {}
  dict for { name reason } $nets {
    set net [$block findNet $name]
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend missing $name
    }
    puts $channel [list $name [wire_text $net]]
  }
  close $channel
  if { [llength $missing] > 0 } {
    error "routed nets without a wire: [join $missing {, }]"
  }
  if { ![design_is_routed -verbose] } {
    error "unrouted nets remain"
  }
  set conflicts [corner_conflicts $nets]
  write_file $::work/corners.txt [join [lmap { name conflict } $conflicts { list $name {*}$conflict }] "\n"]
  exit
}

# The corner check on a database with every wire a regular one, for diagnosis: the nets of ECO_CHECK_NETS
# count as routed and every other net as held.
if { $step == "corners_db" } {
  read_db $::env(ECO_CHECK_DB)
  set nets {}
  foreach line [split [read_file $::env(ECO_CHECK_NETS)] "\n"] {
    if { $line != "" } {
      dict set nets [lindex $line 0] [lindex $line 1]
    }
  }
  set conflicts [corner_conflicts $nets]
  write_file $::env(ECO_CHECK_OUT) "[join [lmap { name conflict } $conflicts { list $name {*}$conflict }] "\n"]\n"
  exit
}

# The corner check of a finished pass run again on its scratch DEF and routed wires, for diagnosis.
if { $step == "corners" } {
  read_technology
  read_def $::work/scratch.def
  set nets [pass_nets]
  puts "held nets made special: [hold_wires $nets]"
  set block [ord::get_db_block]
  dict for { name text } [read_wires $::work/routed.wires] {
    splice_wire [$block findNet $name] $text
  }
  set conflicts [corner_conflicts $nets]
  write_file $::work/corners_check.txt "[join [lmap { name conflict } $conflicts { list $name {*}$conflict }] "\n"]\n"
  exit
}

# the routed nets' wires encoded again into the input database, which is otherwise left as it was read
if { $step == "splice" } {
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set routed [read_wires $::work/all_routed.wires]
  dict for { name text } $routed {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "routed net $name is not in $::env(ECO_INPUT)"
    }
    splice_wire $net $text
    if { [wire_text $net] != $text } {
      error "the wire of $name differs after encoding"
    }
  }
  puts "wires spliced: [dict size $routed]"
  if { ![design_is_routed -verbose] } {
    error "unrouted nets remain"
  }
  write_db $::env(ECO_OUTPUT)
  exit
}

# Every net's wire in the written database against the input's. A net outside the route list must match
# exactly, and a routed net must carry the router's wire.
if { $step == "check" } {
  read_db $::env(ECO_OUTPUT)
  write_wires $::work/after.wires
  set nets [route_nets]
  set before [read_wires $::work/before.wires]
  set after [read_wires $::work/after.wires]
  set routed [read_wires $::work/all_routed.wires]
  set held {}
  set changed {}
  foreach name [lsort [dict keys [dict merge $before $after]]] {
    if { ![dict exists $before $name] || ![dict exists $after $name] } {
      lappend changed "$name: [expr { [dict exists $before $name] ? "missing after the route" : "not in the input" }]"
      continue
    }
    if { [dict exists $nets $name] } {
      if { [dict get $after $name] != [dict get $routed $name] } {
        lappend changed "$name: routed, but its wire is not the router's"
      }
      continue
    }
    lappend held [list $name [dict get $before $name]]
    if { [dict get $before $name] != [dict get $after $name] } {
      lappend changed "$name: wire differs and the net is not in the route list"
    }
  }
  write_file $::work/held_before.wires "[join [lmap entry $held { list [lindex $entry 0] [dict get $before [lindex $entry 0]] }] \n]\n"
  write_file $::work/held_after.wires "[join [lmap entry $held { list [lindex $entry 0] [dict get $after [lindex $entry 0]] }] \n]\n"
  set hashes [lmap file { held_before held_after } { lindex [exec sha256sum $::work/$file.wires] 0 }]
  set lines [list "nets compared: [dict size $before] before, [dict size $after] after" \
    "held nets: [llength $held], decoded wires sha256 [lindex $hashes 0] before and [lindex $hashes 1] after" \
    "nets that differ from the input or from the router: [llength $changed]"]
  write_file $::work/compare.txt "[join [concat $lines $changed] \n]\n"
  puts [join [concat $lines [lrange $changed 0 19]] "\n"]
  if { [llength $changed] > 0 || [lindex $hashes 0] != [lindex $hashes 1] } {
    error "[llength $changed] nets differ from $::env(ECO_INPUT) or from the router, see $::work/compare.txt"
  }
  exit
}

if { $step != "all" } {
  error "unknown ECO_ROUTE_STEP $step"
}

# Each step is an openroad session of its own: the router keeps its own copy of the design between calls,
# and the route session holds a database built from DEF that must never be written back.
proc session { name } {
  set ::env(ECO_ROUTE_STEP) $name
  set failed [catch {
    exec /usr/bin/time -f "%e %M" -o $::work/$name.time \
      openroad -no_init -no_splash -threads $::threads -exit [info script] > $::work/$name.log 2>@1
  } message]
  lassign [lindex [split [string trim [read_file $::work/$name.time]] "\n"] end] seconds kilobytes
  lappend ::sessions [format "%-8s %8.0f s %7.1f GB" $name $seconds [expr { $kilobytes / 1048576.0 }]]
  if { $failed } {
    write_report
    error "$name session failed, see $::work/$name.log"
  }
}

proc write_report { } {
  set lines [list "input $::env(ECO_INPUT)" "output $::env(ECO_OUTPUT)" "nets listed in $::env(ECO_NETS)"]
  if { [file exists $::work/route_nets.txt] } {
    set nets [route_nets]
    set listed [lmap { name reason } $nets { expr { $reason == "listed" ? $name : [continue] } }]
    set opened [lmap { name reason } $nets { expr { $reason == "listed" ? [continue] : "$name: $reason" } }]
    lappend lines "" "nets routed: [dict size $nets] ([llength $listed] listed, [llength $opened] other nets opened)"
    lappend lines {*}[lmap name $listed { string cat "  " $name }]
    lappend lines "" "other nets whose wires changed: [llength $opened]" {*}[lmap line $opened { string cat "  " $line }]
  }
  lappend lines "" "sessions (time, peak memory)" {*}[lmap line $::sessions { string cat "  " $line }]
  # each pass's logs, kept as prepare_passN.log and route_passN.log (the current pass's still without N)
  set logs {}
  for { set pass 1 } { [file exists $::work/prepare_pass$pass.log] } { incr pass } {
    lappend logs $pass $::work/prepare_pass$pass.log $::work/route_pass$pass.log
  }
  if { [file exists $::work/prepare.log] } {
    lappend logs $pass $::work/prepare.log $::work/route.log
  }
  foreach { pass prepare_log route_log } $logs {
    lappend lines "" "pass $pass"
    foreach line [split [read_file $prepare_log] "\n"] {
      if { [regexp {^(new cells|held nets opened|held nets opened at corner spacing in earlier passes|nets routed in earlier passes and kept|nets to route in this pass): } $line] } {
        lappend lines "  $line"
      }
    }
    if { ![file exists $route_log] } {
      continue
    }
    set log [read_file $route_log]
    set iterations [regexp -all -inline {Start (\d+)\S* [a-z ]*iteration} $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    lappend lines "  router markers after each iteration: [join [lmap { count_match count } $counts { set count }] {, }]"
    foreach pattern { {held nets near the pass.s nets, kept as fixed wires: \d+} {held nets made special: \d+} {router violations \d+} {held and routed shapes diagonally[^\n]*} {held nets at corner spacing[^\n]*} {\[INFO GRT-\d+\] Total wirelength[^\n]*} } {
      set found [regexp -inline $pattern $log]
      if { $found != "" } {
        lappend lines "  [lindex $found 0]"
      }
    }
  }
  if { [file exists $::work/compare.txt] && [file exists $::work/check.time] } {
    lappend lines "" "wire comparison against the input" {*}[lmap line [split [string trim [read_file $::work/compare.txt]] "\n"] { string cat "  " $line }]
  }
  write_file $::env(ECO_REPORT) "[join $lines \n]\n"
}

# A pass prepares and routes. Where its routed wires stand at corner spacing from held ones, the next pass
# routes both nets of each such pair again, and every net that either has met at corner spacing in an
# earlier pass, with every other net, the earlier passes' routes among them, held (near the pass's nets as
# fixed wires, see near_nets); a held net that the route had not opened is opened then, with its reason. (In the third ECO run, routing only the pair again left a
# chain: one routed net met a new held one in each of passes 5, 6 and 7.) A route whose last pass still
# finds a pair fails.
#
# The state after a pass is made from the files that each pass leaves (passN_pass_nets.txt,
# passN_routed.wires, passN_corners.txt and passN_sessions.txt) alone, so that ECO_ROUTE_RESUME=N can start
# again at pass N on the files of the passes before it and give what a route from the start gives.
proc rebuild_state { last } {
  set work $::work
  set start [read_nets $work/pass1_pass_nets.txt]
  set all {}
  set opened {}
  set partners {}
  set ::sessions {}
  for { set pass 1 } { $pass <= $last } { incr pass } {
    set all [dict merge $all [read_wires $work/pass${pass}_routed.wires]]
    lappend ::sessions {*}[read_file $work/pass${pass}_sessions.txt]
    set pairs {}
    foreach line [split [string trim [read_file $work/pass${pass}_corners.txt]] "\n"] {
      if { $line == "" } {
        continue
      }
      lassign $line held other reason
      if { ![dict exists $start $held] && ![dict exists $opened $held] } {
        dict set opened $held "$reason, after pass $pass"
      }
      dict set partners $held $other {}
      dict set partners $other $held {}
      lappend pairs $held $other
    }
  }
  write_file $work/all_routed.wires "[join [lmap name [lsort [dict keys $all]] { list $name [dict get $all $name] }] \n]\n"
  write_file $work/corners_opened.txt "[join [lmap { name reason } $opened { list $name $reason }] \n]\n"
  set request {}
  foreach name $pairs {
    dict set request $name {}
    foreach partner [dict keys [dict get $partners $name]] {
      dict set request $partner {}
    }
  }
  write_file $work/pass_request.txt "[join [dict keys $request] \n]\n"
  return [llength $pairs]
}

set passes [expr { [info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 12 }]
set first [expr { [info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME) != "" ? $::env(ECO_ROUTE_RESUME) : 1 }]
file delete -force $::env(ECO_OUTPUT)
if { $first > 1 } {
  foreach file [glob -nocomplain -directory $work pass*_*] {
    if { [regexp {/pass(\d+)_[^/]*$} $file match number] && $number >= $first } {
      file delete $file
    }
  }
  foreach file [glob -nocomplain -directory $work *_pass*.log] {
    if { [regexp {_pass(\d+)\.log$} $file match number] && $number >= $first } {
      file delete $file
    }
  }
  rebuild_state [expr { $first - 1 }]
} else {
  file mkdir $work
  file delete -force {*}[glob -nocomplain $work/*]
  set sessions {}
}
set start [clock seconds]
for { set pass $first } { 1 } { incr pass } {
  set before [llength $::sessions]
  if { $pass == $first && $first > 1 } {
    lappend ::sessions "  (resumed at pass $first on the files of the passes before it)"
  }
  session prepare
  session route
  set routed [read_wires $work/routed.wires]
  set count [llength [split [string trim [read_file $work/corners.txt]] "\n"]]
  if { [string trim [read_file $work/corners.txt]] == "" } {
    set count 0
  }
  lappend ::sessions "  pass $pass: [dict size $routed] nets routed, $count held nets at corner spacing"
  foreach name { prepare route } {
    file rename -force $work/$name.log $work/${name}_pass$pass.log
  }
  foreach name { corners.txt routed.wires pass_nets.txt } {
    file copy -force $work/$name $work/pass${pass}_$name
  }
  write_file $work/pass${pass}_sessions.txt [lrange $::sessions $before end]
  rebuild_state $pass
  if { $count == 0 } {
    break
  }
  if { $pass >= $passes } {
    write_report
    error "held nets at corner spacing from routed ones remain after $pass passes, see $work/pass${pass}_corners.txt"
  }
}
foreach name { splice check } {
  session $name
}
lappend sessions [format "%-8s %8d s" total [expr { [clock seconds] - $start }]]
write_report
puts [read_file $::env(ECO_REPORT)]
