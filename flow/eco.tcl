source [file join [file dirname [info script]] backend.tcl]

set step $::env(ECO_STEP)
set corners { slow fast typical }
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)
set slew_margin $::env(ECO_SLEW_MARGIN)

proc status_file { } {
  return $::env(REPORTS)/11_eco_status.txt
}

proc figures_file { database mode } {
  return $::env(REPORTS)/11_eco_${database}_$mode.txt
}

proc read_dict { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_dict { file values } {
  set channel [open $file w]
  puts $channel $values
  close $channel
}

proc changed { } {
  return [dict get [read_dict [status_file]] changed]
}

# worst and total slack of each corner, and the endpoints short of the hold target
proc corner_figures { corners } {
  set figures {}
  foreach corner $corners {
    set short [captured {
      report_checks -path_delay min -scenes $corner -slack_max $::hold_target \
        -group_path_count 100000 -endpoint_path_count 1 -format end
    }]
    dict set figures $corner [dict create \
      setup [worst_slack_at $corner max] setup_tns [total_slack_at $corner max] \
      hold [worst_slack_at $corner min] hold_tns [total_slack_at $corner min] \
      short [regexp -all -line {\((MET|VIOLATED)\)$} $short]]
  }
  return $figures
}

proc figure_lines { figures } {
  set lines [list [format "%-8s %10s %10s %10s %10s %8s %9s %8s" corner setup_wns setup_tns hold_wns hold_tns short slew_over cap_over]]
  dict for { corner values } $figures {
    set slew_over -
    set capacitance_over -
    dict with values {
      lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f %8d %9s %8s" $corner $setup $setup_tns $hold $hold_tns $short \
        $slew_over $capacitance_over]
    }
  }
  return [join $lines "\n"]
}

proc least { figures key } {
  return [tcl::mathfunc::min {*}[lmap values [dict values $figures] { dict get $values $key }]]
}

# pins over their slew or capacitance limit, as the timer's report lists them; every line of the report that
# is neither a heading nor a pin is an error, so that a change of its format cannot pass as no violation
proc electrical_violators { } {
  set found [dict create slew {} capacitance {}]
  set kind ""
  foreach line [split [captured { report_check_types -max_slew -max_capacitance -violators }] "\n"] {
    if { [regexp {^max (slew|capacitance)$} [string trim $line] match kind] } {
      continue
    }
    if { [string trim $line] == "" || [regexp {^(Pin\s|-+$)} $line] } {
      continue
    }
    if { $kind == "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line match pin limit value slack] } {
      error "unparsed line in the slew and capacitance report: $line"
    }
    dict set found $kind $pin $slack
  }
  return $found
}

proc electrical_figures { } {
  set violators [electrical_violators]
  set slews [dict get $violators slew]
  return [dict create slew_over [dict size $slews] \
    slew_slack [expr { [dict size $slews] ? [tcl::mathfunc::min {*}[dict values $slews]] : 0.0 }] \
    capacitance_over [dict size [dict get $violators capacitance]]]
}

# the cell outputs that drive the pins over a limit
proc violating_drivers { violators } {
  set drivers {}
  foreach kind { slew capacitance } {
    foreach name [dict keys [dict get $violators $kind]] {
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        continue
      }
      set pins [expr { [get_property $pin direction] == "output" ? $pin : [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] }]
      foreach driver $pins {
        dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [$driver instance]]
      }
    }
  }
  return $drivers
}

# the next faster flavour of a cell that may be used, RVT to LVT to SLVT
proc faster_flavour { master } {
  if { ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master match base flavour] } {
    return ""
  }
  set name ${base}_[dict get { R L L SL } $flavour]
  foreach pattern $::env(DONT_USE) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set found [[ord::get_db] findMaster $name]
  return [expr { $found == "NULL" ? "" : $found }]
}

# Drivers of pins over the slew or capacitance target take a faster flavour, one step a round, as long as
# their nets still miss; a driver that misses on its fastest flavour gets its first master back and is left
# to repair_design. Returns {cell {old new}} of the swaps kept.
proc swap_for_slew { } {
  set first {}
  set left {}
  for { set round 0 } { $round < 2 } { incr round } {
    set drivers [violating_drivers [electrical_violators]]
    set swapped 0
    dict for { name inst } $drivers {
      set master [faster_flavour [[$inst getMaster] getName]]
      if { $master == "" || [string match spare_* $name] } {
        continue
      }
      if { ![dict exists $first [$inst getName]] } {
        dict set first [$inst getName] [list $inst [[$inst getMaster] getName]]
      }
      $inst swapMaster $master
      incr swapped
    }
    if { $swapped == 0 } {
      break
    }
  }
  set missing [dict values [violating_drivers [electrical_violators]]]
  set kept {}
  dict for { name entry } $first {
    lassign $entry inst master
    if { $inst in $missing } {
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      dict set kept $name [list $master [[$inst getMaster] getName]]
    }
  }
  return $kept
}

