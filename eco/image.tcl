# The changed block with the spares that the change uses highlighted. The wires of the whole block would hide them, so
# only M1 and the cells are drawn.
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# the spares that the change uses, one name a line
set channel [open $::env(ECO_MARK_CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set marked 0
foreach name $names {
  if { [$block findInst $name] == "NULL" } {
    error "no instance $name to mark"
  }
  # select takes a glob on the name without its escapes
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  incr marked [select -type Inst -name $pattern -highlight 3]
}
if { $marked != [llength $names] } {
  error "marked $marked cells of [llength $names]"
}
puts "cells marked: $marked"

set die [$block getDieArea]
save_image -resolution 0.2 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $::env(ECO_IMAGE)]

# the region of the change, with the rerouted nets highlighted over M1 to M4
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach name $names {
  set box [[$block findInst $name] getBBox]
  set x1 [expr { min($x1, [ord::dbu_to_microns [$box xMin]]) }]
  set y1 [expr { min($y1, [ord::dbu_to_microns [$box yMin]]) }]
  set x2 [expr { max($x2, [ord::dbu_to_microns [$box xMax]]) }]
  set y2 [expr { max($y2, [ord::dbu_to_microns [$box yMax]]) }]
}
set channel [open $::env(ECO_MARK_NETS)]
set nets 0
foreach line [split [string trim [read $channel]] "\n"] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "no net $name to mark"
  }
  incr nets [select -type Net -name [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ {}} $name]] -highlight 1]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr { min($x1, [ord::dbu_to_microns [$box xMin]]) }]
    set y1 [expr { min($y1, [ord::dbu_to_microns [$box yMin]]) }]
    set x2 [expr { max($x2, [ord::dbu_to_microns [$box xMax]]) }]
    set y2 [expr { max($y2, [ord::dbu_to_microns [$box yMax]]) }]
  }
}
close $channel
puts "nets marked: $nets"
foreach layer { M2 M3 M4 } {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -resolution 0.02 -area [list [expr { $x1 - 2 }] [expr { $y1 - 2 }] [expr { $x2 + 2 }] [expr { $y2 + 2 }]] \
  [file normalize $::env(ECO_IMAGE_REGION)]
exit
