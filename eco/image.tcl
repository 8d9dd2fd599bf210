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
exit
