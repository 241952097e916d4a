# ECO stage helpers

# Note the cells at the stage's start, with their masters and places
# Fill cells are left out, since the final stage fills again.
proc note_start_cells {} {
  set ::start_cells [dict create]
  foreach inst [[block_db] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
}

# Stop when a cell of the start was removed, resized or moved
proc check_start_cells {} {
  set changed 0
  dict for {name entry} $::start_cells {
    set inst [[block_db] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $entry 0] ||
        [$inst getLocation] ne [lindex $entry 1]} {
      puts "ECO: start cell $name changed"
      incr changed
    }
  }
  if {$changed} {
    error "ECO: $changed cells of the start were removed, resized or moved"
  }
  set added 0
  foreach inst [[block_db] getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getName] ni $::fill_cells} {
      incr added
    }
  }
  puts "ECO: $added cells added to the stage's start, every start cell kept"
}

# Legalize the new cells alone, with every cell of the start locked
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[block_db] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets on the pins of cells that the start does not have
proc changed_nets {} {
  set nets {}
  foreach inst [[block_db] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc antenna_cell_count {} {
  set count 0
  foreach inst [[block_db] getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      incr count
    }
  }
  return $count
}

# Route changed nets again, with diodes where they come near the antenna limit
# The nets lose their wires and the router connects them again. The global route
# must have been started before the first new net. Congestion is allowed, since a
# few new nets can overflow Metal1 pin access that the detailed router clears,
# and any violation that the router leaves stops the stage.
proc route_changed_nets {stage nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $nets] nets to route"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $::report_dir $stage.congestion.rpt]
  global_connect
  set_routing_layers -signal Metal1-$::max_routing_layer -clock $::clock_layers
  set drc_report [file join $::report_dir $stage.drc.rpt]
  set route_args [list -verbose 1 -output_drc $drc_report]
  detailed_route {*}$route_args

  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    set diodes [antenna_cell_count]
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::routed_antenna_margin -allow_congestion
    set added [expr {[antenna_cell_count] - $diodes}]
    puts "Antenna round $round: $added diodes added"
    if {!$added} {
      break
    }
    check_placement -verbose
    detailed_route {*}$route_args
  }

  set antennas [check_antennas -report_file [file join $::report_dir $stage.antenna.rpt]]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "$drc_report lists no violation type that could be read"
  }
  puts "ECO: $violations router violations, $antennas antenna violations"
  if {$violations} {
    error "$stage: $violations router violations, see $drc_report"
  }
}

# The pins of a net, as a sorted list of instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Whether every pin of a list is also in a second list
proc pins_within {pins start} {
  foreach pin $pins {
    if {$pin ni $start} {
      return 0
    }
  }
  return 1
}

# Hold the release 1.1 nets that the ECO does not touch
# The release 1.1 top's final database is read into a database of its own. Each
# signal net of the design that has the same name and no pin that it lacks there
# is marked as not to be touched, so that a repair neither buffers nor reroutes
# it. A net that has only lost loads drives less than it did in release 1.1.
# The nets that the ECO adds, and the release 1.1 nets that its new pins load or
# drive, stay open to the repair. release_start_nets takes the marks off again.
proc hold_start_nets {start_db stage} {
  set frozen [odb::dbDatabase_create]
  odb::read_db $frozen $start_db
  set start_pins [dict create]
  foreach net [[[$frozen getChip] getBlock] getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [net_pins $net]
    }
  }
  odb::dbDatabase_destroy $frozen
  set ::held_nets {}
  set open {}
  foreach net [[block_db] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [pins_within [net_pins $net] [dict get $start_pins $name]]} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::held_nets $net
      }
    } elseif {[dict exists $start_pins $name]} {
      lappend open "start $name"
    } else {
      lappend open "new $name"
    }
  }
  set handle [open [file join $::report_dir $stage.open_nets.txt] w]
  puts $handle [join [lsort $open] "\n"]
  close $handle
  puts "ECO: [llength $::held_nets] release 1.1 nets held from repair,\
    [llength [lsearch -all $open {start *}]] release 1.1 nets with new pins and\
    [llength [lsearch -all $open {new *}]] new nets open to it"
}

proc release_start_nets {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set ::held_nets {}
}

# The names of the cells in the design, as a dict
proc cell_names {} {
  set names [dict create]
  foreach inst [[block_db] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# List the cells that a repair added, with each net on their pins
# A net is marked "release 1.1" where the release 1.1 top has a net of its
# name; with the other nets held, such a net is one that the ECO's pins load.
proc report_repair_cells {stage before start_db} {
  set frozen [odb::dbDatabase_create]
  odb::read_db $frozen $start_db
  set frozen_block [[$frozen getChip] getBlock]
  set lines {}
  set on_start 0
  foreach inst [[block_db] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [[$inst getMaster] getName] in $::fill_cells} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$frozen_block findNet [$net getName]] ne "NULL"} {
        lappend nets "[[$iterm getMTerm] getName]=[$net getName] (release 1.1)"
        incr on_start
      } else {
        lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    lappend lines "$name [[$inst getMaster] getName] [join $nets {, }]"
  }
  odb::dbDatabase_destroy $frozen
  set handle [open [file join $::report_dir $stage.repair_cells.txt] w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "ECO: [llength $lines] cells added by the repair, $on_start of their pins on release 1.1 nets"
}
