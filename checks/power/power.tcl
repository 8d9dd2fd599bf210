# usage: ODB=database SDC=file FULL_VCD=file IDLE_VCD=file SCOPE=dump scope PERIOD_NS=simulated core_clk period
# openroad -exit -no_init checks/power/power.tcl, with SPEF=parasitics (optional), IDLE_MAX_PCT=15, IDLE_MAX_MW=1.5
# and FULL_MAX_MW=42.8 by default, and REPORTS=folder for the full reports

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

foreach name {ODB SDC FULL_VCD IDLE_VCD SCOPE PERIOD_NS REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach name {ODB SDC FULL_VCD IDLE_VCD} {
  if {![file exists $::env($name)]} {
    fail "missing $::env($name)"
  }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    fail "missing $spef"
  }
}
set limit 15
if {[info exists ::env(IDLE_MAX_PCT)]} {
  set limit $::env(IDLE_MAX_PCT)
}
if {![string is double -strict $limit]} {
  fail "limit '$limit' is not a number"
}

# the specification's power aims, on the design's standard cells without the spares
set idle_max 1.5
set full_max 42.8
if {[info exists ::env(IDLE_MAX_MW)]} {
  set idle_max $::env(IDLE_MAX_MW)
}
if {[info exists ::env(FULL_MAX_MW)]} {
  set full_max $::env(FULL_MAX_MW)
}
foreach value [list $idle_max $full_max] {
  if {![string is double -strict $value]} {
    fail "power aim '$value' is not a number"
  }
}
set kit /opt/orfs/flow/platforms/asap7
set views $kit/lib/NLDM

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(ODB)"
}

# flavours in use, by master name
set flavour_names {R RVT L LVT SL SLVT}
set flavours {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
}
foreach master $masters {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    set flavour [dict get $flavour_names $suffix]
    if {$flavour ni $flavours} {
      lappend flavours $flavour
    }
  }
}

# typical views of every flavour in use, and the banks' only view
foreach flavour [lsort $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $views/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] typical views of $group $flavour in $views"
    }
    read_liberty [lindex $found 0]
  }
}
if {![file exists $views/fakeram_256x128.lib]} {
  fail "missing $views/fakeram_256x128.lib"
}

# The banks are read from a copy of their view with a second arc to rd_out, from ce_in and with the clock arc's tables,
# because OpenSTA carries no activity over the clock-to-output arc of a cell without a sequential model, and the dump's
# read data would otherwise stop at the bank outputs. The slews stay as they were.
set file [open $views/fakeram_256x128.lib]
set liberty [read $file]
close $file
set bus [string first "bus(rd_out)" $liberty]
if {$bus < 0} {
  fail "no rd_out bus in $views/fakeram_256x128.lib"
}
set arc_start [string first "timing()" $liberty $bus]
if {$arc_start < 0} {
  fail "no timing group on rd_out in $views/fakeram_256x128.lib"
}
set arc_end -1
set depth 0
for {set i [string first "\{" $liberty $arc_start]} {$i < [string length $liberty]} {incr i} {
  set character [string index $liberty $i]
  if {$character eq "\{"} {
    incr depth
  } elseif {$character eq "\}"} {
    incr depth -1
    if {$depth == 0} {
      set arc_end $i
      break
    }
  }
}
if {$arc_end < 0} {
  fail "the timing group of rd_out in $views/fakeram_256x128.lib does not end"
}
set arc [string range $liberty $arc_start $arc_end]
if {![regsub {related_pin\s*:\s*"clk"\s*;} $arc {related_pin : "ce_in" ;} arc]
    || ![regsub {timing_type\s*:\s*rising_edge\s*;} $arc {timing_type : combinational ;} arc]} {
  fail "the first arc of rd_out in $views/fakeram_256x128.lib is not a rising_edge arc from clk"
}
set bank_view $::env(REPORTS)/fakeram_256x128_power.lib
set file [open $bank_view w]
puts -nonewline $file [string replace $liberty $arc_end $arc_end "\}\n        $arc"]
close $file
read_liberty $bank_view
puts "POWER views: typical corner of [join [lsort $flavours] {, }], and fakeram_256x128.lib with an arc from ce_in to rd_out"

