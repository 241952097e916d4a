# Mirror-drive top hold repair on the extracted ECO routes

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]

# Pick the round's input and output
# The stage runs two rounds. The first works on the ECO's routes, and the second
# repairs again on the first round's extracted routes, because a buffer that the
# first round puts on a long net can route faster than its estimate and take a
# hold margin with it. Only the second round stops on the margin.
set hold_in $::env(HOLD_IN)
set hold_out $::env(HOLD_OUT)
set last_round [expr {$::env(HOLD_LAST) eq "1"}]

# Extract the input routes in a session of their own
# The router rejects the wires that extraction leaves in memory (DRT-1010), so
# this session writes the SPEF and the repair session reads it.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  read_db [file join $build_dir $hold_in.odb]
  write_kit_spefs [file join $build_dir $hold_in]
  exit
}

open_tree_stage [file join $build_dir $hold_in.odb]
set_dont_use $kit_dont_use

# Read each corner's parasitics of the ECO's routes
estimate_parasitics -placement
read_spef -corner slow [file join $build_dir ${hold_in}_slow.spef]
read_spef -corner fast [file join $build_dir ${hold_in}_fast.spef]
report_stage_timing ${hold_out}_extracted
report_stage_electrical ${hold_out}_extracted

# Note the cells and their masters before the repair
set before [dict create]
foreach inst [[block_db] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Buffer the nets whose extracted load or slew comes near a Liberty limit
# repair_design estimates every net again from its global route, so it cannot see
# what the extraction shows, and OpenSTA does not carry an SRAM view's bus limits
# to the bits. Builds of the same commit ended 0.08 fF over an SRAM output's 64 fF
# and 0.1 ps over an SRAM address pin's 0.595 ns. So each driver whose slow-corner
# load is over limit_fraction of its pin's max_capacitance gets a buffer beside it
# for all its loads, and each SRAM input whose slew is over that share of its
# max_transition gets a buffer beside the pin. Both settings stay in this stage,
# so that a change to them reruns it alone.
set limit_fraction 0.85
set limit_buffer sg13g2_buf_4

# Read one attribute of every pin and bus of a Liberty file
proc liberty_pin_limits {path attribute} {
  set limits [dict create]
  set cell ""
  set groups {}
  set depth 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      lappend groups [list [expr {$depth + 1}] $name]
    } elseif {[llength $groups] && [regexp "^\\s*$attribute\\s*:\\s*\"?(\[0-9.eE+-\]+)\"?" $line -> value]} {
      dict set limits $cell/[lindex $groups end 1] $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    while {[llength $groups] && [lindex $groups end 0] > $depth} {
      set groups [lrange $groups 0 end-1]
    }
  }
  close $handle
  return $limits
}

# Find a pin's limit, or its bus's
proc pin_limit {limits cell pin} {
  if {[dict exists $limits $cell/$pin]} {
    return [dict get $limits $cell/$pin]
  }
  if {[regexp {^(.+)\[\d+\]$} $pin -> bus] && [dict exists $limits $cell/$bus]} {
    return [dict get $limits $cell/$bus]
  }
  return ""
}

set load_limits [liberty_pin_limits [kit_cell_liberty slow] max_capacitance]
set slew_limits [dict create]
foreach macro $macros {
  set load_limits [dict merge $load_limits [liberty_pin_limits [kit_macro_liberty $macro slow] max_capacitance]]
  set slew_limits [dict merge $slew_limits [liberty_pin_limits [kit_macro_liberty $macro slow] max_transition]]
}
if {![dict size $slew_limits] || [dict size $load_limits] < 10} {
  error "$hold_out: read [dict size $load_limits] load and [dict size $slew_limits] slew limits from the slow views"
}

