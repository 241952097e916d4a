# Top abstract check
#
# [BUILD=build] [TOP_DIR=$BUILD/mirror_drive] [DATABASE=x.odb] [LEF=x.lef] openroad -no_init -exit scripts/check_abstract.tcl

set script_name check_abstract
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow mirror_drive setup.tcl]
source [file join $root flow mirror_drive floorplan_rules.tcl]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file join $root build]}]
# A later revision of the top, built in its own folder, keeps the design's file names.
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : [file join $build $design]}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [file join $top_dir 6_final.odb]}]
set lef_path [expr {[info exists ::env(LEF)] ? $::env(LEF) : [file join $top_dir $design.lef]}]
set problems {}

proc progress {text} {
  puts "$::script_name: $text"
  flush stdout
}

proc stop {text} {
  puts "FAIL $::script_name: $text"
  exit 1
}

proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

foreach path [list $database $lef_path] {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

# Read the final database
progress "reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc rect_text {rect} {
  return [format "(%.2f %.2f) (%.2f %.2f)" {*}[lmap value $rect {expr {$value / double($::dbu)}}]]
}

# Read the abstract's macro, pins and obstructions
# Only the statements that an abstract of a block holds are accepted, and any
# other line stops the check, so that nothing in the file goes unread.
progress "reading $lef_path"
set handle [open $lef_path]
set lines [split [read $handle] "\n"]
close $handle
set macro ""
set size {}
set origin {0 0}
set pins [dict create]
set obstructions [dict create]
set state top
set pin ""
set layer ""
set number 0
foreach line $lines {
  incr number
  set text [regsub -all {\s+} [string trim [regsub {#.*$} $line ""]] " "]
  if {$text eq ""} {
    continue
  }
  set known 1
  switch $state {
    top {
      if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .* ;$} $text]} {
      } elseif {$text eq "UNITS"} {
        set state units
      } elseif {[regexp {^MACRO (\S+)$} $text -> name]} {
        if {$macro ne ""} {
          stop "$lef_path holds more than one macro ($macro, $name)"
        }
        set macro $name
        set state macro
      } elseif {$text ne "END LIBRARY"} {
        set known 0
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS \d+ ;$} $text]} {
      } elseif {$text eq "END UNITS"} {
        set state top
      } else {
        set known 0
      }
    }
    macro {
      if {[regexp {^(FOREIGN|CLASS|SYMMETRY|SITE) .* ;$} $text]} {
        if {[regexp {^CLASS (\S+)} $text -> class] && $class ne "BLOCK"} {
          problem "macro class $class, not BLOCK"
        }
      } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $text -> width height]} {
        set size [list [dbu $width] [dbu $height]]
      } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $text -> x y]} {
        set origin [list [dbu $x] [dbu $y]]
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        if {[dict exists $pins $pin]} {
          problem "pin $pin appears twice"
        }
        dict set pins $pin [dict create direction "" use "" shapes {}]
        set state pin
      } elseif {$text eq "OBS"} {
        set state obstruction
        set layer ""
      } elseif {$text eq "END $macro"} {
        set state top
      } else {
        set known 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (\S+) ;$} $text -> value]} {
        dict set pins $pin direction $value
      } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
        dict set pins $pin use $value
      } elseif {[regexp {^SHAPE \S+ ;$} $text]} {
      } elseif {$text eq "PORT"} {
        set state port
        set layer ""
      } elseif {$text eq "END $pin"} {
        set state macro
      } else {
        set known 0
      }
    }
    port -
    obstruction {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $text -> x1 y1 x2 y2] && $layer ne ""} {
        set rect [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        if {$state eq "port"} {
          dict with pins $pin {
            lappend shapes [list $layer {*}$rect]
          }
        } else {
          dict lappend obstructions $layer $rect
        }
      } elseif {$text eq "END"} {
        set state [expr {$state eq "port" ? "pin" : "macro"}]
      } else {
        set known 0
      }
    }
  }
  if {!$known} {
    stop "$lef_path line $number not understood in $state: $text"
  }
}
if {$state ne "top" || $macro eq ""} {
  stop "$lef_path ends inside $state or holds no macro"
}

