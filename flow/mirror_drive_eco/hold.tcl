# Channel park ECO hold repair on extracted routes

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive_eco eco_lib.tcl]
set hold_in $::env(HOLD_IN)
set hold_out $::env(HOLD_OUT)

# Extract the input routes in a session of their own
# The router rejects the wires that extraction leaves in memory (DRT-1010).
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  read_db [file join $build_dir $hold_in.odb]
  write_kit_spefs [file join $build_dir $hold_in]
  exit
}

open_tree_stage [file join $build_dir $hold_in.odb]
set_dont_use $kit_dont_use
estimate_parasitics -placement
read_spef -corner slow [file join $build_dir ${hold_in}_slow.spef]
read_spef -corner fast [file join $build_dir ${hold_in}_fast.spef]
report_stage_timing ${hold_out}_extracted
report_stage_electrical ${hold_out}_extracted
note_start_cells

# Repair slew, load and hold at both corners
# The repair works to the final hold margin rather than the routed one. The
# start's worst fast hold is above it, so only the paths that the ECO made or
# changed take buffers. The nets that the repair changes are estimated at the fast
# corner as in the top's own hold stage. The release 1.1 nets that the ECO leaves
# as they were are held from the repair, as in the ECO's first stage.
global_route -start_incremental
set fast_wire_resistance 6.31424e-4
set fast_wire_capacitance [expr {8.57431e-5 * [dict get $kit_rc_scale fast]}]
set_wire_rc -signal -corner fast -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -corner fast -layer $layer -resistance $fast_wire_resistance -capacitance $fast_wire_capacitance
}
set eco_hold_margin [expr {$hold_margin + 0.03}]
set small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Put a delay cell ahead of each hold endpoint that the repair leaves under the margin
# The repair leaves a few scan inputs of new flops, on the Q nets of release 1.1
# flops that their new pins load, under the margin (RSZ-0064) and inserts nothing
# there. A delay cell of the hold repair's type then drives that pin alone. A held
# net, or an endpoint with under 1.0 ns of setup slack at the slow corner, keeps
# its endpoint as it is, and the stage's margin check below judges it.
proc eco_hold_delays {margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -corner fast] {
    lappend endpoints [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set inserted 0
  foreach endpoint $endpoints {
    lassign $endpoint name hold
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net isDoNotTouch]} {
      puts "ECO hold: $name left as it is, on a held net or no cell pin"
      continue
    }
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin -corner slow] 0] slack]]
    if {$setup < 1.0} {
      puts [format "ECO hold: %s left as it is, %.3f ns of setup slack" $name $setup]
      continue
    }
    incr inserted
    set box [$iterm getBBox]
    set delay [odb::dbInst_create [block_db] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco_hold_delay$inserted]
    set delayed [odb::dbNet_create [block_db] eco_hold_net$inserted]
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $delay setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $delay setPlacementStatus PLACED
    puts [format "ECO hold: delay cell eco_hold_delay%d ahead of %s, %.3f ns of fast hold slack" $inserted $name $hold]
  }
  puts "ECO hold: $inserted delay cells ahead of endpoints under the margin"
}
# Move a partition input's antenna diode onto the input's new net
# The top puts an antenna diode beside every input pin of the partitions, since
# their abstract has no antenna values. A repair buffer that takes such a pin
# onto a net of its own leaves the diode on its input net, and the pin's new
# route is then unprotected, which check_antennas cannot see.
proc follow_partition_diodes {} {
  set moved 0
  foreach inst [[block_db] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set protected 0
      foreach load [$net getITerms] {
        if {[string match partition_diode_* [[$load getInst] getName]]} {
          set protected 1
        }
      }
      set driver [net_driver $net]
      if {$protected || $driver eq "NULL" || [dict exists $::start_cells [[$driver getInst] getName]]} {
        continue
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      foreach load [$upstream getITerms] {
        set diode [$load getInst]
        if {[string match partition_diode_* [$diode getName]]} {
          $load disconnect
          $load connect $net
          incr moved
          puts "ECO: [$diode getName] moved with [$inst getName]/[[$iterm getMTerm] getName] to [$net getName]"
          break
        }
      }
    }
  }
  puts "ECO: $moved partition antenna diodes moved to their pins' new nets"
}

hold_start_nets $::env(START_DB) $hold_out
repair_with_scan_enable_free $scan_enable_port 0 {
  repair_with_scan_enable_free $test_mode_port 0 {
    # Split long nets with strong buffers only
    # A release 1.1 reset net that lost a flop was routed again, and its new
    # antenna diodes can take it over the fanout limit. Such a net spans the
    # die, and a small buffer on it slowed the core reset's recovery paths by a
    # nanosecond.
    set_dont_use $small_buffers
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    unset_dont_use $small_buffers
    repair_timing -hold -hold_margin $eco_hold_margin
    eco_hold_delays $eco_hold_margin
  }
}
release_start_nets
follow_partition_diodes
global_connect
legalize_new_cells
check_start_cells

# List the cells that the repair added, with the nets they drive
set repairs {}
foreach inst [[block_db] getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    lappend repairs "[$inst getName] [[$inst getMaster] getName] [[output_net $inst] getName]"
  }
}
set handle [open [file join $report_dir $hold_out.repairs.txt] w]
puts $handle [join $repairs "\n"]
close $handle
puts "ECO hold: [llength $repairs] cells added"

route_changed_nets $hold_out [changed_nets]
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
if {$hold < $hold_margin} {
  error [format "$hold_out: fast hold %.3f ns after the reroute, under the %.3f ns margin" $hold $hold_margin]
}
puts [format "ECO hold: fast hold %.3f ns after the reroute, margin %.3f ns" $hold $hold_margin]
