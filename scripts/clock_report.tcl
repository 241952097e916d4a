# Clock insertion and skew over both levels
#
# CORNER=slow sta -no_splash -exit scripts/clock_report.tcl

set script_name clock_report
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set corner [setting CORNER slow]
set mode func
set out_dir [setting OUT_DIR [file join $own_checks clock_report]]
file mkdir $out_dir
set prefix [file join $out_dir $corner]
progress "corner $corner, reports in $prefix.*"

set instances [read_flat_design $corner]
set sdc [read_mode_constraints $mode]

# Limits at the slow corner, in ns
set limit_corner slow
set core_insertion_limit 5.1
set link_insertion_limit 3.5
set core_skew_limit 0.6

# Collect the flop clock pins and every clock pin of the SRAMs
progress "collecting flop and SRAM clock pins"
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni [concat $macros $partition_macros]} {
    lappend sinks $pin
  }
}
set flop_count [llength $sinks]
set sram_count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni [concat $macros $partition_macros]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
      incr sram_count
    }
  }
}
progress "$flop_count flop and $sram_count SRAM clock pins"
if {!$flop_count || !$sram_count} {
  stop "no flop or no SRAM clock pins found"
}

# Take each sink's late rise arrival from its clock's port
# The late arrival carries the 5% derate and the SDC's driving cell at the
# port, so insertion and skew are the pessimistic reading.
set groups [concat top $instances]
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  set group top
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set group $instance
    }
  }
  foreach key [list $group all] {
    dict lappend arrivals [list $clock $key] [list $arrival $name]
  }
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] clock pins without exactly one clock, such as [lrange $unclocked 0 2]"
}

# Write insertion and skew per clock and per level
set table [open $prefix.txt w]
puts $table "Clock arrivals at $corner, mode $mode, from [shown_path $sdc]"
puts $table [format "%-7s %-8s %6s %10s %10s %8s  %-50s %s" clock group pins "earliest" "insertion" skew "earliest pin" "latest pin"]
set figures {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach group [concat $groups all] {
    set key [list $clock $group]
    if {![dict exists $arrivals $key]} {
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $key]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set line [format "%-7s %-8s %6d %10.3f %10.3f %8.3f  %-50s %s" $clock $group [llength $sorted] $earliest $latest \
      $skew $earliest_pin $latest_pin]
    puts $table $line
    progress [format "%s %s: %d pins, insertion %.3f ns, skew %.3f ns" $clock $group [llength $sorted] $latest $skew]
    if {$group eq "all"} {
      dict set figures $clock [list $latest $skew]
    }
  }
}
close $table

# Hold the slow corner to the limits
foreach clock {core link} {
  if {![dict exists $figures $clock]} {
    miss "no $clock clock pins found"
  }
}
set summary {}
dict for {clock values} $figures {
  lassign $values insertion skew
  lappend summary [format "%s insertion %.3f ns skew %.3f ns" $clock $insertion $skew]
}
set summary "$corner: [join $summary {, }]"
if {$corner eq $limit_corner} {
  if {[dict exists $figures core]} {
    lassign [dict get $figures core] insertion skew
    if {$insertion > $core_insertion_limit} {
      miss [format "core insertion %.3f ns over %.1f ns" $insertion $core_insertion_limit]
    }
    if {$skew > $core_skew_limit} {
      miss [format "core skew %.3f ns over %.1f ns" $skew $core_skew_limit]
    }
  }
  if {[dict exists $figures link]} {
    lassign [dict get $figures link] insertion skew
    if {$insertion > $link_insertion_limit} {
      miss [format "link insertion %.3f ns over %.1f ns" $insertion $link_insertion_limit]
    }
  }
  append summary [format " (limits: core insertion %.1f ns, core skew %.1f ns, link insertion %.1f ns)" \
    $core_insertion_limit $core_skew_limit $link_insertion_limit]
} else {
  append summary " (the limits bind at the $limit_corner corner)"
}
finish $summary