# the next slower flavour of a cell, SLVT to LVT to RVT
proc slower_flavour { master } {
  if { ![regexp {^(.*_ASAP7_75t)_(SL|L)$} $master match base flavour] } {
    return ""
  }
  set found [[ord::get_db] findMaster ${base}_[dict get { SL L L R } $flavour]]
  return [expr { $found == "NULL" ? "" : $found }]
}

# one cell a short path in each round, the one nearest its endpoint with setup to spare, up to the launching
# register, until no path is short or none has a cell left to slow; returns {cell {old new}}
proc swap_for_hold { corners hold_target setup_room } {
  set swapped {}
  for { set round 0 } { $round < 8 } { incr round } {
    # The paths' pins are taken first, since a slack query recomputes the timing and frees the paths.
    set candidates {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target \
        -group_path_count 1000 -endpoint_path_count 1] {
        set outputs {}
        foreach point [lreverse [lrange [get_property $path points] 1 end-1]] {
          set pin [get_property $point pin]
          if { [get_property $pin direction] == "output" } {
            lappend outputs $pin
          }
        }
        lappend candidates $outputs
      }
    }
    set chosen {}
    foreach outputs $candidates {
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { [string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
          || [dict exists $swapped [$inst getName]] } {
          continue
        }
        if { [slower_flavour [[$inst getMaster] getName]] == "" || [get_property $pin slack_max] < $setup_room } {
          continue
        }
        dict set chosen [$inst getName] $inst
        break
      }
    }
    if { [dict size $chosen] == 0 } {
      break
    }
    dict for { name inst } $chosen {
      set master [slower_flavour [[$inst getMaster] getName]]
      dict set swapped $name [list [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
    }
  }
  return $swapped
}

# corners of one mode that miss a target
# Useful skew: a register whose D misses setup by the margin gets one buffer in front of its clock pin when
# every path that it launches has ECO_SKEW_ROOM ps of setup to give and each of its data and scan inputs
# ECO_SKEW_HOLD_ROOM ps of hold, at every corner loaded, and its clock pin is no reference of the port budgets. The buffer takes the clock net's type and sits at the
# pin; its new net is timed without wire until the stage extracts again, which for a net of one pin beside the
# buffer is a fraction of a picosecond. Returns each skewed register with its worst setup slack before and
# after.
proc worst_path_slack { paths } {
  set path [lindex $paths 0]
  return [expr { $path eq "" ? "" : [get_property $path slack] }]
}
proc skew_for_setup { } {
  set block [ord::get_db_block]
  set skewed {}
  set limit [expr { $::setup_target + $::setup_margin }]
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin lib_pin_name] != "D" } {
      continue
    }
    # the database names of flattened cells carry escapes that the timer's names do not
    set name [get_full_name [$pin instance]]
    if { ![dict exists $names $name] && [dict size $names] < $::env(ECO_SKEW_LIMIT) } {
      dict set names $name [sta::sta_to_db_inst [$pin instance]]
    }
  }
  # A register whose clock pin is the reference of the port budgets is left alone, since delaying it would
  # delay every budget with it.
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend references [join [lrange [split $key ,] 1 end] ,]
  }
  dict for { name inst } $names {
    if { ![string match SDFH* [[$inst getMaster] getName]] || "$name/CLK" in $references } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    if { $clock_net == "NULL" } {
      continue
    }
    set cell [get_cells $name]
    set out [worst_path_slack [find_timing_paths -from $cell -path_delay max]]
    if { $out eq "" || $out < $::env(ECO_SKEW_ROOM) } {
      continue
    }
    set hold_ok 1
    foreach input { D SI } {
      set hold [worst_path_slack [find_timing_paths -to [get_pins $name/$input] -path_delay min]]
      if { $hold ne "" && $hold < $::env(ECO_SKEW_HOLD_ROOM) } {
        set hold_ok 0
      }
    }
    if { !$hold_ok } {
      continue
    }
    set before [worst_path_slack [find_timing_paths -to [get_pins $name/D] -path_delay max]]
    set serial [dict size $skewed]
    set box [$clock_iterm getBBox]
    set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name clock_skew_eco_$serial -net_name clock_skew_eco_net_$serial
    set new_net [[$inst findITerm CLK] getNet]
    $new_net setSigType [$clock_net getSigType]
    dict set skewed $name [list $before [worst_path_slack [find_timing_paths -to [get_pins $name/D] -path_delay max]]]
  }
  return $skewed
}

