# The routed block with the spare cells of stage 5_spares marked: logic spares in one colour, spare
# flip-flops in a second and their tie cells in a third. The wires of the whole block would hide them, so only
# M1 and the cells are drawn. The counts are printed and compared with the stage's table.
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# kind of each spare in the stage's table: logic, flop or tie
set channel [open $::env(SPARES_TABLE)]
set expected [dict create logic 0 flop 0 tie 0]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  if { [llength $fields] < 3 || [string match "#*" $line] || [lindex $fields 0] == "name" } {
    continue
  }
  dict incr expected [lindex $fields 2]
}
close $channel

set marked [dict create logic 0 flop 0 tie 0]
foreach { kind pattern group } { logic spare_* 3 flop spare_*_sdfh_* 1 tie spare_*_tie* 5 } {
  dict set marked $kind [select -type Inst -name $pattern -highlight $group]
}
# the logic pattern also takes the flip-flops and ties, which the later groups mark again
dict set marked logic [expr { [dict get $marked logic] - [dict get $marked flop] - [dict get $marked tie] }]

set failed 0
foreach kind { logic flop tie } {
  puts [format "spares marked, %s: %d (table %d)" $kind [dict get $marked $kind] [dict get $expected $kind]]
  if { [dict get $marked $kind] != [dict get $expected $kind] || [dict get $expected $kind] == 0 } {
    set failed 1
  }
}
if { $failed } {
  puts "ERROR: the marked spares differ from the table $::env(SPARES_TABLE)"
  exit 1
}

set die [$block getDieArea]
save_image -resolution 0.2 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $::env(REPORTS)/final_spares.png]
exit
