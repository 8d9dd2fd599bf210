source [file join [file dirname [info script]] .. flow setup.tcl]

set step $::env(ECO_STEP)
read_technology
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# the database as DEF, whose sections the base's digest hashes
if { $step == "def" } {
  write_def $::env(ECO_DEF)
  exit
}

if { $step != "apply" } {
  error "unknown ECO_STEP $step"
}

# The database keeps the brackets of flattened names escaped, and the netlist writer drops the escapes.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net == "NULL" } {
    set net [$::block findNet $name]
  }
  if { $net == "NULL" } {
    error "no net $name"
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst == "NULL" } {
    set inst [$::block findInst $name]
  }
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

# every net whose pins change, with the pins that each connection moves
set touched {}
set made {}
set moved 0

proc eco_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::made $name {}
  dict set ::touched $name {}
}

proc eco_connect { inst_name pin net_name } {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "$inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  # Spares and their tie nets are dont_touch, which also bars a connection. They are held again after it.
  set held {}
  foreach object [list $inst $net $old] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old != "NULL" } {
    if { $old == $net } {
      error "$inst_name/$pin is on $net_name already"
    }
    dict set ::touched [$old getName] {}
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set ::touched [$net getName] {}
  incr ::moved
}

set cells_before [llength [$block getInsts]]
set masters_before [lmap inst [$block getInsts] { [$inst getMaster] getName }]
source $::env(ECO_EDITS)

# connections only: no cell is added, removed, resized or moved
if { [llength [$block getInsts]] != $cells_before
  || [lmap inst [$block getInsts] { [$inst getMaster] getName }] != $masters_before } {
  error "the edits changed the cells"
}
foreach name [dict keys $made] {
  if { [llength [[$block findNet $name] getITerms]] < 2 } {
    error "new net $name has fewer than two pins"
  }
}

set lines {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { [$net getSigType] ni { SIGNAL CLOCK } } {
    error "the edits touch $name, a [$net getSigType] net"
  }
  lappend lines $name
}
set channel [open $::env(ECO_NETS) w]
puts $channel [join $lines "\n"]
close $channel
puts "connections made: $moved"
puts "new nets: [dict size $made]"
puts "nets touched: [llength $lines]"
write_db $::env(ECO_OUTPUT)
