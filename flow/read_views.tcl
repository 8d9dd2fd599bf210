source [file join [file dirname [info script]] backend.tcl]

set handoff $::env(HANDOFF)
set view $::env(VIEW)
set top_verilog $::env(REPORTS)/read_views_top.v
set port_table $::env(REPORTS)/read_views_ports.txt
set failures {}

# a check's line, with what failed when it fails
proc check { condition text { failed "" } } {
  if { [uplevel 1 [list expr $condition]] } {
    note "  pass  $text"
  } else {
    if { $failed != "" } {
      set text "$text: [lrange $failed 0 9][expr { [llength $failed] > 10 ? { ...} : {} }]"
    }
    note "  FAIL  $text"
    lappend ::failures $text
  }
}

# The section goes to the report whatever the outcome, and the session then fails on any failed check.
proc finish { file } {
  report_to $file [join $::reports "\n"] 0
  if { [llength $::failures] > 0 } {
    error "[llength $::failures] checks failed in $file: [join $::failures {; }]"
  }
  exit
}

proc read_kit_lefs { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# the netlist with the kit's cells at one corner and that corner's parasitics
proc load_netlist { corner } {
  read_kit_lefs
  source $::env(PLATFORM_TCL)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_verilog $::handoff/final.v
  link_design sce
  read_spef $::handoff/sce_$corner.spef
}

# two slacks within 0.1 ps, or both infinite
proc same_slack { first second } {
  if { $first eq $second } {
    return 1
  }
  if { ![string is double -strict $first] || ![string is double -strict $second] } {
    return 0
  }
  return [expr { abs($first - $second) <= 0.1 }]
}

# The worst setup and hold slack and the slack at every port, against those of the final database with its
# extraction and the mode's source SDC, kept by the session that wrote the resolved constraints
proc compare_with_final { mode corner } {
  set channel [open $::env(REPORTS)/constraints_${mode}_$corner.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if { ![regexp {setup WNS (\S+) ps, hold WNS (\S+) ps} [lindex $lines 0] -> final_setup final_hold] } {
    error "no worst slacks in constraints_${mode}_$corner.txt"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  note [format "  %s at %s: setup WNS %.2f ps, hold WNS %.2f ps" $mode $corner $setup $hold]
  check { [same_slack $setup $final_setup] && [same_slack $hold $final_hold] } \
    [format "setup and hold WNS within 0.1 ps of the final database's with the source SDC (%.2f and %.2f ps)" \
      $final_setup $final_hold] [list [format "%.4f and %.4f ps" $setup $hold]]

  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  set different {}
  foreach line [lrange $lines 1 end] {
    lassign $line name final_port_setup final_port_hold
    if { ![dict exists $slacks $name] } {
      lappend different "$name (no port)"
      continue
    }
    lassign [dict get $slacks $name] port_setup port_hold
    if { ![same_slack $port_setup $final_port_setup] || ![same_slack $port_hold $final_port_hold] } {
      lappend different "$name (setup $port_setup against $final_port_setup, hold $port_hold against $final_port_hold)"
    }
  }
  check { [llength $different] == 0 && [llength $lines] - 1 == [dict size $slacks] } \
    "setup and hold slack within 0.1 ps of the final database's at each of the [dict size $slacks] ports" $different
}

# warnings and errors of a command, which fails with its log
proc captured_warnings { script } {
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $script } message]
  set log [utl::redirectStringEnd]
  if { $failed } {
    error "$message [string trim $log]"
  }
  return [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
}

# port names with the bits of a bus in ranges, as in s_axi_wdata[31:2]
proc port_ranges { names } {
  set bits {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }
  set ranges {}
  dict for { base numbers } $bits {
    if { [llength $numbers] == 0 } {
      lappend ranges $base
      continue
    }
    set numbers [lsort -integer -decreasing $numbers]
    set high [lindex $numbers 0]
    set low $high
    foreach number [concat [lrange $numbers 1 end] end] {
      if { $number != "end" && $number == $low - 1 } {
        set low $number
        continue
      }
      lappend ranges [expr { $high == $low ? "$base\[$high\]" : "$base\[$high:$low\]" }]
      set high $number
      set low $number
    }
  }
  return [join $ranges {, }]
}

# Names of the ports among the given ones that start (inputs) or end (outputs) a timed path. A port whose
# paths all lose to another port's at their endpoints is asked for on its own.
proc timed_ports { ports side } {
  set input [expr { [get_property [lindex $ports 0] direction] == "input" }]
  set option [expr { $input ? "-from" : "-to" }]
  set found {}
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path [expr { $input ? "startpoint" : "endpoint" }]]] 1
  }
  foreach port $ports {
    set name [get_full_name $port]
    if { ![dict exists $found $name] && [llength [find_timing_paths $option $port -path_delay $side]] > 0 } {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# netlist with the kit's cells at one corner, its parasitics and the functional constraints
if { $view == "netlist" } {
  set corner [lindex $::env(CORNERS) 0]
  note "final.v, read by OpenROAD [ord::openroad_version] with the kit's LEFs and its $corner Liberty"
  read_kit_lefs
  source $::env(PLATFORM_TCL)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_verilog $handoff/final.v
  set warnings [captured_warnings { link_design sce }]
  check { [llength $warnings] == 0 } "sce links without a warning" $warnings

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set banks 0
  set bank_area 0.0
  set unlinked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [$master isBlock] } {
      incr banks
      set bank_area [expr { $bank_area + $size }]
    } else {
      incr cells
      set area [expr { $area + $size }]
    }
    if { [sta::find_liberty_cell [$master getName]] == "NULL" } {
      lappend unlinked [$inst getName]
    }
  }
  set instances [expr { $cells + $banks }]
  note [format "  instances %d: %d standard cells of %.1f um2, %d banks of %.1f um2" \
    $instances $cells $area $banks $bank_area]
  check { [llength $unlinked] == 0 } "every instance has a Liberty cell" $unlinked

  # the final database's figures, from its fill step
  set channel [open $::env(REPORTS)/final.txt]
  set figures [read $channel]
  close $channel
  if { ![regexp {cells ([0-9]+), cell area ([0-9.]+) um2, banks ([0-9.]+) um2} $figures -> final_cells final_area final_bank_area] } {
    error "no cell figures in $::env(REPORTS)/final.txt"
  }
  check { $cells == $final_cells && abs($area - $final_area) < 0.1 && abs($bank_area - $final_bank_area) < 0.1 } \
    "cells and areas equal the final database's ($final_cells cells, $final_area um2, banks $final_bank_area um2)" \
    [list [format "%d cells, %.1f um2, banks %.1f um2 in the netlist" $cells $area $bank_area]]

  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  note "  ports [llength [$block getBTerms]]: $inputs inputs, $outputs outputs"

  # a top with sce and every port of it brought out, for the abstract and the timing views
  set directions {}
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> name bit] } {
      dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set names [lsort [dict keys $directions]]
  set lines [list "module sce_top ([join $names {, }]);"]
  foreach name $names {
    set range ""
    if { [dict exists $bits $name] } {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend lines "  [dict get $directions $name] $range$name;"
  }
  lappend lines "  sce u_sce ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);" endmodule
  set channel [open $top_verilog w]
  puts $channel [join $lines "\n"]
  close $channel

  # ASAP7 has one set of extraction rules, so the three corners' files are copies of one extraction
  set spefs [lmap name $::env(CORNERS) { string cat $handoff/sce_$name.spef }]
  set different {}
  foreach spef [lrange $spefs 1 end] {
    if { [catch { exec cmp -s [lindex $spefs 0] $spef }] } {
      lappend different [file tail $spef]
    }
  }
  note "[join [lmap spef $spefs { file tail $spef }] {, }], read by OpenROAD on the netlist" \
    "  ASAP7 has one set of extraction rules, and sign-off reads its one extraction at every corner"
  check { [llength $different] == 0 } "the three files hold the same extraction" $different
  read_spef [lindex $spefs 0]
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { $name == "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr { $pin == "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin] }]
    if { $net ni { "" NULL } && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend loaded $name
    }
  }
  note "  $unannotated drivers unannotated and $partial partially, [expr { $unannotated - [llength $loaded] }] of them without a load"
  check { $partial == 0 && [llength $loaded] == 0 } "every driver with a load is annotated" $loaded

  note "sce_func.sdc, read by OpenROAD on the netlist and its parasitics at $corner"
  set ::clock_tree_built 1
  set warnings [captured_warnings { read_sdc $handoff/sce_func.sdc }]
  check { [llength $warnings] == 0 } "read without a warning" $warnings
  compare_with_final func $corner

  # Which ports the flat netlist times in func, the reference for the timing view's arcs. Outputs are asked
  # for setup only, since one clock-to-output arc serves both checks.
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  set setup [concat [timed_ports [all_inputs] max] [timed_ports [all_outputs] max]]
  set hold [concat [timed_ports [all_inputs] min] [timed_ports [all_outputs] max]]
  set lines {}
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set setup_timed [expr { $name in $setup }]
    set hold_timed [expr { $name in $hold }]
    if { $setup_timed || $hold_timed } {
      incr timed
    }
    lappend lines [list $name [get_property $port direction] [expr { $name in $clock_ports }] $setup_timed $hold_timed]
  }
  set channel [open $port_table w]
  puts $channel [join $lines "\n"]
  close $channel
  note "  [llength $lines] ports, $timed with a timed path in func"
  finish read_netlist.txt
}

