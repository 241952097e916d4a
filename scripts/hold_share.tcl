# Hold-buffer share over both levels
#
# openroad -no_init -exit scripts/hold_share.tcl

set script_name hold_share
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts cell_area.tcl]
source [file join $root flow mirror_drive setup.tcl]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file join $root build]}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : [file join $build $design]}]
set top_database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : [file join $top_dir 6_final.odb]}]
set partition_database [expr {[info exists ::env(PARTITION_DB)] ? $::env(PARTITION_DB) : \
  [file join $build $partition 6_final.odb]}]
set limit_pct 10.0

# Count hold-fix cells and standard-cell area of one level
# Hold repair names its cells hold<N>, and delay cells serve only hold in this
# design, so a cell counts if either is true.
proc hold_figures {path} {
  puts "$::script_name: reading $path"
  set block [open_block $path]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set by_name 0
  set by_master 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set area [master_area $block $master]
    set cell_area [expr {$cell_area + $area}]
    set named [regexp {^hold[0-9]+$} [$inst getName]]
    set delay [string match sg13g2_dlygate* [$master getName]]
    if {$named || $delay} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      incr by_name $named
      incr by_master $delay
    }
  }
  puts [format "%s: %s: %d hold cells (%d named hold<N>, %d delay cells), %.0f of %.0f um2, %.2f%%" \
    $::script_name [$block getName] $hold_count $by_name $by_master $hold_area $cell_area \
    [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]
  return [list $hold_area $cell_area $hold_count]
}

lassign [hold_figures $top_database] top_hold top_cells top_count
lassign [hold_figures $partition_database] partition_hold partition_cells partition_count_cells

# Count the partition once for each of its instances
if {$top_cells <= 0 || $partition_cells <= 0} {
  puts "FAIL $script_name: a level has no standard cells"
  exit 1
}
set hold_area [expr {$top_hold + $partition_count * $partition_hold}]
set cell_area [expr {$top_cells + $partition_count * $partition_cells}]
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%.2f%% (%.0f of %.0f um2: top %d cells, %s %d cells x %d), limit under %.0f%%" \
  $share $hold_area $cell_area $top_count $partition $partition_count_cells $partition_count $limit_pct]
if {$share >= $limit_pct} {
  puts "FAIL $script_name: $figures"
  exit 1
}
puts "PASS $script_name: $figures"