proc misses { figures } {
  set missed {}
  dict for { corner values } $figures {
    if { [dict get $values setup] < $::setup_target || [dict get $values hold] < $::hold_target
      || [dict get $values slew_over] > 0 || [dict get $values capacitance_over] > 0 } {
      lappend missed $corner
    }
  }
  return $missed
}

# The constraints set the port budgets from the clock arrival that they measure as they are read, so the
# extraction is read before them, as sign-off reads it. Read after them, it left SS setup 6.8 ps better than
# sign-off's in the third full pass.
proc load_timed { database mode } {
  load_corners $database.odb $::corners
  set_wire_models
  set_supply_layers
  foreach corner $::corners {
    read_spef -corner $corner $::env(RESULTS)/$database.spef
  }
  read_mode $mode
}

proc record_timing { database mode } {
  set figures [corner_figures $::corners]
  write_dict [figures_file $database $mode] $figures
  set paths {}
  foreach corner $::corners {
    lappend paths [captured {
      report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
      report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    }]
  }
  report_to 11_eco_${database}_${mode}_paths.txt [join [concat [list "$mode on $database" [figure_lines $figures]] $paths] "\n\n"] 0
  puts "$mode on $database\n[figure_lines $figures]"
  return $figures
}

# Parasitics as the final stage extracts them. The extraction is a session of its own because it drops the
# router's patches from the database in memory, which must not be written after a change.
if { $step == "extract" } {
  set database $::env(ECO_DATABASE)
  if { $database == "11_eco" && ![changed] } {
    puts "11_eco.odb is the routed database unchanged, so its parasitics are those of 10_route.odb"
    exit
  }
  load_corners $database.odb slow
  set_wire_models
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS)/$database.spef
  exit
}

# one mode at every corner, from the extraction
if { $step == "timing" } {
  set database $::env(ECO_DATABASE)
  if { $database == "11_eco" && ![changed] } {
    puts "11_eco.odb is the routed database unchanged, so its timing is that of 10_route.odb"
    exit
  }
  # Each corner is timed in a session of its own, as sign-off times it. With three corners loaded, the
  # reference register that the constraints take for the port budgets differs, and in a trial the slow
  # corner's setup read 1.0 ps there against 17.8 ps alone.
  set mode $::env(MODE)
  if { ![info exists ::env(CORNER)] } {
    set figures {}
    foreach corner $corners {
      set ::env(CORNER) $corner
      exec openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit [info script] \
        > $::env(REPORTS)/11_eco_${database}_${mode}_$corner.log 2>@1
      dict set figures $corner [dict get [read_dict [figures_file $database ${mode}_$corner]] $corner]
    }
    write_dict [figures_file $database $mode] $figures
    puts "$mode on $database\n[figure_lines $figures]"
    exit
  }
  set corner $::env(CORNER)
  load_corners $database.odb $corner
  set_wire_models
  set_supply_layers
  read_spef $::env(RESULTS)/$database.spef
  read_mode $mode
  set figures [corner_figures $corner]
  dict set figures $corner [dict merge [dict get $figures $corner] [electrical_figures]]
  write_dict [figures_file $database ${mode}_$corner] $figures
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 1000 -endpoint_path_count 1] {
    dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  write_dict [figures_file $database ${mode}_${corner}_short] $short
  report_to 11_eco_${database}_${mode}_${corner}_paths.txt [join [list "$mode on $database at $corner" [figure_lines $figures] [captured {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
  }]] "\n\n"] 0
  exit
}

