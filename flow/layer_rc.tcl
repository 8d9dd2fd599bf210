source [file join [file dirname [info script]] backend.tcl]

# wire resistance and capacitance of every routed net from the extraction, with its routed length on each
# layer, for the per-layer fit of flow/layer_rc.py
load_corners final.odb typical
set_wire_models
set_supply_layers
read_mode func
read_spef $::env(RESULTS)/final.spef

set tech [ord::get_db_tech]
set layers {}
for { set number 0 } { $number < [$tech getLayerCount] } { incr number } {
  set layer [$tech findLayer $number]
  if { [$layer getRoutingLevel] != 0 } {
    lappend layers $number [$layer getName]
  }
}
set channel [open $::env(REPORTS)/layer_rc.csv w]
puts $channel [join [concat net type resistance_ohm capacitance_ff [dict values $layers] vias] ,]
set scene [sta::cmd_scene]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if { $type ni { CLOCK SIGNAL } || [$db_net getWire] == "NULL" } {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] [string tolower $type] \
    [format %.4g [rsz::sum_parasitic_network_resist $net]] \
    [format %.4g [expr { [$net wire_capacitance $scene max] * 1e15 }]]]
  set vias 0
  for { set number 0 } { $number < [llength $lengths] } { incr number } {
    if { [dict exists $layers $number] } {
      lappend row [format %.3f [ord::dbu_to_microns [lindex $lengths $number]]]
    } else {
      incr vias [lindex $lengths $number]
    }
  }
  lappend row $vias
  puts $channel [join $row ,]
}
close $channel
