# Fill stage of a level

source [file join [file dirname [file normalize [info script]]] lib stage.tcl]

# Open the final stage with its timing
if {$::env(BLOCK) eq "lane_quad"} {
  set ::clock_tree_built 1
  open_stage [file join $build_dir 6_final.odb] {slow fast}
} else {
  source [file join $flow_dir mirror_drive top.tcl]
  open_tree_stage [file join $build_dir 6_final.odb]
}
read_spef -corner slow [file join $build_dir 6_final_slow.spef]
read_spef -corner fast [file join $build_dir 6_final_fast.spef]

# Decap cells in place of fill cells, where no routed Metal1 is near
# The kit's fill cells hold 37% Activ and 23% Metal1, and fill shapes cannot
# reach between the rails, so the rows keep the block under the kit's global
# Activ and Metal1 density. A decap holds about 49% Activ and 59% Metal1 in the
# same sites. Its Metal1 plates run from edge to edge, so a fill cell keeps its
# place wherever a routed Metal1 shape or Via1 lies within the cell or within
# 0.3 um of its sides. An 8-site fill cell takes a 7-site decap and a
# 1-site fill cell.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set reach [expr {round(0.3 * $dbu)}]
set bin [expr {10 * $dbu}]

# Collect routed Metal1 and Via1 boxes by 10 um bins
set blockers [dict create]
set count 0
foreach net [$block getNets] {
  set boxes {}
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $metal1 && [$box getWireShapeType] ne "FOLLOWPIN"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  } elseif {[set wire [$net getWire]] ne "NULL"} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [$via getBottomLayer] ne $metal1} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $metal1} {
          continue
        }
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend blockers $i,$j $box
      }
    }
    incr count
  }
}
puts "Decap fill: $count routed Metal1 and Via1 boxes"

# Swap each fill cell that no box comes near
set masters [dict create]
foreach name {sg13g2_fill_1 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} {
  dict set masters $name [[ord::get_db] findMaster $name]
}
set swapped 0
set kept 0
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_fill_4 sg13g2_fill_8}} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    incr kept
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set clear 1
  for {set i [expr {$x0 / $bin}]} {$clear && $i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$clear && $j <= $y1 / $bin} {incr j} {
      if {![dict exists $blockers $i,$j]} {
        continue
      }
      foreach other [dict get $blockers $i,$j] {
        lassign $other a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          set clear 0
          break
        }
      }
    }
  }
  if {!$clear} {
    incr kept
    continue
  }
  lassign [$inst getLocation] x y
  if {$master eq "sg13g2_fill_4"} {
    $inst swapMaster [dict get $masters sg13g2_decap_4]
  } else {
    $inst swapMaster [dict get $masters sg13g2_decap_8]
    set decap_width [[dict get $masters sg13g2_decap_8] getWidth]
    set spare [odb::dbInst_create $block [dict get $masters sg13g2_fill_1] DECAP_FILL_[incr added]]
    $spare setOrient [$inst getOrient]
    $spare setLocation [expr {$x + $decap_width}] $y
    $spare setPlacementStatus [$inst getPlacementStatus]
  }
  $inst setLocation $x $y
  incr swapped
}
puts "Decap fill: $swapped fill cells swapped for decaps, $kept kept beside routed Metal1, $added one-site fill cells added"

global_connect
check_placement -verbose

# Fill the metals by the flow's density fill with the project's fill rules
# Metal2 to Metal5 fill keeps 0.42 um from every wire, pin and obstruction, the
# SRAMs' and the partitions' included, Metal1 fill 1.0 um, and fill shapes keep
# 1.2 um from each other.
density_fill -rules $::env(FILL_RULES)

# Keep the fill away from clock nets and from nets of paths with little setup slack
# Grounded fill beside the top's long, weakly driven nets took a path with 0.22 ns
# of flat setup slack below zero. Clock nets keep 2 um of room on their own layer
# and 1 um around their shapes on the layers above and below, and the nets of
# paths under the slack limit 3 um and 2 um, since the fill at 0.42 um from every
# other wire took 0.068 ns from the top's worst path with the smaller room.
set slack_limit 1.0
set guarded [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set guarded [$net getName] clock
  }
}
set clock_count [dict size $guarded]
foreach path_end [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $guarded [[$iterm getNet] getName]]} {
      dict set guarded [[$iterm getNet] getName] path
    }
  }
}
puts "Fill guard: $clock_count clock nets and [expr {[dict size $guarded] - $clock_count}] nets of paths under\
  $slack_limit ns of slow setup slack"

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set rooms [dict create clock [list [expr {round(2.0 * $dbu)}] [expr {round(1.0 * $dbu)}]] \
  path [list [expr {round(3.0 * $dbu)}] [expr {round(2.0 * $dbu)}]]]
