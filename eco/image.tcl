# The routed ECO with the cells that it added highlighted. The wires of the whole block would hide them, so
# only M1 and the cells are drawn.
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# cells of the start database, by their names without the escapes
package require json
set channel [open $::env(ECO_START_CELLS)]
set start [json::json2dict [read $channel]]
close $channel
set marked 0
foreach inst [$block getInsts] {
  if { [dict exists $start [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  # select takes a glob on the name without its escapes
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ {}} [$inst getName]]]
  incr marked [select -type Inst -name $pattern -highlight 3]
}
puts "cells marked: $marked"

set die [$block getDieArea]
save_image -resolution 0.2 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $::env(ECO_IMAGE)]
exit
