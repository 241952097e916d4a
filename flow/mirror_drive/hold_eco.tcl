# Mirror-drive top hold repair on the extracted ECO routes

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]

# Extract the ECO's routes in a session of their own
# The router rejects the wires that extraction leaves in memory (DRT-1010), so
# this session writes the SPEF and the repair session reads it.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  read_db [file join $build_dir 6_3_eco.odb]
  write_kit_spefs [file join $build_dir 6_3_eco]
  exit
}

open_tree_stage [file join $build_dir 6_3_eco.odb]
set_dont_use $kit_dont_use

# Read each corner's parasitics of the ECO's routes
estimate_parasitics -placement
read_spef -corner slow [file join $build_dir 6_3_eco_slow.spef]
read_spef -corner fast [file join $build_dir 6_3_eco_fast.spef]
report_stage_timing 6_4_extracted
report_stage_electrical 6_4_extracted

# Note the cells and their masters before the repair
set before [dict create]
foreach inst [[block_db] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Buffer the SRAM outputs whose extracted load comes near their limit
# The SRAM views give max_capacitance on each output bus, and OpenSTA does not
# carry a bus's limit to its bits, so repair_design never sees those limits and
# one 187 um output net ended 0.08 fF over its 64 fF. Each SRAM output net whose
# slow-corner load, read from the extracted routes, is over macro_output_cap_fraction
# of its bus's limit gets a buffer at the SRAM pin that drives all its loads.
# Both settings stay in this stage, so that a change to them reruns it alone.
set macro_output_cap_fraction 0.9
set macro_output_buffer sg13g2_buf_4
proc macro_output_cap_limits {macro} {
  set handle [open [kit_macro_liberty $macro slow]]
  set text [read $handle]
  close $handle
  set limits [dict create]
  foreach {all bus group} [regexp -all -inline {bus\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)} $text] {
    if {[regexp {direction\s*:\s*output\s*;} $group] &&
        [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $group -> limit]} {
      dict set limits $bus $limit
    }
  }
  if {![dict size $limits]} {
    error "no output bus with max_capacitance read from the slow view of $macro"
  }
  return $limits
}
set macro_output_buffers 0
set slow_scene [sta::find_scene slow]
foreach macro $macros {
  set limits [macro_output_cap_limits $macro]
  foreach inst [[block_db] getInsts] {
    if {[[$inst getMaster] getName] ne $macro} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(\w+)\[\d+\]$} $pin_name -> bus] || ![dict exists $limits $bus]} {
        continue
      }
      set limit [expr {[dict get $limits $bus] * 1e-12}]
      set load [[get_nets [$net getName]] capacitance $slow_scene max]
      if {$load <= $macro_output_cap_fraction * $limit} {
        continue
      }
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr macro_output_buffers
      insert_buffer -net [$net getName] -buffer_cell $macro_output_buffer -location [list $x $y] \
        -buffer_name macro_out_buf$macro_output_buffers -net_name macro_out_net$macro_output_buffers
      puts [format "Hold ECO: buffered %s/%s, %.2f fF against %.1f fF" \
        [$inst getName] $pin_name [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
  }
}
puts "Hold ECO: $macro_output_buffers SRAM outputs buffered"

# Repair slew and load again, then hold at both corners
# The ECO's reroute moves coupling onto nets that it did not touch, which took
# one SRAM output a fraction over its load limit.
# As in the ECO before, the nets that the repair changes are estimated at the fast
# corner with Metal4's resistance and Metal5's capacitance at the fast SPEF's
# scale, so that the repair does not count on wire delay that the reroute drops.
# On a routed database the repair estimates them from their global routes, so
# every layer takes those values too.
set fast_wire_resistance 6.31424e-4
set fast_wire_capacitance [expr {8.57431e-5 * [dict get $kit_rc_scale fast]}]
set_wire_rc -signal -corner fast -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -corner fast -layer $layer -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
}
global_route -start_incremental
repair_with_scan_enable_free $scan_enable_port 0 {
  repair_with_scan_enable_free $test_mode_port 0 {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    repair_timing -hold -hold_margin $routed_hold_margin
  }
}
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 3 \
  > [file join $report_dir 6_4_repaired.fast_hold_paths.txt]
puts [format "Hold ECO: worst fast hold %.3f ns before the reroute" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that no routed neighbour moves.
set changed_cells {}
set locked {}
foreach inst [[block_db] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets of the new and resized cells
set changed_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed_nets} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Hold ECO: [llength $changed_cells] cells added or resized, [llength $changed_nets] nets unrouted"

# Route the changed nets again and repair antennas
# The global route of a few new nets can overflow Metal1 pin access by a track or
# two (GRT-0116), which the detailed router clears. Congestion is allowed here and
# in the antenna repair's own global route, or the router refuses the guides
# (DRT-0352). Any violation that the router leaves stops the stage instead.
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir 6_4_hold.congestion.rpt]
global_connect
set_routing_layers -signal Metal1-$max_routing_layer -clock $clock_layers
set drc_report [file join $report_dir 6_4_hold.drc.rpt]
set route_args [list -verbose 1 -output_drc $drc_report]
detailed_route {*}$route_args

# Put diodes on every net near its antenna limit, and route again while any are added
# OpenROAD leaves out the SRAMs' own pin metal, which the kit's deck counts, so
# an SRAM input's ratio reads up to about 21 points low. The repair therefore
# works to a margin on the routed wires, and the check then runs without one.
proc antenna_cell_count {} {
  set count 0
  foreach inst [[block_db] getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set diodes [antenna_cell_count]
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $routed_antenna_margin -allow_congestion
  set added [expr {[antenna_cell_count] - $diodes}]
  puts "Antenna round $round: $added diodes added"
  if {!$added} {
    break
  }
  check_placement -verbose
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file [file join $report_dir 6_4_hold.antenna.rpt]]
set handle [open $drc_report]
set text [read $handle]
close $handle
set router_violations [regexp -all -line {^\s*violation type:} $text]
if {!$router_violations && [string trim $text] ne ""} {
  error "$drc_report lists no violation type that could be read"
}
puts "Hold ECO: $router_violations router violations, $antennas antenna violations"
if {$router_violations} {
  error "6_4_hold: $router_violations router violations, see $drc_report"
}
report_hold_buffers 6_4_hold
save_stage 6_4_hold

# Extract the new routes and time them at both corners
# The database is written first, since extraction drops the router's patches.
write_kit_spefs [file join $build_dir 6_4_hold]
read_spef -corner slow [file join $build_dir 6_4_hold_slow.spef]
read_spef -corner fast [file join $build_dir 6_4_hold_fast.spef]
report_stage_timing 6_4_hold
report_stage_electrical 6_4_hold
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 3 \
  > [file join $report_dir 6_4_hold.fast_hold_paths.txt]

# Stop when extracted hold at the fast corner is under the margin
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold < $hold_margin} {
  error [format "6_4_hold: fast hold %.3f ns after the reroute, under the %.3f ns margin" $hold $hold_margin]
}
puts [format "Hold ECO: fast hold %.3f ns after the reroute, margin %.3f ns" $hold $hold_margin]
