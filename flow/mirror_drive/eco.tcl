# Mirror-drive top timing repair on the extracted routes

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
open_tree_stage [file join $build_dir 6_2_drt.odb]
set_dont_use $kit_dont_use

# Write the worst fast-corner hold paths and the parasitics of their nets
# The SPEF gives each net the ratio of the corners' capacitance scales between
# its fast and slow wire loads, so a net with any other ratio is an estimate.
proc report_fast_hold_paths {stage count} {
  set path [file join $::report_dir $stage.fast_hold_paths.txt]
  report_checks -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 3 > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set spef_ratio [expr {[dict get $::kit_rc_scale fast] / [dict get $::kit_rc_scale slow]}]
  set lines [list [format "%-60s %10s %10s  %s" Net "fast (pF)" "slow (pF)" Parasitics]]
  set listed {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+) \(net\)$} $line -> name] || $name in $listed} {
      continue
    }
    lappend listed $name
    set loads {}
    foreach corner {fast slow} {
      sta::redirect_string_begin
      report_net -scene $corner -digits 8 $name
      regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} [sta::redirect_string_end] -> load
      lappend loads $load
    }
    lassign $loads fast slow
    if {$slow <= 0.0} {
      set source "no wire"
    } elseif {abs($fast / $slow - $spef_ratio) < 0.01} {
      set source extracted
    } else {
      set source estimated
    }
    lappend lines [format "%-60s %10.5f %10.5f  %s" $name $fast $slow $source]
  }
  set out [open $path a]
  puts $out "\nParasitics of the nets on these paths\n[join $lines "\n"]"
  close $out
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# Read each corner's parasitics of the routed top
# Long nets across the rows come out up to twice as heavy as their global routes.
# Every net is estimated from its placement first, so that the nets which the
# repairs split or add have estimates, and the SPEF then replaces the rest.
estimate_parasitics -placement
read_spef -corner slow [file join $build_dir 6_2_drt_slow.spef]
read_spef -corner fast [file join $build_dir 6_2_drt_fast.spef]

# Report the extracted timing
report_stage_timing 6_3_extracted
report_stage_electrical 6_3_extracted

# Note the cells and their places before the repair
set before [dict create]
foreach inst [[block_db] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Trim the clock roots again on the extracted routes
# The roots were balanced on placement estimates, and the routes move them. The
# repairs below then see the trimmed clocks. The incremental global route starts
# first, since it routes only the nets made after its start. The edits leave the
# timer's parasitics out of step, so every net is estimated again and the SPEF
# read over it.
global_route -start_incremental
source [file join $flow_dir mirror_drive clock_trim.tcl]
report_core_clock 6_3_untrimmed slow late [file join $partition_views ${partition}_slow.lib]
trim_clock_roots 6_3_eco
report_core_clock 6_3_trimmed slow late [file join $partition_views ${partition}_slow.lib]
report_core_clock 6_3_trimmed fast early [file join $partition_views ${partition}_fast.lib]
estimate_parasitics -placement
read_spef -corner slow [file join $build_dir 6_2_drt_slow.spef]
read_spef -corner fast [file join $build_dir 6_2_drt_fast.spef]

# Repair slew, load and fanout, then setup and hold, on the extracted parasitics
# Each net that a repair changes is estimated again. The signal estimate timed the
# long nets from the receiver to the SRAM inputs up to four times slower at the
# fast corner than they routed, so the reroute took back the hold repaired on
# them. Setup and hold are therefore repaired on a fast-corner estimate with
# Metal4's resistance and Metal5's capacitance at the fast SPEF's scale, at or
# below the routed load of nearly every changed net. Every layer takes these
# values too, for the nets that a repair on a routed design estimates from their
# global routes. Slew and load are repaired first, on the usual estimate, since
# the SRAM inputs' slew limit binds at the fast corner.
set fast_wire_resistance 6.31424e-4
set fast_wire_capacitance [expr {8.57431e-5 * [dict get $kit_rc_scale fast]}]
repair_with_scan_enable_free $scan_enable_port 0 {
  repair_with_scan_enable_free $test_mode_port 0 {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    set_wire_rc -signal -corner fast -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -corner fast -layer $layer -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
    }
    repair_timing -setup -setup_margin $routed_setup_margin
    buffer_slow_drivers $routed_setup_margin $slow_driver_slew $slow_driver_buffer
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
  }
}
puts [format "ECO: worst fast hold %.3f ns before the reroute" [report_fast_hold_paths 6_3_repaired 50]]

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that no routed neighbour moves.
set locked {}
foreach inst [[block_db] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets of every new, resized or moved cell, and route them again
set changed $::trim_changed_nets
foreach inst [[block_db] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] nets unrouted for the changed cells"
global_route -end_incremental -congestion_report_file [file join $report_dir 6_3_eco.congestion.rpt]
global_connect
set_routing_layers -signal Metal1-$max_routing_layer -clock $clock_layers
set route_args [list -verbose 1 -output_drc [file join $report_dir 6_3_eco.drc.rpt]]
detailed_route {*}$route_args
set round 0
while {[set violations [check_antennas -report_file [file join $report_dir 6_3_eco.antenna.rpt]]] && $round < $antenna_rounds} {
  puts "Antenna round [incr round]: $violations violations"
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  detailed_route {*}$route_args
}
puts "Antenna violations after the repair: $violations"
report_hold_buffers 6_3_eco
save_stage 6_3_eco
