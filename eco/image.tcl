# the routed ECO as release 1.0's picture draws it, with the cells that the ECO added highlighted
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
gui::set_display_controls "Layers/*" visible true
foreach layer { M8 M9 V7 V8 } {
  gui::set_display_controls "Layers/$layer" visible false
}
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
  regsub -all {[][$^.*+?(){}|\\]} [$inst getName] {\\&} pattern
  select -type Inst -name "^$pattern\$" -highlight 0
  incr marked
}
puts "cells marked: $marked"

set die [$block getDieArea]
save_image -resolution 0.2 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $::env(ECO_IMAGE)]
exit
