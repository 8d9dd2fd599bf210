set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rule_name { rule } {
  if { $rule == "NULL" } {
    return -
  }
  return [[$rule getNonDefaultRule] getName]
}

# The decoder returns a patch rectangle only through reference arguments, which the Tcl interface lacks, so
# the patches are read from the wire's raw encoding, in order: opcode 14 with the first offset, then three
# operands.
proc raw_rectangles { wire } {
  set rectangles {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend rectangles [lmap offset { 0 1 2 3 } { $wire getData [expr { $index + $offset }] }]
    }
  }
  return $rectangles
}

# A net's wire as its decoded opcodes, one list element each, followed by its special wires. Two nets with
# equal text have equal routing, and the text of a signal net is what splice_wire encodes again.
proc wire_text { net } {
  set text {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder $::wire_decoder
    $decoder begin $wire
    while { 1 } {
      set op [$decoder next]
      switch -- $op {
        0 {
          set rule -
          if { [$decoder peek] == 11 } {
            $decoder next
            set rule [rule_name [$decoder getRule]]
          }
          lappend text [list P [[$decoder getLayer] getName] [$decoder getWireType] $rule]
        }
        1 - 2 - 3 {
          set rule -
          set value [$decoder getJunctionValue]
          set layer [[$decoder getLayer] getName]
          set type [$decoder getWireType]
          if { [$decoder peek] == 11 } {
            $decoder next
            set rule [rule_name [$decoder getRule]]
          }
          lappend text [list [dict get { 1 J 2 S 3 W } $op] $value $layer $type $rule]
        }
        4 { lappend text [list p {*}[$decoder getPoint] [$decoder getJunctionId]] }
        5 { lappend text [list e {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
        6 { lappend text [list v [[$decoder getVia] getName] [$decoder getJunctionId]] }
        7 { lappend text [list t [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
        8 {
          if { ![info exists rectangles] } {
            set rectangles [raw_rectangles $wire]
          }
          lappend text [list r {*}[lindex $rectangles 0]]
          set rectangles [lrange $rectangles 1 end]
        }
        9 { lappend text [list i [iterm_name [$decoder getITerm]]] }
        10 { lappend text [list b [[$decoder getBTerm] getName]] }
        11 { lappend text [list R [rule_name [$decoder getRule]]] }
        12 { break }
        default { error "unknown wire opcode $op on [$net getName]" }
      }
    }
  }
  foreach swire [$net getSWires] {
    lappend text [list SW [$swire getWireType]]
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lappend text [list sv [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      } else {
        lappend text [list sr [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $text
}

# every net's wire text, one net a line, sorted by name
proc write_wires { file } {
  set block [ord::get_db_block]
  set names [lsort [lmap net [$block getNets] { $net getName }]]
  set channel [open $file w]
  foreach name $names {
    puts $channel [list $name [wire_text [$block findNet $name]]]
  }
  close $channel
  return [llength $names]
}

proc read_wires { file } {
  set wires {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    dict set wires [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $wires
}

# A new wire for a net from its text, in the block of this session. Junction ids of the text are mapped to
# the encoder's own.
proc splice_wire { net text } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength $text] == 0 } {
    return
  }
  set encoder $::wire_encoder
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach item $text {
    set args [lassign $item op]
    switch -- $op {
      P {
        lassign $args layer type rule
        set layer [$tech findLayer $layer]
        if { $rule == "-" } {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      J - S - W {
        lassign $args value layer type rule
        set junction [dict get $ids $value]
        set layer [$tech findLayer $layer]
        set command [dict get { J newPath S newPathShort W newPathVirtualWire } $op]
        set layer_argument [expr { $op == "J" ? {} : [list $layer] }]
        if { $rule == "-" } {
          $encoder $command $junction {*}$layer_argument $type
        } else {
          $encoder $command $junction {*}$layer_argument $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      p {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      e {
        lassign $args x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      v {
        lassign $args name id
        set via [$block findVia $name]
        if { $via == "NULL" } {
          error "via $name of [$net getName] is not in the block"
        }
        dict set ids $id [$encoder addVia $via]
      }
      t {
        lassign $args name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      r { $encoder addRect {*}$args }
      i { $encoder addITerm [$block findITerm [lindex $args 0]] }
      b { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
      R { error "rule change inside a path of [$net getName]" }
      SW - sv - sr { error "special wire in the text of signal net [$net getName]" }
      default { error "unknown wire item $op on [$net getName]" }
    }
  }
  $encoder end
}

# Every shape of a net's wire: {rect layer x1 y1 x2 y2} or {via via x y}. The path iterator leaves out the
# patch rectangles, which are taken from the wire's text, at the last point of their path and on its layer.
proc wire_shapes { net } {
  set tech [[ord::get_db] getTech]
  set shapes {}
  set layer ""
  set point {}
  foreach item [wire_text $net] {
    set args [lassign $item op]
    switch -- $op {
      P - J - S - W {
        set layer [lindex $args [expr { $op == "P" ? 0 : 1 }]]
        set point {}
      }
      p - e { set point [lrange $args 0 1] }
      v - t { set point {} }
      r {
        if { $point == {} } {
          error "patch of [$net getName] without a point before it on its path"
        }
        lassign $point x y
        lassign $args x1 y1 x2 y2
        lappend shapes [list rect [$tech findLayer $layer] [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
  }
  set wire [$net getWire]
  $::path_iterator begin $wire
  while { [$::path_iterator getNextPath $::wire_path] } {
    while { [$::path_iterator getNextShape $::path_shape] } {
      set shape [$::path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [$::path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# the metal and cut rectangles of a net's wire, each {layer x1 y1 x2 y2}, vias split by layer
proc wire_rectangles { net } {
  set rectangles {}
  foreach shape [wire_shapes $net] {
    if { [lindex $shape 0] == "rect" } {
      lassign $shape kind layer x1 y1 x2 y2
      lappend rectangles [list [$layer getName] $x1 $y1 $x2 $y2]
    } else {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend rectangles [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
          [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    }
  }
  return $rectangles
}