# Macro name and size against the die
if {$macro ne $design} {
  problem "macro $macro, design $design"
}
set die_size [list [$die dx] [$die dy]]
if {$size ne $die_size} {
  problem [format "macro size %s um, die %s um" [lmap value $size {expr {$value / double($dbu)}}] \
    [lmap value $die_size {expr {$value / double($dbu)}}]]
}
if {$origin ne {0 0}} {
  problem "macro origin $origin, expected 0 0"
}

# Every port with its direction, use, layers and shapes
# The abstract gives shapes from the die's lower left corner.
set signal_count 0
set supply_count 0
set layers_used [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    incr supply_count
  } else {
    incr signal_count
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      dict incr layers_used $layer_name
      lappend shapes [list $layer_name [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  if {![dict exists $pins $name]} {
    problem "port $name ($use) has no pin"
    continue
  }
  set entry [dict get $pins $name]
  dict unset pins $name
  if {[dict get $entry direction] ne [$bterm getIoType]} {
    problem "pin $name is [dict get $entry direction], port is [$bterm getIoType]"
  }
  # A clock port may be written as a signal pin.
  set lef_use [dict get $entry use]
  if {$lef_use ne $use && !($lef_use eq "SIGNAL" && $use eq "CLOCK")} {
    problem "pin $name has use $lef_use, port has $use"
  }
  set lef_layers [lsort -unique [lmap shape [dict get $entry shapes] {lindex $shape 0}]]
  set port_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$lef_layers ne $port_layers} {
    problem "pin $name on [join $lef_layers {, }], port on [join $port_layers {, }]"
  } elseif {[lsort [dict get $entry shapes]] ne [lsort $shapes]} {
    problem "pin $name has [llength [dict get $entry shapes]] shapes that differ from the port's [llength $shapes]"
  }
}
foreach name [dict keys $pins] {
  problem "pin $name is no port of $design"
}

# Pieces of a list of disjoint rectangles left uncovered by a list of rectangles
proc uncovered {rects cuts} {
  set left $rects
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set pieces {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend pieces $piece
        continue
      }
      if {$cy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $cy1]
      }
      if {$cy2 < $y2} {
        lappend pieces [list $x1 $cy2 $x2 $y2]
      }
      set low [expr {max($y1, $cy1)}]
      set high [expr {min($y2, $cy2)}]
      if {$cx1 > $x1} {
        lappend pieces [list $x1 $low $cx1 $high]
      }
      if {$cx2 < $x2} {
        lappend pieces [list $cx2 $low $x2 $high]
      }
    }
    set left $pieces
  }
  return $left
}

# Area of disjoint rectangles in um2
proc area {rects} {
  set area 0.0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
  }
  return $area
}

# Area of the disjoint rectangles that a list of rectangles covers
proc covered {rects cuts} {
  return [expr {[area $rects] - [area [uncovered $rects $cuts]]}]
}

# Shapes of one layer, none where the layer has none
proc layer_shapes {dictionary name} {
  return [expr {[dict exists $dictionary $name] ? [dict get $dictionary $name] : {}}]
}

# Keep-out, the die around it and the supply shapes that cross it
# The chip places the process monitor in the keep-out and brings its quiet
# supply there below the first open layer, so the abstract cuts the keep-out out
# of its outline and leaves it unobstructed apart from the top's own supply
# shapes on the open layers.
lassign [lmap value $rule_keepout {dbu $value}] x1 y1 x2 y2
set keepout_rect [list [expr {$x1 - $die_x}] [expr {$y1 - $die_y}] [expr {$x2 - $die_x}] [expr {$y2 - $die_y}]]
set die_rect [list 0 0 [$die dx] [$die dy]]
set outside [uncovered [list $die_rect] [list $keepout_rect]]
set open_number [[$tech findLayer $rule_keepout_first_open_layer] getNumber]
set supply_shapes [dict create]
set supply_level 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set tech_layer [$wire getTechLayer]
      set supply_level [expr {max($supply_level, [$tech_layer getRoutingLevel])}]
      dict lappend supply_shapes [$tech_layer getName] [list [expr {[$wire xMin] - $die_x}] \
        [expr {[$wire yMin] - $die_y}] [expr {[$wire xMax] - $die_x}] [expr {[$wire yMax] - $die_y}]]
    }
  }
}