# the change itself, on the routed database
if { $step == "repair" } {
  file delete -force [status_file] $::env(RESULTS)/11_eco.odb $::env(RESULTS)/11_eco.spef
  load_timed 10_route func
  set func [read_dict [figures_file 10_route func]]
  set shift [read_dict [figures_file 10_route shift]]

  # The repair times func with scan_en free, as the earlier stages do, so that the shift paths into the scan
  # inputs are held to the same hold target.
  release_scan_enable

  # With the three corners loaded, the constraints take another register as the reference of the port
  # budgets, and a scan input fed from scan_in[2] missed hold by 3.3 ps at SS alone but passed by 2.9 ps here.
  # Each endpoint that a corner's own session found short gets extra hold uncertainty at its clock pin for
  # the difference, so that the repair sees it as short as sign-off does.
  set excess {}
  foreach corner $corners {
    dict for { name slack } [read_dict [figures_file 10_route func_${corner}_short]] {
      set pin [get_pins $name]
      set path [lindex [find_timing_paths -to $pin -scenes $corner -path_delay min] 0]
      set difference [expr { $path == "" ? 0.0 : [get_property $path slack] - $slack }]
      if { $difference > 0 && (![dict exists $excess $name] || $difference > [dict get $excess $name]) } {
        dict set excess $name $difference
      }
    }
  }
  dict for { name difference } $excess {
    if { ![regexp {^(.*)/[^/]+$} $name match instance] } {
      continue
    }
    set clock [concat [get_pins -quiet $instance/CLK] [get_pins -quiet $instance/clk]]
    if { [llength $clock] == 1 } {
      set_clock_uncertainty -hold [expr { [sdc_uncertainty hold] + $difference }] $clock
    }
  }
  note "endpoints with their hold as their own corner reads it: [dict size $excess]" \
    {*}[lmap { name difference } $excess { format "%s +%.1f ps" $name $difference }]
  set repair_view [corner_figures $corners]
  note "targets: hold $hold_target ps and setup $setup_target ps at every corner, in func and shift; a repair aims for $hold_margin and $setup_margin ps" \
    "func with scan_en free, as repaired\n[figure_lines $repair_view]"
  set missed [concat [lmap corner [misses $func] { list func $corner }] [lmap corner [misses $shift] { list shift $corner }]]
  set edits [expr { [info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : {} }]

  if { [llength $missed] == 0 && [llength $edits] == 0 } {
    file copy -force $::env(RESULTS)/10_route.odb $::env(RESULTS)/11_eco.odb
    file mtime $::env(RESULTS)/11_eco.odb [clock seconds]
    note "nothing misses its target and no edit is listed, so the routed database passes through unchanged"
    write_dict [status_file] [dict create changed 0 missed {} edits {} report [join $::reports "\n\n"]]
    exit
  }
  note "missing a target before the change: [join $missed {, }]"

  set block [ord::get_db_block]
  set_dont_use $::env(DONT_USE)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental

  # each cell's master and place, and each net's pins, before the change
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }

  # An edit file changes the netlist or the cells with the database and timing loaded, before the repair, so
  # that a function or metal-only change goes through the same placement, routing and checks.
  foreach file $edits {
    note "edits from $file"
    source $file
  }

  # Slew and capacitance are mended against the limit less a margin, first by a faster flavour of the
  # driver, then by repair_design. The tighter limit stays for the timing repair, so that its buffers keep
  # the margin too. In the third full pass, placement's estimate put a 93-load net at FF and a NAND2x1 on
  # 19 fF at SS under 300 ps, and the extraction put them at 322 and 332 ps. A driver is kept on a faster
  # flavour only where that clears every pin of its net at every corner.
  set_max_transition [expr { $slew_limit - $slew_margin }] [current_design]
  set faster {}
  if { [llength [concat {*}[dict values [electrical_violators]]]] > 0 } {
    set faster [swap_for_slew]
    note "cells swapped to a faster flavour for slew or capacitance: [dict size $faster]" \
      {*}[lmap { name masters } $faster { list "swapped $name [join $masters { -> }]" }]
    set left [electrical_violators]
    if { [llength [concat {*}[dict values $left]]] > 0 } {
      note "pins over [expr { $slew_limit - $slew_margin }] ps of slew after the swaps: [dict size [dict get $left slew]], over their capacitance limit: [dict size [dict get $left capacitance]]; repair_design runs"
      repair_design
    }
    set left [electrical_violators]
    note "pins over the slew or capacitance target after the repair: [dict size [dict get $left slew]] slew, [dict size [dict get $left capacitance]] capacitance"
  }

  # Hold misses of a few ps are mended first by a slower flavour of a cell on the short path. The flavours
  # of a cell share its footprint and pins, so the routed wires stay as they are.
  set swapped {}
  if { [least [corner_figures $corners] hold] < $hold_target } {
    set swapped [swap_for_hold $corners [expr { $hold_target + $hold_margin }] $::env(ECO_SWAP_SETUP_ROOM)]
    note "cells swapped to a slower flavour for hold: [dict size $swapped]" \
      {*}[lmap { name masters } $swapped { list "swapped $name [join $masters { -> }]" }]
  }
  set skewed [skew_for_setup]
  if { [dict size $skewed] > 0 } {
    note "registers clocked later by a buffer at their clock pin for setup: [dict size $skewed]" \
      {*}[lmap { name slacks } $skewed { format "skewed %s: setup %.1f -> %.1f ps" $name {*}$slacks }]
  }
  set figures [corner_figures $corners]
  if { [least $figures setup] < $setup_target } {
    repair_timing -setup -setup_margin $setup_margin
  }
  if { [least $figures hold] < $hold_target } {
    hold_port_data_nets 1
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    hold_port_data_nets 0
  }
  note "func with scan_en free after the repair, new nets estimated from their global routes\n[figure_lines [corner_figures $corners]]"

  # Only the new and resized cells are legalized: every other placed cell is locked around the placer. The
  # cells that move keep a site free on each side, so that they leave the pins of the routed cells beside
  # them as the router reached them. The padding is set on the database instances, because the timer's
  # names of flattened cells do not match their bracketed database names.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kept [expr { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == $master }]
    set swap [expr { ([dict exists $swapped $name] && [lindex [dict get $swapped $name] 1] == $master)
      || ([dict exists $faster $name] && [lindex [dict get $faster $name] 1] == $master) }]
    if { $kept || $swap } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dpl::set_padding_inst $inst $::env(PLACE_PADDING) $::env(PLACE_PADDING)
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added {}
  set resized {}
  set moved {}
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $cells_before $name] } {
      dict incr added $master
      lappend changed_cells $inst
      continue
    }
    lassign [dict get $cells_before $name] old_master location orient
    if { ([dict exists $swapped $name] && [lindex [dict get $swapped $name] 1] == $master)
      || ([dict exists $faster $name] && [lindex [dict get $faster $name] 1] == $master) } {
      continue
    } elseif { $old_master != $master } {
      lappend resized "$name $old_master $master"
      lappend changed_cells $inst
    } elseif { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      lappend moved $name
      lappend changed_cells $inst
    }
  }
  set removed [llength [lmap name [dict keys $cells_before] { if { [$block findInst $name] == "NULL" } { set name } else { continue } }]]

  # Every signal net on a changed cell, and every net whose pins changed, is routed again from scratch.
  set reroute {}
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } } {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] ni { SIGNAL CLOCK } || [dict exists $reroute $name] } {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
      dict set reroute $name $net
    }
  }
  note [format "cells added: %s\ncells resized: %d\ncells moved: %d\ncells removed: %d\nnets with changed cells or pins: %d" \
    [expr { [dict size $added] ? $added : "none" }] [llength $resized] [llength $moved] $removed [dict size $reroute]] \
    {*}[lmap line $resized { list "resized $line" }]
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/11_eco_congestion.rpt

  # flavour swaps alone leave every wire as it was
  if { [dict size $reroute] == 0 } {
    write_db $::env(RESULTS)/11_eco.odb
    note "no net changed, so no route runs"
    write_dict [status_file] [dict create changed 1 missed $missed edits $edits added $added resized $resized \
      moved $moved removed $removed swapped $swapped faster $faster rerouted 0 access_nets {} attempts 0 markers 0 \
      report [join $::reports "\n\n"]]
    exit
  }

  # Every signal wire goes, and the router starts from the guides. Routes that kept the untouched wires
  # stopped on DRT-1231 at pins that those wires reach away from their access points (SE and SI of SDFHx1,
  # on its M2 strap), one or two new pins in each 25-minute attempt, and 377 spacing markers never cleared.
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { SIGNAL CLOCK } && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  note "wires removed from $destroyed nets, routed again from their guides"

  # In the search and repair passes a worker takes a pin from the end of an existing wire inside its box, and
  # stops with DRT-1231 when none of the pin's access points lies inside the box. This hits nets that the
  # change did not touch. Their wires are removed, so that they are routed from their guides like the changed
  # nets, and the route runs again. Each attempt is a session of its own, since the router keeps its own copy
  # of the design between calls in one session and would not see the removed wires.
  set attempts $::env(ECO_ROUTE_ATTEMPTS)
  set access_nets {}
  for { set attempt 1 } { 1 } { incr attempt } {
    write_db $::env(RESULTS)/11_eco_placed.odb
    set log $::env(REPORTS)/11_eco_route_$attempt.log
    set ::env(ECO_STEP) route
    set failed [catch {
      exec /usr/bin/time -f "11_eco_route_$attempt: %e s, %M kB" -o $::env(REPORTS)/11_eco_route_$attempt.time \
        openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit [info script] > $log 2>@1
    }]
    note [read_dict $::env(REPORTS)/11_eco_route_$attempt.time]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_dict $log]]
    if { [llength $pins] == 0 || $attempt >= $attempts } {
      error "detailed route failed on attempt $attempt, see $log"
    }
    foreach { match name } $pins {
      set iterm [$block findITerm $name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "DRT-1231 names $name, which is no connected pin"
      }
      set net [$iterm getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend access_nets [$net getName]
      note "attempt $attempt: DRT-1231 at $name, so the wires of [$net getName] are removed and the route runs again"
    }
  }
  file delete $::env(RESULTS)/11_eco_placed.odb

  set markers [read_dict $::env(REPORTS)/11_eco_route.txt]
  note "detailed route attempts: $attempt\nrouter violations: $markers"
  write_dict [status_file] [dict create changed 1 missed $missed edits $edits added $added resized $resized \
    moved $moved removed $removed swapped $swapped faster $faster rerouted $destroyed access_nets $access_nets attempts $attempt \
    markers $markers report [join $::reports "\n\n"]]
  exit
}

