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
