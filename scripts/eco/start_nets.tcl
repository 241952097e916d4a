# Release 1.1 nets after the ECO

# The wire of a net as a sorted list of its shapes
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "via" : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read both databases
puts "start_nets: reading $::env(START_DB) and $::env(ECO_DB)"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set eco [odb::dbDatabase_create]
odb::read_db $eco $::env(ECO_DB)
set start_block [[$start getChip] getBlock]
set eco_block [[$eco getChip] getBlock]

# Sort each signal net of the start by what the ECO did to it
set counts [dict create same 0 rerouted 0 rerouted_clock 0 new_pins 0 diodes 0 removed 0 marked 0]
set lines {}
foreach net [$start_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set other [$eco_block findNet $name]
  if {$other eq "NULL"} {
    dict incr counts removed
    lappend lines "removed $name"
    continue
  }
  if {[$other isDoNotTouch]} {
    dict incr counts marked
  }
  set before [net_pins $net]
  set after [net_pins $other]
  if {$before ne $after} {
    set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set removed_pins [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    set diodes_only [expr {![llength $removed_pins]}]
    foreach pin $added {
      set inst [$eco_block findInst [file dirname $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        set diodes_only 0
      }
    }
    if {$diodes_only} {
      dict incr counts diodes
      lappend lines "diodes [llength $added] $name"
    } else {
      dict incr counts new_pins
      lappend lines "new_pins $name"
    }
  } elseif {[wire_shapes $net] ne [wire_shapes $other]} {
    dict incr counts rerouted
    if {[$net getSigType] eq "CLOCK"} {
      dict incr counts rerouted_clock
    }
    lappend lines "rerouted [$net getSigType] $name"
  } else {
    dict incr counts same
  }
}
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "start_nets: [dict get $counts same] release 1.1 nets unchanged, [dict get $counts rerouted] with the same pins\
  rerouted ([dict get $counts rerouted_clock] of them clock nets), [dict get $counts diodes] given antenna diodes alone,\
  [dict get $counts new_pins] with other new or changed pins,\
  [dict get $counts removed] removed, [dict get $counts marked] left marked not to be touched; list in $::env(OUT)"