# One attempt of the detailed route on the changed database. The router's own checks decide, and the stage
# fails on any marker left or any net left open.
if { $step == "route" } {
  load_corners 11_eco_placed.odb slow
  set_wire_models
  file delete $::env(REPORTS)/11_eco_drc.rpt
  detailed_route -output_drc $::env(REPORTS)/11_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  set markers 0
  if { [file exists $::env(REPORTS)/11_eco_drc.rpt] } {
    set channel [open $::env(REPORTS)/11_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  write_dict $::env(REPORTS)/11_eco_route.txt $markers
  puts "router violations $markers\n[design_figures]"
  if { $markers > 0 } {
    error "$markers router violations remain"
  }
  if { ![design_is_routed] } {
    error "unrouted nets remain"
  }
  write_db $::env(RESULTS)/11_eco.odb
  exit
}

# What the stage changed, and each mode at each corner before and after. The stage fails on a missed target.
if { $step == "report" } {
  set status [read_dict [status_file]]
  set after_database [expr { [dict get $status changed] ? "11_eco" : "10_route" }]
  set lines [list [format "%-6s %-8s %13s %13s %12s %12s %7s %7s %7s %7s %6s %6s" mode corner setup_before setup_after \
    hold_before hold_after short_b short_a slew_b slew_a cap_b cap_a]]
  set failed {}
  foreach mode { func shift } {
    set before [read_dict [figures_file 10_route $mode]]
    set after [read_dict [figures_file $after_database $mode]]
    foreach corner $corners {
      set b [dict get $before $corner]
      set a [dict get $after $corner]
      lappend lines [format "%-6s %-8s %13.1f %13.1f %12.1f %12.1f %7d %7d %7d %7d %6d %6d" $mode $corner \
        [dict get $b setup] [dict get $a setup] [dict get $b hold] [dict get $a hold] [dict get $b short] [dict get $a short] \
        [dict get $b slew_over] [dict get $a slew_over] [dict get $b capacitance_over] [dict get $a capacitance_over]]
      if { [dict get $a setup] < $setup_target || [dict get $a hold] < $hold_target
        || [dict get $a slew_over] > 0 || [dict get $a capacitance_over] > 0 } {
        lappend failed "$mode $corner"
      }
    }
  }
  set text [list [dict get $status report] "slack in ps of each mode and corner before and after, endpoints short of the hold target, and pins over their slew or capacitance limit\n[join $lines "\n"]"]
  if { [llength $failed] > 0 } {
    lappend text "target missed after the stage: [join $failed {, }]"
  } else {
    lappend text "every mode and corner meets the targets"
  }
  report_to 11_eco.txt [join $text "\n\n"]
  if { [llength $failed] > 0 } {
    error "target missed after the stage: [join $failed {, }]"
  }
  exit
}

error "unknown ECO_STEP $step"