# the shift constraints on the netlist and its parasitics, in a session of their own
if { $view == "shift" } {
  set corner [lindex $::env(CORNERS) 0]
  load_netlist $corner
  note "sce_shift.sdc, read by OpenROAD on the netlist and its parasitics at $corner"
  set ::clock_tree_built 1
  set warnings [captured_warnings { read_sdc $handoff/sce_shift.sdc }]
  check { [llength $warnings] == 0 } "read without a warning" $warnings
  compare_with_final shift $corner
  finish read_shift.txt
}

# A resolved SDC on the netlist with its corner's parasitics and Liberty, in a session that never sources the
# sign-off helper, and without ::clock_tree_built, so that the file's clocks and budgets stand alone
if { $view == "sdc" } {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set name sce_${mode}_$corner.sdc
  note "$name, read by OpenROAD on the netlist and its parasitics at $corner"
  load_netlist $corner
  set channel [open $handoff/$name]
  set outside [regexp -all -inline -line {^\s*source\s.*$|^.*/opt/.*$} [read $channel]]
  close $channel
  check { [llength $outside] == 0 } "no source command and no path under /opt" $outside
  set warnings [captured_warnings { read_sdc $handoff/$name }]
  check { [llength $warnings] == 0 } "read without a warning" $warnings
  check { ![namespace exists ::clock_arrival] } "the session never sourced the sign-off helper"
  compare_with_final $mode $corner
  finish read_sdc_${mode}_$corner.txt
}