# List the drivers and SRAM inputs near their limits
set slow_scene [sta::find_scene slow]
set heavy_drivers {}
set slow_inputs {}
foreach inst [[block_db] getInsts] {
  set cell [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set limit [pin_limit $load_limits $cell $pin]
      if {$limit eq ""} {
        continue
      }
      set value [expr {[[get_nets [$net getName]] capacitance $slow_scene max] * 1e12}]
      if {$value > $limit_fraction * $limit} {
        lappend heavy_drivers [list $iterm $value $limit]
      }
    } elseif {[$iterm isInputSignal]} {
      set limit [pin_limit $slew_limits $cell $pin]
      if {$limit eq ""} {
        continue
      }
      set sta_pin [get_pins [$inst getName]/$pin]
      if {[get_property $sta_pin is_clock]} {
        continue
      }
      set value [get_property $sta_pin slew_max]
      if {$value > $limit_fraction * $limit} {
        lappend slow_inputs [list $iterm $value $limit]
      }
    }
  }
}

# Put a buffer beside each of them
# The incremental global route must start first, or the new buffers' nets get no
# guides and stay partly unrouted, as the first build with these buffers showed.
global_route -start_incremental
proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set limit_buffers 0
foreach entry $heavy_drivers {
  lassign $entry iterm value limit
  incr limit_buffers
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell $limit_buffer -location [iterm_location $iterm] \
    -buffer_name limit_buf$limit_buffers -net_name limit_net$limit_buffers
  puts [format "Hold ECO: buffered the driver %s/%s, %.1f fF against %.1f fF" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$value * 1000}] [expr {$limit * 1000}]]
}
foreach entry $slow_inputs {
  lassign $entry iterm value limit
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  incr limit_buffers
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $name] -buffer_cell $limit_buffer \
    -location [iterm_location $iterm] -buffer_name limit_buf$limit_buffers -net_name limit_net$limit_buffers
  puts [format "Hold ECO: buffered the input %s, %.3f ns against %.3f ns" $name $value $limit]
}
puts "Hold ECO: [llength $heavy_drivers] drivers and [llength $slow_inputs] SRAM inputs buffered"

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
repair_with_scan_enable_free $scan_enable_port 0 {
  repair_with_scan_enable_free $test_mode_port 0 {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    repair_timing -hold -hold_margin $routed_hold_margin
  }
}
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 3 \
  > [file join $report_dir ${hold_out}_repaired.fast_hold_paths.txt]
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
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir $hold_out.congestion.rpt]
global_connect
set_routing_layers -signal Metal1-$max_routing_layer -clock $clock_layers
set drc_report [file join $report_dir $hold_out.drc.rpt]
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
set antennas [check_antennas -report_file [file join $report_dir $hold_out.antenna.rpt]]
set handle [open $drc_report]
set text [read $handle]
close $handle
set router_violations [regexp -all -line {^\s*violation type:} $text]
if {!$router_violations && [string trim $text] ne ""} {
  error "$drc_report lists no violation type that could be read"
}
puts "Hold ECO: $router_violations router violations, $antennas antenna violations"
if {$router_violations} {
  error "$hold_out: $router_violations router violations, see $drc_report"
}
report_hold_buffers $hold_out
save_stage $hold_out

# Extract the new routes and time them at both corners
# The database is written first, since extraction drops the router's patches.
write_kit_spefs [file join $build_dir $hold_out]
read_spef -corner slow [file join $build_dir ${hold_out}_slow.spef]
read_spef -corner fast [file join $build_dir ${hold_out}_fast.spef]
report_stage_timing $hold_out
report_stage_electrical $hold_out
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 3 \
  > [file join $report_dir $hold_out.fast_hold_paths.txt]

# Stop when extracted hold at the fast corner is under the margin
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$last_round && $hold < $hold_margin} {
  error [format "$hold_out: fast hold %.3f ns after the reroute, under the %.3f ns margin" $hold $hold_margin]
}
puts [format "Hold ECO: fast hold %.3f ns after the reroute, margin %.3f ns" $hold $hold_margin]