# every master with signal pins needs a Liberty cell, or its power would be left out unseen
foreach master $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */[$master getName]] eq ""} {
    fail "no Liberty cell for [$master getName]"
  }
}

# a clock tree is built once a buffer or inverter hangs on a clock port's net
set tree_cells 0
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  puts "POWER clocks propagated through the tree ($tree_cells buffers and inverters on the clock ports' nets)"
} else {
  puts "POWER clocks ideal: no clock tree in the database, so the clock power and the ratio are indicative only"
}

# the simulation must have run core_clk at the SDC's period
set period [get_property [get_clocks core_clk] period]
set simulated [expr {$::env(PERIOD_NS) * 1000.0}]
if {abs($simulated - $period) > 0.01 * $period} {
  fail "core_clk simulated at $simulated ps, the SDC's period is $period ps"
}

if {$spef ne ""} {
  read_spef $spef
  puts "POWER parasitics: $spef"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics: no SPEF given, so wires are estimated from placement by the platform's layer RC"
}

set banks {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  fail "[llength $banks] banks found, 8 expected"
}
set pins [get_pins -hierarchical *]
set drivers [get_pins -hierarchical * -filter "direction == output"]
set ports {}
foreach port [get_ports *] {
  lappend ports [sta::get_port_pin $port]
}
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
if {[llength $bank_outputs] != 8 * 128} {
  fail "[llength $bank_outputs] bank outputs found, [expr {8 * 128}] expected"
}
set bank_loads [get_pins -of_objects [get_nets -of_objects $bank_outputs] -filter "direction == input"]
set scene [sta::cmd_scene]
set hold_buffers [get_cells -quiet hold*]
set spares [get_cells -quiet spare_*]
# spares that a metal-only change has put to use count with the design
if { [info exists ::env(SPARES_USED)] && $::env(SPARES_USED) != "" } {
  set channel [open $::env(SPARES_USED)]
  set used [split [string trim [read $channel]] "\n"]
  close $channel
  set spares [lmap cell $spares { expr { [get_full_name $cell] in $used ? [continue] : $cell } }]
  puts "POWER spares used by the change, counted with the design: [llength $used]"
}