# the abstract with the kit's LEFs, then in a top of sce for its pin list against the netlist's ports
if { $view == "lef" } {
  note "sce.lef, read by OpenROAD [ord::openroad_version] with the kit's technology and cell LEFs"
  read_kit_lefs
  read_lef $handoff/sce.lef
  set master [[ord::get_db] findMaster sce]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  note "  macro sce, CLASS [$master getType], SIZE $width BY $height um"
  check { [$master getType] == "BLOCK" } "class BLOCK"
  check { $width == $::env(DIE_SIDE) && $height == $::env(DIE_SIDE) } "size equals the specification's die, $::env(DIE_SIDE) um square"

  # sides by the interface's pin map, and the floorplan's pin layers
  set edges { north {ld_*} east {chal_* res_*} south {s_axi_* irq core_clk cfg_clk core_rst_n cfg_rst_n scan_*} }
  set layers [dict create north $::env(PIN_LAYER_VERTICAL) south $::env(PIN_LAYER_VERTICAL) \
    east $::env(PIN_LAYER_HORIZONTAL) west $::env(PIN_LAYER_HORIZONTAL)]
  set signal_pins {}
  set counts {}
  set misplaced {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes $box
      }
    }
    if { [$mterm getSigType] != "SIGNAL" } {
      set names [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
      note "  [string tolower [$mterm getSigType]] pin $name, [llength $shapes] shapes on $names"
      continue
    }
    dict set signal_pins $name [string tolower [$mterm getIoType]]
    set expected ""
    dict for { edge patterns } $edges {
      foreach pattern $patterns {
        if { [string match $pattern $name] && $expected == "" } {
          set expected $edge
        }
      }
    }
    foreach box $shapes {
      set layer [[$box getTechLayer] getName]
      set side inside
      if { [$box xMin] == 0 } {
        set side west
      } elseif { [$box xMax] == [$master getWidth] } {
        set side east
      } elseif { [$box yMin] == 0 } {
        set side south
      } elseif { [$box yMax] == [$master getHeight] } {
        set side north
      }
      dict incr counts "$side $layer"
      if { $side != $expected || $layer != [dict get $layers $expected] } {
        lappend misplaced "$name ($side $layer)"
      }
    }
    if { [llength $shapes] != 1 } {
      lappend misplaced "$name ([llength $shapes] shapes)"
    }
  }
  note "  signal pins [dict size $signal_pins]" [format "    %-6s %-6s %5s" side layer pins]
  foreach key [lsort [dict keys $counts]] {
    note [format "    %-6s %-6s %5d" {*}$key [dict get $counts $key]]
  }
  check { [llength $misplaced] == 0 } "every signal pin is one shape on the edge and layer of the pin map" $misplaced

  set layers {}
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set layers $layer 1
    if { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight] } {
      dict set covered $layer 1
    }
  }
  note "  obstructions on [join [dict keys $layers] {, }]"
  set open [lmap layer { M1 M2 M3 M4 M5 M6 M7 } { if { [dict exists $covered $layer] } { continue } { set layer } }]
  check { [llength $open] == 0 } "obstructions cover the whole block on M1 to M7" $open

  # The timing view is read in sessions of its own, so the missing Liberty cell (ORD-2011) is expected here.
  read_verilog $top_verilog
  set warnings [lsearch -all -inline -not [captured_warnings { link_design sce_top }] *ORD-2011*]
  check { [llength $warnings] == 0 } "a top of sce with every netlist port links without a warning" $warnings
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  set missing [lmap name [dict keys $ports] { if { [dict exists $signal_pins $name] } { continue } { set name } }]
  set extra [lmap name [dict keys $signal_pins] { if { [dict exists $ports $name] } { continue } { set name } }]
  set turned [lmap name [dict keys $ports] {
    if { ![dict exists $signal_pins $name] || [dict get $signal_pins $name] == [dict get $ports $name] } { continue } { set name }
  }]
  check { [llength $missing] == 0 } "every one of the netlist's [dict size $ports] ports is a pin" $missing
  check { [llength $extra] == 0 } "every signal pin is a port of the netlist" $extra
  check { [llength $turned] == 0 } "every pin has its port's direction" $turned
  finish read_lef.txt
}

