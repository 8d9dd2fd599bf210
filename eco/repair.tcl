source [file join [file dirname [info script]] .. flow backend.tcl]
package require json

set corners { slow fast }
load_corners $::env(ECO_INPUT) $corners
set_wire_models
read_mode func
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# the patch's cells, the only ones that repair may size or buffer
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set new_cells [dict keys [dict get $patch cells]]
foreach flop [dict get $patch flops] {
  lappend new_cells [dict get $flop name]
}
set new_names {}
foreach name $new_cells {
  dict set new_names [string map {[ \\[ ] \\]} $name] 1
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    lappend held $inst
  }
}

estimate_parasitics -placement
note "before repair, placement estimate\n[slack_table $corners]"

# Every start cell is held, so that its master, place and wires stay as signed off, and the new cells take
# the repair. Repair reads func with scan_en free, as the flow's own stages do, so that new shift paths get
# their hold repair too.
set before [llength [$block getInsts]]
set masters {}
foreach inst $held {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  $inst setDoNotTouch 1
}
release_scan_enable
set_repair_margins
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold buffers on a path from an input port into new logic go ahead of the start cells on it, which a held
# cell would refuse, so hold repair may buffer any net. No start cell may change its master.
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
unset_repair_margins
set resized {}
foreach inst $held {
  if { [[$inst getMaster] getName] != [dict get $masters [$inst getName]] } {
    lappend resized [$inst getName]
  }
}
if { [llength $resized] } {
  error "repair changed the master of start cells: [lrange $resized 0 9]"
}

# the repaired and new cells are legalized again with every start cell locked
set start_names {}
set locked {}
foreach inst $held {
  dict set start_names [$inst getName] 1
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_names [$inst getName]] } {
    lappend added $inst
    dpl::set_padding_inst $inst $::env(PLACE_PADDING) $::env(PLACE_PADDING)
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route: the patch's, and every net of a cell that the patch or the repair added
set channel [open $::env(ECO_NETS_IN)]
set nets {}
foreach name [split [string trim [read $channel]] "\n"] {
  if { [$block findNet $name] != "NULL" } {
    dict set nets $name 1
  }
}
close $channel
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } } {
      dict set nets [$net getName] 1
    }
  }
}
set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $nets]] "\n"]
close $channel

read_mode func
estimate_parasitics -placement
note "after repair, placement estimate\n[slack_table $corners]" \
  "cells added by the repair: [expr { [llength [$block getInsts]] - $before }], new cells in all: [llength $added]" \
  "nets to route: [dict size $nets]"
write_db $::env(ECO_OUTPUT)
report_to [file tail $::env(ECO_REPORT)] [join $::reports "\n\n"] 0