# one window: activity from its dump, then the power of all cells, the banks and the standard cells in mW
proc window_power {name vcd} {
  global banks pins drivers ports bank_outputs bank_loads scene hold_buffers spares

  # Every annotation is cleared before a dump is read, since a pin that the dump leaves out would keep the activity of
  # the window before.
  foreach pin [concat $pins $ports] {
    sta::unset_power_pin_activity $pin
  }
  read_vcd -scope $::env(SCOPE) $vcd
  report_power > $::env(REPORTS)/power_$name.txt
  report_activity_annotation -report_unannotated > $::env(REPORTS)/unannotated_$name.txt

  # pins that read_vcd annotated
  set file [open $::env(REPORTS)/unannotated_$name.txt]
  set annotation [read $file]
  close $file
  if {![regexp {vcd +([0-9]+)} $annotation -> dumped] || ![regexp {unannotated +([0-9]+)} $annotation -> left]} {
    fail "no annotation counts from report_activity_annotation in the $name window"
  }
  puts "POWER $name annotation: $dumped of [expr {$dumped + $left}] pins and ports from the dump by report_activity_annotation"

  # origin of each pin's activity: the dump, the SDC's clock on the ideal or root clock nets, a constant
  set counts [dict create]
  set unknown {}
  foreach pin $pins {
    set origin [lindex [get_property $pin activity] 2]
    dict incr counts $origin
    if {$origin eq "unknown"} {
      lappend unknown [get_full_name $pin]
    }
  }
  set total [llength $pins]
  set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  set share [expr {100.0 * $annotated / $total}]
  set origins {}
  foreach origin [lsort [dict keys $counts]] {
    lappend origins "$origin [dict get $counts $origin]"
  }
  puts [format "POWER %s activity: %.2f%% of %d pins from the dump (%s)" $name $share $total [join $origins {, }]]
  if {$share < 95.0} {
    puts [format "POWER warning: only %.2f%% of the pins in the %s window have activity from the dump" $share $name]
  }
  set counts [dict create vcd 0]
  foreach pin $drivers {
    dict incr counts [lindex [get_property $pin activity] 2]
  }
  set origins {}
  foreach origin [lsort [dict keys $counts]] {
    lappend origins "$origin [dict get $counts $origin]"
  }
  puts "POWER $name nets: [dict get $counts vcd] of [llength $drivers] driving cell outputs from the dump ([join $origins {, }])"

  # read data of every bank from the dump, and at every input that it drives
  set outputs_dumped 0
  foreach pin $bank_outputs {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr outputs_dumped
    }
  }
  set loads_known 0
  foreach pin $bank_loads {
    if {[lindex [get_property $pin activity] 2] ne "unknown"} {
      incr loads_known
    }
  }
  puts "POWER $name banks: $outputs_dumped of [llength $bank_outputs] outputs with activity from the dump,\
    $loads_known of [llength $bank_loads] inputs on their nets with activity"
  if {$outputs_dumped < [llength $bank_outputs] || $loads_known < [llength $bank_loads]} {
    fail "the $name window leaves [expr {[llength $bank_outputs] - $outputs_dumped}] bank outputs without activity from the dump\
      and [expr {[llength $bank_loads] - $loads_known}] inputs on their nets without activity"
  }
  if {[llength $unknown] > 0} {
    fail "the $name window leaves [llength $unknown] pins without activity, such as [lrange $unknown 0 4]"
  }

  lassign [sta::design_power $scene] internal switching leakage all
  lassign [lrange [sta::design_power $scene] 4 end] \
    sequential(internal) sequential(switching) sequential(leakage) sequential(total) \
    combinational(internal) combinational(switching) combinational(leakage) combinational(total) \
    clock(internal) clock(switching) clock(leakage) clock(total) \
    macro(internal) macro(switching) macro(leakage) macro(total)
  set bank_power 0.0
  foreach bank $banks {
    set bank_power [expr {$bank_power + [lindex [sta::instance_power $bank $scene] 3]}]
  }
  set cells [expr {$all - $bank_power}]
  set hold_power 0.0
  foreach cell $hold_buffers {
    set hold_power [expr {$hold_power + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  puts [format "POWER %s hold buffers: %d cells, %.3f mW" $name [llength $hold_buffers] [expr {$hold_power * 1e3}]]
  set spare_power 0.0
  foreach cell $spares {
    set spare_power [expr {$spare_power + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  puts [format "POWER %s spares: %d cells, %.3f mW (the clock buffers that reach them count with the design)" \
    $name [llength $spares] [expr {$spare_power * 1e3}]]
  puts [format "POWER %s: %.3f mW in all, banks %.3f mW, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f)" \
    $name [expr {$all * 1e3}] [expr {$bank_power * 1e3}] [expr {$cells * 1e3}] [expr {$sequential(total) * 1e3}] \
    [expr {$combinational(total) * 1e3}] [expr {$clock(total) * 1e3}] [expr {($leakage - $macro(leakage)) * 1e3}]]
  if {abs($macro(total) - $bank_power) > 1e-3 * $all} {
    puts [format "POWER warning: the macro group (%.3f mW) is not the banks' power" [expr {$macro(total) * 1e3}]]
  }
  return [list $cells $spare_power]
}

lassign [window_power full $::env(FULL_VCD)] full full_spares
lassign [window_power idle $::env(IDLE_VCD)] idle idle_spares
if {$full <= 0.0} {
  fail "no standard-cell power at full load"
}
set ratio [expr {100.0 * $idle / $full}]
puts [format "POWER idle against full load: %.2f%% of the standard-cell power, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
  fail [format "idle at %.2f%% of full load, above %s%%" $ratio $limit]
}
set idle_design [expr {($idle - $idle_spares) * 1e3}]
set full_design [expr {($full - $full_spares) * 1e3}]
puts [format "POWER design without the spares: idle %.3f mW (aim at most %s), full load %.3f mW (aim at most %s)" \
  $idle_design $idle_max $full_design $full_max]
if {$idle_design > $idle_max || $full_design > $full_max} {
  fail [format "the design's standard cells draw %.3f mW idle and %.3f mW at full load, aims %s and %s mW" \
    $idle_design $full_design $idle_max $full_max]
}
puts [format "POWER PASS idle %.3f mW, full load %.3f mW, ratio %.2f%%; without the spares %.3f and %.3f mW" \
  [expr {$idle * 1e3}] [expr {$full * 1e3}] $ratio $idle_design $full_design]