# Outline on OVERLAP, the die less the keep-out
progress "checking the outline and the keep-out [rect_text $keepout_rect]"
set outline [layer_shapes $obstructions OVERLAP]
if {![llength $outline]} {
  problem "no outline on OVERLAP, so the keep-out is not cut out of the die"
} else {
  set open [area [uncovered $outside $outline]]
  if {$open > 0} {
    problem [format "the OVERLAP outline leaves %.1f um2 of the die outside the keep-out open" $open]
  }
  set inside [covered [list $keepout_rect] $outline]
  if {$inside > 0} {
    problem [format "the OVERLAP outline covers %.1f um2 of the keep-out" $inside]
  }
  set beyond [area [uncovered $outline [list $die_rect]]]
  if {$beyond > 0} {
    problem [format "the OVERLAP outline reaches %.1f um2 beyond the die" $beyond]
  }
}

# Obstructions over the die outside the keep-out on every routing layer in use
# Signals route up to the top's highest routing layer, and the supply grid may
# reach higher.
set highest [expr {max([[$tech findLayer $max_routing_layer] getRoutingLevel], $supply_level)}]
set checked {}
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= $highest} {
    set name [$tech_layer getName]
    lappend checked $name
    set open [area [uncovered $outside [layer_shapes $obstructions $name]]]
    if {$open > 0} {
      problem [format "%s leaves %.1f um2 outside the keep-out unobstructed" $name $open]
    }
  }
}

# Nothing obstructed in the keep-out below the first open layer, and on the
# open layers exactly the supply shapes
set kept 0
foreach name [dict keys $obstructions] {
  if {$name eq "OVERLAP"} {
    continue
  }
  set tech_layer [$tech findLayer $name]
  if {$tech_layer eq "NULL"} {
    problem "obstruction on $name, which the technology does not have"
    continue
  }
  set cuts [dict get $obstructions $name]
  if {[$tech_layer getNumber] < $open_number} {
    set inside [covered [list $keepout_rect] $cuts]
    if {$inside > 0} {
      problem [format "%s obstructs %.1f um2 of the keep-out, below %s" $name $inside $rule_keepout_first_open_layer]
    }
    continue
  }
  set grid [uncovered [list $keepout_rect] [uncovered [list $keepout_rect] [layer_shapes $supply_shapes $name]]]
  set off_grid [covered [uncovered [list $keepout_rect] $grid] $cuts]
  if {$off_grid > 0} {
    problem [format "%s obstructs %.1f um2 of the keep-out off the supply grid" $name $off_grid]
  }
  set open [area [uncovered $grid $cuts]]
  if {$open > 0} {
    problem [format "%s leaves %.1f um2 of the supply grid in the keep-out unobstructed" $name $open]
  }
  incr kept [llength $grid]
}

# Every routing obstruction of the design outside the keep-out
# The keep-out's own obstructions are the ones that the abstract leaves open.
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  incr blockages
  set rect [list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] \
    [expr {[$box yMax] - $die_y}]]
  set open [area [uncovered [uncovered [list $rect] [list $keepout_rect]] [layer_shapes $obstructions $name]]]
  if {$open > 0} {
    problem [format "%s routing obstruction of the design at %s leaves %.1f um2 unobstructed" $name [rect_text $rect] $open]
  }
}

set pin_layers [join [lmap {name count} $layers_used {format "%s %d" $name $count}] ", "]
set figures [format "%s %.2f x %.2f um as the die, %d signal and %d supply pins (shapes on %s), outline and obstructions on %s over the die less the keep-out %s, which holds %d supply shapes on %s alone, %d routing obstructions of the design covered outside it" \
  $macro [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}] $signal_count $supply_count \
  $pin_layers [join $checked ", "] [rect_text $keepout_rect] $kept $rule_keepout_first_open_layer $blockages]
if {[llength $problems]} {
  puts "FAIL $script_name: [llength $problems] problem(s): [join [lrange $problems 0 4] {; }]"
  exit 1
}
puts "PASS $script_name: $figures"