# The timing view of one corner, alone in a top of sce. Its arcs are held against the ports that the flat
# netlist times in func, and the top's clocks are the hand-off constraints' own.
if { $view == "liberty" } {
  set corner $::env(CORNER)
  note "sce_$corner.lib, read by OpenROAD [ord::openroad_version] in a top of sce, with the kit's technology LEF and sce.lef"
  read_lef $::env(TECH_LEF)
  read_lef $handoff/sce.lef
  read_liberty $handoff/sce_$corner.lib
  read_verilog $top_verilog
  set warnings [captured_warnings { link_design sce_top }]
  check { [llength $warnings] == 0 } "the top links without a warning" $warnings
  set cell [sta::find_liberty_cell sce]
  if { $cell == "NULL" } {
    error "sce_$corner.lib has no cell sce"
  }
  set library [get_full_name [$cell liberty_library]]
  check { $library == "sce_$corner" } "library sce_$corner holds cell sce" $library
  note "  written from the func constraints alone, so it leaves out the shift mode and the paths inside the block,\
the banks' paths on their typical-only view among them"

  set pins {}
  foreach pin [get_lib_pins $library/sce/*] {
    if { ![$pin is_bus] } {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set channel [open $port_table]
  set table [split [string trim [read $channel]] "\n"]
  close $channel
  set missing {}
  set turned {}
  foreach row $table {
    lassign $row name direction
    if { ![dict exists $pins $name] } {
      lappend missing $name
    } elseif { [dict get $pins $name] != $direction } {
      lappend turned $name
    }
  }
  set extra [lmap name [dict keys $pins] { if { [lsearch -exact -index 0 $table $name] >= 0 } { continue } { set name } }]
  note "  [dict size $pins] pins, [llength $extra] of them no netlist port: [port_ranges $extra]"
  check { [llength $missing] == 0 } "every one of the netlist's [llength $table] ports is a pin" $missing
  check { [llength $turned] == 0 } "every pin has its port's direction" $turned

  set arcs {}
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    if { $from != "NULL" } {
      dict lappend arcs [list [$set role] [[$set to] name]] [$from name]
    }
  }
  set setup_inputs 0
  set hold_inputs 0
  set outputs 0
  set wrong {}
  set untimed {}
  set setup_only {}
  foreach row $table {
    lassign $row name direction clock setup hold
    if { $direction == "input" } {
      set has_setup [dict exists $arcs [list setup $name]]
      set has_hold [dict exists $arcs [list hold $name]]
      incr setup_inputs $has_setup
      incr hold_inputs $has_hold
      if { $has_setup != $setup || $has_hold != $hold } {
        lappend wrong "$name (setup $has_setup hold $has_hold)"
      }
      if { !$setup && !$hold && !$clock } {
        lappend untimed $name
      }
      if { $setup && !$hold } {
        lappend setup_only $name
      }
    } else {
      set has_output [dict exists $arcs [list {Reg Clk to Q} $name]]
      incr outputs $has_output
      if { $has_output != $setup } {
        lappend wrong "$name (clock to output $has_output)"
      }
      if { !$setup } {
        lappend untimed $name
      }
    }
  }
  note "  setup arcs at $setup_inputs inputs, hold arcs at $hold_inputs, clock-to-output arcs at $outputs outputs" \
    "  setup and no hold arc at [port_ranges $setup_only], as in the flat netlist" \
    "  no arc at [llength $untimed] ports, which the flat netlist does not time in func: [port_ranges $untimed]"
  check { [llength $wrong] == 0 } "the arcs are those of the flat netlist's timed paths in func" $wrong

  # the block's arcs from the top's ports, with the hand-off constraints' clocks and no outside delay
  set channel [open $handoff/sce_func.sdc]
  foreach line [split [read $channel] "\n"] {
    if { [string match create_clock* $line] } {
      eval $line
    }
  }
  close $channel
  set_propagated_clock [all_clocks]
  dict for { key clocks } $arcs {
    lassign $key role name
    set clock [get_clocks -quiet [lindex $clocks 0]]
    if { $clock == "" } {
      continue
    }
    if { $role == "setup" } {
      set_input_delay 0 -clock $clock [get_ports $name]
    } elseif { $role == "Reg Clk to Q" } {
      set_output_delay 0 -clock $clock [get_ports $name]
    }
  }
  set block_inputs [get_pins u_sce/* -filter "direction == input"]
  set found {}
  foreach { side target count } [list max $block_inputs $setup_inputs min $block_inputs $hold_inputs max [all_outputs] $outputs] {
    set paths [find_timing_paths -to $target -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set slacks [lmap path $paths { get_property $path slack }]
    set worst [expr { [llength $slacks] > 0 ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none" }]
    lappend found [llength $paths] $count $worst
  }
  lassign $found setup_paths setup_expected setup_worst hold_paths hold_expected hold_worst output_paths output_expected output_worst
  note "  paths through the block, with ideal clocks at the top's ports and no outside delay: $setup_paths setup paths\
to its inputs (worst slack $setup_worst ps), $hold_paths hold paths (worst $hold_worst ps), $output_paths paths from\
its outputs (worst $output_worst ps)"
  check { $setup_paths == $setup_expected && $hold_paths == $hold_expected && $output_paths == $output_expected && $setup_paths > 0 } \
    "a path through every arc"
  note [captured { report_checks -path_delay min_max -format end }]
  finish read_liberty_$corner.txt
}

# the GDS in KLayout, against the abstract's pins
if { $view == "gds" } {
  set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
  set failed [catch { exec $python [file join [file dirname [info script]] read_gds.py] \
    --gds $handoff/final.gds \
    --lef $handoff/sce.lef \
    --technology $::env(KLAYOUT_TECH_FILE) \
    --empty $::env(GDS_ALLOW_EMPTY) 2>@1 } log]
  note {*}[split [string trimright $log] "\n"]
  check { !$failed } "KLayout's read ends without an error"
  finish read_gds.txt
}

error "unknown VIEW $view"
