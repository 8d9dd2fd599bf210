source [file join [file dirname [info script]] backend.tcl]

# endpoint slacks and register clock arrivals of one corner from one parasitics source, for flow/correlate.py
set corner $::env(CORNER)
set source $::env(PARASITICS)
load_corners $::env(STAGE).odb $corner
set_wire_models
set_supply_layers
read_mode func
switch $source {
  placement { estimate_parasitics -placement }
  global_routing {
    if { ![grt::have_routes] } {
      error "$::env(STAGE).odb has no global routes"
    }
    estimate_parasitics -global_routing
  }
  extraction { read_spef $::env(RESULTS)/final.spef }
  default { error "unknown parasitics source $source" }
}

set arrivals {}
foreach clock [all_clocks] {
  dict for { pin corners } [lindex [::clock_arrival::measure [get_name $clock]] 1] {
    dict set arrivals [get_full_name [$pin instance]] [list [get_name $clock] [expr { [dict get $corners $corner] * 1e12 }]]
  }
}
set banks [lmap bank [bank_instances] { $bank getName }]
foreach bank $banks {
  dict set arrivals $bank [list core_clk [dict get [pin_latency [get_pins $bank/clk]] $corner]]
}

# endpoint class from the pin and its cell
proc endpoint_class { pin instance clock } {
  set name [get_property $pin lib_pin_name]
  if { [lsearch -exact $::banks $instance] >= 0 } {
    return bank
  }
  switch -glob $name {
    SI { return scan }
    SE { return scan_enable }
    ENA { return gate }
    D { return [expr { $clock == "cfg_clk" ? "data_cfg" : "data_core" }] }
  }
  return other
}

set channel [open $::env(REPORTS)/correlate_${source}_$corner.tsv w]
puts $channel [join { endpoint class clock clock_arrival hold_slack setup_slack } "\t"]
set pins [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]]
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if { [get_property $pin direction] == "input" && [get_property $pin lib_pin_name] != "clk" } {
      lappend pins $pin
    }
  }
}
foreach pin $pins {
  set instance [get_full_name [$pin instance]]
  lassign [expr { [dict exists $arrivals $instance] ? [dict get $arrivals $instance] : {none 0} }] clock arrival
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if { ![string is double -strict $hold] || ![string is double -strict $setup] } {
    continue
  }
  puts $channel [join [list [get_full_name $pin] [endpoint_class $pin $instance $clock] $clock \
    [format %.2f $arrival] [format %.2f $hold] [format %.2f $setup]] "\t"]
}
foreach clock [all_clocks] {
  set mean [dict get [lindex [::clock_arrival::measure [get_name $clock]] 2] $corner]
  puts $channel [join [list [get_name $clock] mean_arrival [get_name $clock] [format %.2f [expr { $mean * 1e12 }]] 0 0] "\t"]
}
close $channel
