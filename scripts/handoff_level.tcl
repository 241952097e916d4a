# Hand-off level at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib sdc.tcl]

# Take an input from the environment where it is set
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts "$::script_name: $text"
  flush stdout
}

# Stop at once on anything that makes the run meaningless
proc stop {text} {
  puts "FAIL $::script_name: $text"
  exit 1
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "$path cannot be read or is empty"
  }
  return $path
}

set build [file normalize [setting BUILD [file join $root build]]]
set level [setting LEVEL lane_quad]
set mode [setting MODE func]
set corner [setting CORNER slow]

# Find the level's design and build folder
# The ECO top is the design mirror_drive, built in a folder of its own.
set level_designs {lane_quad lane_quad mirror_drive mirror_drive mirror_drive_eco mirror_drive}
if {![dict exists $level_designs $level]} {
  stop "no level $level"
}
set level_design [dict get $level_designs $level]
set level_dir [file join $build $level]

if {$mode ni {func shift}} {
  stop "no mode $mode"
}
if {![dict exists $kit_corners $corner]} {
  stop "no corner $corner in the kit's list ([dict keys $kit_corners])"
}
source [file join $root flow $level_design setup.tcl]
sta::set_thread_count [setting THREADS 4]

# Read the cells, the level's SRAMs and, at the top, the partition's timing view, at this corner alone
# The cells are read from the copy of the kit's Liberty that comes with the flow, as sign-off reads them.
# The copy in the kit's own tree is a later revision with other delay tables and pin capacitances,
# under which another register can be the one nearest a clock's mean arrival.
proc read_level_liberty {} {
  global build corner macros
  if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set, so the cells' Liberty that sign-off reads cannot be found"
  }
  set cells [dict get $::kit_corners $corner cells]
  read_liberty [require_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_$cells.lib]]
  foreach macro $macros {
    read_liberty [require_file [kit_macro_liberty $macro $corner]]
  }
  if {[info exists ::partition]} {
    read_liberty [require_file [file join $build $::partition ${::partition}_$corner.lib]]
  }
}

proc level_database {} {
  return [require_file [file join $::level_dir 6_final.odb]]
}

proc level_netlist {} {
  return [require_file [file join $::level_dir 6_final.v]]
}

proc level_parasitics {} {
  return [require_file [file normalize [setting SPEF [file join $::level_dir 6_final_$::corner.spef]]]]
}