set guards [dict create]
set guard_count 0
dict for {name kind} $guarded {
  set net [$block findNet $name]
  if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  lassign [dict get $rooms $kind] side over
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set level [lsearch $routing_layers $layer]
      foreach {neighbour grow} [list $level $side [expr {$level - 1}] $over [expr {$level + 1}] $over] {
        if {$neighbour < 0 || $neighbour >= [llength $routing_layers]} {
          continue
        }
        set box [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
          [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend guards [lindex $routing_layers $neighbour],$i,$j $box
          }
        }
        incr guard_count
      }
    }
  }
}
set guarded_fill 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set near 0
  for {set i [expr {$x0 / $bin}]} {!$near && $i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {!$near && $j <= $y1 / $bin} {incr j} {
      if {![dict exists $guards $layer,$i,$j]} {
        continue
      }
      foreach box [dict get $guards $layer,$i,$j] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    odb::dbFill_destroy $fill
    incr guarded_fill
  }
}
puts "Fill guard: $guarded_fill fill rectangles removed near $guard_count guarded shapes"

# Remove the fill that the plan keeps out
# The fill keeps 1 um inside the die's edge, and a partition's fill 1 um inside
# its core, since its abstract leaves the bands along its south and north edges
# open to the top's wires. The fill keeps 1 um from the keep-out, which is
# obstructed below TopMetal2 only. A partition's TopMetal2 is drawn by the top,
# and the top fills a partition's outline on TopMetal2 alone. The SRAMs' abstracts leave parts of
# Metal1 to Metal4 unobstructed, so these layers keep 1 um from each SRAM's
# drawn outline, which reaches 0.225 um below its abstract.
set edge [expr {round(1.0 * $dbu)}]
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal1} {
    lappend keepouts [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $edge}] \
      [expr {[$box yMax] + $edge}]]
  }
}
set outlines {}
set srams {}
set sram_keep [expr {round(1.25 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [list [expr {[$box xMin] - $sram_keep}] [expr {[$box yMin] - $sram_keep}] \
      [expr {[$box xMax] + $sram_keep}] [expr {[$box yMax] + $sram_keep}]]
  } elseif {[$master isBlock]} {
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Each port pin keeps 1 um of room on its layer for the chip's wire to it.
set pins [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set grown [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $edge}] \
        [expr {[$box yMax] + $edge}]]
      lassign $grown x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend pins [[$box getTechLayer] getName],$i,$j $grown
        }
      }
    }
  }
}
set partition_level [expr {$::env(BLOCK) eq "lane_quad"}]
set outline [expr {$partition_level ? [$block getCoreArea] : [$block getDieArea]}]
set inner [list [expr {[$outline xMin] + $edge}] [expr {[$outline yMin] + $edge}] [expr {[$outline xMax] - $edge}] \
  [expr {[$outline yMax] - $edge}]]
set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  lassign $inner c0 d0 c1 d1
  if {[$rect xMin] < $c0 || [$rect yMin] < $d0 || [$rect xMax] > $c1 || [$rect yMax] > $d1} {
    odb::dbFill_destroy $fill
    incr removed
    continue
  }
  set areas $keepouts
  if {$layer ne "TopMetal2"} {
    lappend areas {*}$outlines
  }
  if {$layer in {Metal1 Metal2 Metal3 Metal4}} {
    lappend areas {*}$srams
  }
  for {set i [expr {[$rect xMin] / $bin}]} {$i <= [$rect xMax] / $bin} {incr i} {
    for {set j [expr {[$rect yMin] / $bin}]} {$j <= [$rect yMax] / $bin} {incr j} {
      if {[dict exists $pins $layer,$i,$j]} {
        lappend areas {*}[dict get $pins $layer,$i,$j]
      }
    }
  }
  set drop [expr {$partition_level && $layer eq "TopMetal2"}]
  foreach area $areas {
    lassign $area a0 b0 a1 b1
    if {[$rect xMin] < $a1 && [$rect xMax] > $a0 && [$rect yMin] < $b1 && [$rect yMax] > $b0} {
      set drop 1
      break
    }
  }
  if {$drop} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "Metal fill: [llength [$block getFills]] rectangles, $removed removed from the die's edge, the keep-out, SRAMs,\
  partitions, port pins and TopMetal2"

# Write the database, DEF and netlist
# The netlist keeps the decap cells, which hold transistors, and leaves out the fill cells.
save_stage 6_fill
write_def [file join $build_dir 6_fill.def]
write_verilog -remove_cells $fill_cells [file join $build_dir 6_fill.v]

# Write the areas that the fill shapes keep out of
# The GDS fill reads the die, the keep-out (the obstructions on Metal1), each
# hardened partition's outline and every port pin from this file.
set regions [open [file join $build_dir 6_fill.regions] w]
set die [$block getDieArea]
puts $regions [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal1} {
    puts $regions [format "keepout %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    set box [$inst getBBox]
    puts $regions [format "partition %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $regions [format "pin %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $regions
puts "Wrote [file join $build_dir 6_fill.regions]"
