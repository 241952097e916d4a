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
# Every layer that the top uses is obstructed over its whole extent, and the
# keep-out at the northeast corner is then cut out of the outline and of every
# obstruction, so that the chip can place the process monitor there. Inside it
# only the top's own supply shapes stay obstructed, which are the VDD and VSS
# straps and ring on TopMetal2.
if {$corner eq "slow"} {
  set lef [file join $build_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the keep-out, the hard placement blockage at the die's northeast corner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keepouts [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[llength $keepouts] != 1} {
    error "views: [llength $keepouts] hard placement blockages at the northeast corner, expected one"
  }
  set keepout [lindex $keepouts 0]
  lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

  # Collect the supply shapes inside the keep-out, clipped to it, by layer
  set supply_shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set x1 [expr {max([$wire xMin] - [$die xMin], $keep_x1)}]
        set y1 [expr {max([$wire yMin] - [$die yMin], $keep_y1)}]
        set x2 [expr {min([$wire xMax] - [$die xMin], $keep_x2)}]
        set y2 [expr {min([$wire yMax] - [$die yMin], $keep_y2)}]
        if {$x1 < $x2 && $y1 < $y2} {
          dict lappend supply_shapes [[$wire getTechLayer] getName] [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  # Read back the obstructions that write_abstract_lef gave
  set handle [open $lef]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set obs_start [lsearch -exact $lines "  OBS"]
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]
  if {$obs_start < 0 || $obs_end < 0} {
    error "views: $lef has no obstructions to cut the keep-out from"
  }
  set obstructions [dict create]
  foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      dict set obstructions $layer {}
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } else {
      error "views: unexpected obstruction line in $lef: $line"
    }
  }

  # Cut the keep-out out of a list of rectangles
  # The pieces below and above it run the full width, those beside it only its
  # height, so that the die less the corner gives two rectangles in an L.
  proc cut_keepout {rects keepout} {
    lassign $keepout kx1 ky1 kx2 ky2
    set pieces {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$kx1 >= $x2 || $kx2 <= $x1 || $ky1 >= $y2 || $ky2 <= $y1} {
        lappend pieces $rect
        continue
      }
      set low [expr {max($y1, $ky1)}]
      set high [expr {min($y2, $ky2)}]
      foreach piece [list [list $x1 $y1 $x2 $low] [list $x1 $high $x2 $y2] \
          [list $x1 $low [expr {min($x2, $kx1)}] $high] [list [expr {max($x1, $kx2)}] $low $x2 $high]] {
        lassign $piece px1 py1 px2 py2
        if {$px1 < $px2 && $py1 < $py2} {
          lappend pieces $piece
        }
      }
    }
    return $pieces
  }

  # Format a rectangle as a LEF statement in um
  proc lef_rect {rect dbu} {
    set values [lmap value $rect {regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] ""}]
    return "     RECT  [join $values { }] ;"
  }

  # Write the outline and the obstructions with the keep-out cut out
  set die_rect [list 0 0 [$die dx] [$die dy]]
  set block_lines [list "  OBS" "    LAYER OVERLAP ;"]
  foreach rect [cut_keepout [list $die_rect] $keepout] {
    lappend block_lines [lef_rect $rect $dbu]
  }
  set kept 0
  dict for {layer rects} $obstructions {
    lappend block_lines "    LAYER $layer ;"
    set inside [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]
    set inside [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $inside]]]
    incr kept [llength $inside]
    foreach rect [concat [cut_keepout $rects $keepout] $inside] {
      lappend block_lines [lef_rect $rect $dbu]
    }
  }
  lappend block_lines "  END"
  set lines [lreplace $lines $obs_start $obs_end {*}$block_lines]
  set handle [open $lef w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [format "Abstract keep-out (%s) open, with %d supply shapes kept inside" \
    [join [lmap value $keepout {format %.2f [expr {double($value) / $dbu}]}] " "] $kept]
  puts "Wrote $lef"
}
