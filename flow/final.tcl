source [file join [file dirname [info script]] backend.tcl]

set step $::env(FINAL_STEP)

# fill, checks, database, netlists and parasitics
if { $step == "fill" } {
  load_corners 11_eco.odb slow
  set_wire_models

  # The decap cells of the platform's list are left out: placed after routing, they can break spacing to
  # the wires, and the plain fillers close every row alike.
  set fillers [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
  filler_placement $fillers
  global_connect
  check_placement -verbose
  foreach net { VDD VSS } {
    check_power_grid -net $net
  }
  report_to final.txt [design_figures]

  # The database and the DEF are written before extraction, which drops the router's patches.
  write_db $::env(RESULTS)/final.odb
  write_def $::env(RESULTS)/final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(RESULTS)/final.v
  write_verilog -include_pwr_gnd $::env(RESULTS)/final_power.v

  # ASAP7 has one set of extraction rules, so every corner reads this one SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS)/final.spef
  exit
}

# timing of one mode at one corner, read from the extracted parasitics
if { $step == "timing" } {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  load_corners final.odb $corner
  set_wire_models
  set_supply_layers
  read_spef $::env(RESULTS)/final.spef
  read_mode $mode
  set reports [list "$mode at $corner" [slack_table $corner] [clock_latencies] [captured {
    report_clock_skew -setup
    report_clock_skew -hold
  }] [clock_pin_slews $corner]]
  # the banks' clock against their launching registers, and the skew between the two clock pins that the
  # crossings tolerate, in the mode whose paths set them
  if { $mode == "func" } {
    lappend reports "bank clocks against the registers that launch into them\n[bank_clock_table [bank_clock_relation [bank_launchers]]]"
    set slacks {}
    foreach { from to } { core_clk cfg_clk cfg_clk core_clk } {
      foreach side { max min } {
        set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side] 0]
        if { $path == "" } {
          error "no $side path from $from to $to"
        }
        dict set slacks $from $side [get_property $path slack]
      }
    }
    set later [expr { min([dict get $slacks core_clk min], [dict get $slacks cfg_clk max]) }]
    set earlier [expr { min([dict get $slacks core_clk max], [dict get $slacks cfg_clk min]) }]
    lappend reports [format "crossings at %s: core_clk to cfg_clk setup %.1f hold %.1f ps, cfg_clk to core_clk setup %.1f hold %.1f ps\ncfg_clk pin may arrive up to %.1f ps later or %.1f ps earlier than core_clk's" \
      $corner [dict get $slacks core_clk max] [dict get $slacks core_clk min] [dict get $slacks cfg_clk max] \
      [dict get $slacks cfg_clk min] $later $earlier]
  }
  lappend reports [captured {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -fields { fanout cap slew } -digits 1
    report_checks -path_delay min -fields { fanout cap slew } -digits 1
  }]
  if { $corner == "typical" } {
    lappend reports "power without an activity file, the timer's default activity" [captured {
      report_power
    }]
  }
  report_to final_${mode}_$corner.txt [join $reports "\n\n"] 0
  puts [join [lrange $reports 0 1] "\n\n"]
  exit
}

# layout picture of the routed block
if { $step == "image" } {
  read_db $::env(RESULTS)/final.odb
  gui::set_display_controls "Layers/*" visible true
  foreach layer { M8 M9 V7 V8 } {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set die [[ord::get_db_block] getDieArea]
  save_image -resolution 0.2 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    [file normalize $::env(REPORTS)/final.png]
  exit
}

# GDS by KLayout as ORFS streams it. The technology file's LEF paths count from the DEF's folder, so a
# run-time copy is written for the results folder.
if { $step == "gds" } {
  set technology $::env(RESULTS)/final.lyt
  set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
  exec $python $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template $::env(KLAYOUT_TECH_FILE) \
    --output $technology \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::env(RESULTS)
  set log [exec klayout -zz \
    -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$::env(RESULTS)/final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$::env(RESULTS)/final.gds \
    -rd tech_file=$technology \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py 2>@1]
  report_to final_gds.txt $log 0
  foreach line [split $log "\n"] {
    if { [regexp -nocase {error|warning.*(via|lef)} $line] && ![string match "*GDS_ALLOW_EMPTY*" $line] } {
      error "streaming: $line"
    }
  }
  puts "streamed $::env(RESULTS)/final.gds"
  exit
}

error "unknown FINAL_STEP $step"
