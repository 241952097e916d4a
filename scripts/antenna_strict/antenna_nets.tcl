# Input pins beside the gates that the strict antenna deck reports
#
# env POINTS=FILE PLACES=FILE PINS=FILE DATABASES="LEVEL.odb [BLOCK.odb...]" \
#   openroad -no_init -exit antenna_nets.tcl
#
# PLACES gets the hardened block or macro that holds each gate, PINS the input
# pins of every cell over the gate, in the level's coordinates, for
# antenna_probe.py to find the one that the gate's net reaches.

set script_name antenna_strict
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $root scripts cell_area.tcl]
set bucket_um 10.0

# Index a block's standard cells by square buckets
proc index_block {block} {
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {int($::bucket_um * $dbu)}]
  set buckets [dict create]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend blocks $inst
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
      for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
        dict lappend buckets "$x $y" $inst
      }
    }
  }
  return [dict create block $block dbu $dbu size $size buckets $buckets blocks $blocks]
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc cells_at {index x y} {
  set size [dict get $index size]
  set key "[expr {$x / $size}] [expr {$y / $size}]"
  if {![dict exists $index buckets $key]} {
    return {}
  }
  set cells {}
  foreach inst [dict get $index buckets $key] {
    if {[inside [$inst getBBox] $x $y]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Drop the escapes that the database keeps in bus names
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Name a net's driver, its diodes and the hardened blocks that it joins
proc net_story {net} {
  set drivers {}
  set diodes 0
  set blocks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend blocks [pin_name $iterm]
    } elseif {[string match *antenna* [$master getName]]} {
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers "[pin_name $iterm] ([$master getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers "port [plain [$bterm getName]]"
  }
  set text "driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing at this level}}], $diodes diodes"
  if {[llength $blocks]} {
    append text ", joins [join $blocks {, }]"
  }
  return $text
}

# Place a box of a cell into the level by the given transforms, innermost first
proc place_box {box transforms dbu} {
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    set point [odb::new_Point $x $y]
    foreach transform $transforms {
      $transform apply $point
    }
    lappend corners [$point getX] [$point getY]
  }
  lassign $corners x0 y0 x1 y1
  return [lmap value [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
    [expr {max($y0, $y1)}]] {expr {$value / double($dbu)}}]
}

# Write each input pin shape of a cell, with the text that names its net
# outer is the hardened block's instance at the level, or empty.
proc write_pins {channel number inst outer dbu} {
  set transforms [list [$inst getTransform]]
  if {$outer ne ""} {
    lappend transforms [$outer getTransform]
  }
  set window [place_box [$inst getBBox] [lrange $transforms 1 end] $dbu]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set text "net [plain [$net getName]]"
    if {$outer eq ""} {
      append text ", [net_story $net]"
    } else {
      foreach bterm [$net getBTerms] {
        set top_net [[$outer findITerm [$bterm getName]] getNet]
        if {$top_net eq "NULL"} {
          append text ", port [plain [$bterm getName]], open at the top"
        } else {
          append text ", port [plain [$bterm getName]] on top net [plain [$top_net getName]], [net_story $top_net]"
        }
      }
    }
    set pin [expr {$outer eq "" ? [pin_name $iterm] : "[plain [$outer getName]]/[pin_name $iterm]"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        puts $channel [join [list $number $window [$layer getName] [place_box $box $transforms $dbu] $pin $text] "\t"]
      }
    }
  }
}

# Read the databases, the first the level's own
set indexes {}
foreach path $::env(DATABASES) {
  set block [open_block $path]
  puts "$script_name: indexing [$block getName] from $path"
  dict set indexes [$block getName] [index_block $block]
}
set level [dict get $indexes [lindex [dict keys $indexes] 0]]
set dbu [dict get $level dbu]

set points [open $::env(POINTS)]
set places [open $::env(PLACES) w]
set pins [open $::env(PINS) w]
set counts [dict create level 0 block 0 macro 0 none 0]
while {[gets $points line] >= 0} {
  lassign [split $line "\t"] number x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]

  # Take the cells of a hardened block through its own database, a macro as it is
  set kind none
  foreach inst [dict get $level blocks] {
    if {![inside [$inst getBBox] $x $y]} {
      continue
    }
    set name [[$inst getMaster] getName]
    puts $places "$number\tin [plain [$inst getName]] ($name)"
    if {[dict exists $indexes $name]} {
      set transform [$inst getTransform]
      $transform invert
      set point [odb::new_Point $x $y]
      $transform apply $point
      set inner [dict get $indexes $name]
      foreach cell [cells_at $inner [$point getX] [$point getY]] {
        write_pins $pins $number $cell $inst $dbu
        set kind block
      }
      foreach macro [dict get $inner blocks] {
        if {[inside [$macro getBBox] [$point getX] [$point getY]]} {
          write_pins $pins $number $macro $inst $dbu
          set kind block
        }
      }
    } else {
      write_pins $pins $number $inst "" $dbu
      set kind macro
    }
    break
  }

  # Else the level's own cells
  if {$kind eq "none"} {
    foreach cell [cells_at $level $x $y] {
      write_pins $pins $number $cell "" $dbu
      set kind level
    }
  }
  dict incr counts $kind
}
close $points
close $places
close $pins
puts "$script_name: gates in the level's cells [dict get $counts level], in hardened blocks\
  [dict get $counts block], in macros [dict get $counts macro], in no cell [dict get $counts none]"
