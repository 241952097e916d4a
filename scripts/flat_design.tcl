# Flat design of both levels

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib sdc.tcl]
source [file join $root flow mirror_drive setup.tcl]

# Take an input from the environment where it is set
# BUILD, TOP_DIR, TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF and SDC replace the final files.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD [file join $root build]]
set threads [setting THREADS 3]

# Find the top's build folder and the folder for its reports
# A top built in a folder of another name than its design (the ECO top) gets
# its reports in a subfolder of that name, apart from the release top's.
set top_dir [setting TOP_DIR [file join $build $design]]
set own_checks [file join $build own_checks]
if {[file tail $top_dir] ne $design} {
  set own_checks [file join $own_checks [file tail $top_dir]]
}

set failures {}

# Record a miss, which makes the script exit non-zero at its end
proc miss {text} {
  lappend ::failures $text
  puts "miss: $text"
}

proc progress {text} {
  puts "$::script_name: $text"
  flush stdout
}

# Stop at once on something that makes the run meaningless
proc stop {text} {
  puts "FAIL $::script_name: $text"
  exit 1
}

# Give a path relative to the checkout, or to $PDK_ROOT for the kit's files, as reports show it
proc shown_path {path} {
  if {[file pathtype $path] ne "absolute"} {
    return $path
  }
  # Normalize a name inside the build folder, so that a linked folder resolves.
  set build_folder [file dirname [file normalize [file join $::root build name]]]
  set bases [list $build_folder build/ $::root {}]
  if {[info exists ::env(PDK_ROOT)] && $::env(PDK_ROOT) ne ""} {
    lappend bases [file normalize $::env(PDK_ROOT)] {$PDK_ROOT/}
  }
  set full [file normalize $path]
  foreach {base prefix} $bases {
    if {[string first $base/ $full] == 0} {
      return $prefix[string range $full [string length $base/] end]
    }
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Read both netlists, link the top flat and annotate each level's parasitics
proc read_flat_design {corner} {
  global build root design top_dir partition partition_count partition_pattern macros partition_macros
  set top_netlist [setting TOP_NETLIST [file join $top_dir 6_final.v]]
  set partition_netlist [setting PARTITION_NETLIST [file join $build $partition 6_final.v]]
  set top_spef [setting TOP_SPEF [file join $top_dir 6_final_$corner.spef]]
  set partition_spef [setting PARTITION_SPEF [file join $build $partition 6_final_$corner.spef]]
  foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef] {
    if {![file readable $path]} {
      stop "$path cannot be read"
    }
  }
  if {![dict exists $::kit_corners $corner]} {
    stop "no corner $corner in the kit's list ([dict keys $::kit_corners])"
  }
  sta::set_thread_count $::threads

  # Read the kit's cells and both levels' SRAMs at this corner alone
  progress "reading $corner Liberty"
  read_liberty [kit_cell_liberty $corner]
  foreach macro [concat $macros $partition_macros] {
    read_liberty [kit_macro_liberty $macro $corner]
  }

  # Link the top with the partition defined by its own netlist
  # The partition's netlist is read last, so that its module replaces any stub that the top's netlist carries.
  progress "reading $top_netlist and $partition_netlist"
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design $design
  set black_boxes {}
  set leaf_count 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    incr leaf_count
    if {[$inst liberty_cell] eq "NULL"} {
      lappend black_boxes [get_full_name $inst]
    }
  }
  if {[llength $black_boxes]} {
    stop "[llength $black_boxes] instances have no Liberty cell or netlist: [lrange $black_boxes 0 4]"
  }
  set instances {}
  for {set index 0} {$index < $partition_count} {incr index} {
    set name [format $partition_pattern $index]
    set cell [get_cells -quiet $name]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $partition} {
      stop "$name is not a linked $partition"
    }
    lappend instances $name
  }
  progress "linked $design flat: $leaf_count cells, partitions [join $instances {, }]"

  # Annotate the top's parasitics and each partition's by its instance path
  progress "reading $top_spef"
  read_spef $top_spef
  foreach name $instances {
    progress "reading $partition_spef for $name"
    read_spef -path $name $partition_spef
  }
  check_annotation $instances
  return $instances
}

# Every driver with a load must have parasitics, counted by level
proc check_annotation {instances} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing [dict create top 0]
  foreach name $instances {
    dict set missing $name 0
  }
  set examples {}
  set section ""
  set sections 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      incr sections
      continue
    }
    if {$section eq "partially unannotated" && [regexp {^  \S} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      stop "unparsed annotation line: $line"
    }
    if {$section eq "unannotated" && ![driver_has_loads $name]} {
      continue
    }
    set level top
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    dict incr missing $level
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  }
  if {$sections != 2} {
    stop "the annotation report has $sections of its 2 sections"
  }
  set total 0
  dict for {level count} $missing {
    incr total $count
  }
  if {$total} {
    set counts [join [lmap {level count} $missing {format "%s %d" $level $count}] ", "]
    miss "$total loaded drivers without parasitics ($counts), such as [join $examples {, }]"
  } else {
    progress "parasitics: every loaded driver annotated"
  }
}

proc driver_has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

# Read a mode's committed constraints on the built tree, with the specification's derates
proc read_mode_constraints {mode} {
  global root design
  set sdc [setting SDC [file join $root flow $design $mode.sdc]]
  progress "reading $sdc"
  set ::clock_tree_built 1
  if {[catch {read_constraints $sdc} message]} {
    stop $message
  }
  if {![llength [all_clocks]]} {
    stop "$sdc defines no clock"
  }
  set_propagated_clock [all_clocks]

  # Apply 5% derates after the constraints, so that no mode file can time the flat design with less
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
  return $sdc
}

# Write the summary line, and exit non-zero on any miss
proc finish {figures} {
  global failures
  if {[llength $failures]} {
    puts "FAIL $::script_name: $figures; [llength $failures] miss(es): [join $failures {; }]"
    exit 1
  }
  puts "PASS $::script_name: $figures"
  exit 0
}
