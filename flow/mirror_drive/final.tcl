# Mirror-drive top final database, netlist and parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive tree.tcl]
open_tree_stage [file join $build_dir 6_4_hold.odb]

# Fill the empty sites of every row
# Plain fill cells only, since the decap cells break the Metal1 spacing rules next to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir 6_final.v]
puts "Wrote the DEF and netlist"

# Extract parasitics with the kit's rules and write one SPEF for each corner
set_kit_cut_resistance
set raw_spef [file join $build_dir 6_final.nominal.spef]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $raw_spef
write_corner_spefs $raw_spef [file join $build_dir 6_final]
file delete $raw_spef

# Report the routed timing at both corners, with the partitions as their views
read_spef -corner slow [file join $build_dir 6_final_slow.spef]
read_spef -corner fast [file join $build_dir 6_final_fast.spef]
report_core_clock 6_final slow late [file join $partition_views ${partition}_slow.lib]
report_core_clock 6_final fast early [file join $partition_views ${partition}_fast.lib]
foreach {domain port pins} [list link $link_clock_port $sram_link_clock_pins fabric $fabric_clock_port {}] {
  report_domain_clock 6_final $domain $port $pins slow late
  report_domain_clock 6_final $domain $port $pins fast early
}
report_stage_timing 6_final
report_hold_buffers 6_final
report_tree_buffers 6_final
report_stage_area 6_final

# Stop on any pin over its slew, load or fanout limit
report_stage_electrical 6_final 1
