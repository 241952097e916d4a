# Mirror-drive top abstract and timing view of one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive tree.tcl]
set corner $::env(CORNER)

# Read the final top at this corner alone, with its parasitics
# A session with several corners would give every view the slow clock-to-output.
# The partitions are read by their own view of the same corner.
set ::clock_tree_built 1
set ::timing_view 1
read_kit_liberty $macros $corner
read_partition_liberty $corner
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final_$corner.spef]
read_constraints [mode_sdc func]
check_top_constraints

# Report the corner's timing and core clock
report_stage_timing 6_views_$corner
report_core_clock 6_views $corner mid [file join $partition_views ${partition}_$corner.lib]

# Write the timing view
set liberty [file join $build_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "Wrote $liberty"

# Write the abstract once, from the slow session
# Every layer that the top uses is obstructed over its whole extent, which
# covers the core and the keep-out at the northeast corner.
if {$corner eq "slow"} {
  set lef [file join $build_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "Wrote $lef"
}
