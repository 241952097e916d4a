# Flat timing across both levels
#
# MODE=func CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

set script_name flat_timing
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set mode [setting MODE func]
set corner [setting CORNER slow]
set out_dir [setting OUT_DIR [file join $own_checks flat_timing]]
file mkdir $out_dir
set prefix [file join $out_dir ${mode}_$corner]
progress "mode $mode, corner $corner, reports in $prefix.*"

set instances [read_flat_design $corner]
set sdc [read_mode_constraints $mode]

# Time every path of the mode
progress "timing"
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
progress "setup WNS [ns $setup_wns] ns TNS [ns $setup_tns] ns, hold WNS [ns $hold_wns] ns TNS [ns $hold_tns] ns"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $prefix.hold_paths.txt
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end > $prefix.setup_misses.txt
report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end > $prefix.hold_misses.txt
if {$setup_wns < 0} {
  miss "setup WNS [ns $setup_wns] ns (TNS [ns $setup_tns] ns), see $prefix.setup_misses.txt"
}
if {$hold_wns < 0} {
  miss "hold WNS [ns $hold_wns] ns (TNS [ns $hold_tns] ns), see $prefix.hold_misses.txt"
}

# Find the common pin of a path's launch and capture clock paths
# Path pins run from the endpoint back to the clock source.
proc common_clock_pin {path_end} {
  set launch [lreverse [[$path_end path] pins]]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} {
    return ""
  }
  set capture [lreverse [$capture_path pins]]
  set common ""
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin eq "" || $launch_pin ne $capture_pin} {
      break
    }
    set common $launch_pin
  }
  return $common
}

# Check hold on every link and code path of every instance
# These are the paths that share only part of their clock tree between launch and
# capture, so each row reports the pin where the two clock paths part.
progress "hold on the link and code pins of [join $instances {, }]"
set table [open $prefix.boundary_hold.txt w]
puts $table [format "%-10s %-16s %9s %10s  %-40s %-40s %s" instance pin "slack ns" "crpr ns" startpoint endpoint "common clock pin"]
set boundary_worst ""
set summaries {}
foreach instance $instances {
  foreach group {lk_* cd_*} {
    set pins [get_pins $instance/$group]
    if {![llength $pins]} {
      miss "$instance has no $group pins"
      continue
    }
    set worst ""
    set worst_pin ""
    set commons {}
    set unconstrained {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
      set chosen ""
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          continue
        }
        if {$chosen eq "" || [$path_end slack] < [$chosen slack]} {
          set chosen $path_end
        }
      }
      if {$chosen eq ""} {
        lappend unconstrained $pin_name
        puts $table [format "%-10s %-16s %9s" $instance [get_name $pin] "no path"]
        continue
      }
      # Take every figure of the path before asking for arrivals, which frees the path
      set slack [$chosen slack]
      set start [get_full_name [[[$chosen path] start_path] pin]]
      set end [get_full_name [$chosen pin]]
      set common [common_clock_pin $chosen]
      if {$common eq ""} {
        set common_name "none"
        set crpr 0.0
      } else {
        set common_name [get_full_name $common]
        set crpr [expr {([get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]) * 1e-9}]
      }
      if {$common_name ni $commons} {
        lappend commons $common_name
      }
      puts $table [format "%-10s %-16s %9s %10s  %-40s %-40s %s" $instance [get_name $pin] [ns $slack] [ns $crpr] \
        $start $end $common_name]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin_name
      }
    }
    if {[llength $unconstrained]} {
      miss "$instance: [llength $unconstrained] $group pins have no hold path, such as [lindex $unconstrained 0]"
    }
    if {$worst eq ""} {
      continue
    }
    set line [format "%s %s: %d pins, worst hold %s ns at %s, common clock pin %s" $instance $group [llength $pins] \
      [ns $worst] $worst_pin [join $commons {, }]]
    progress $line
    lappend summaries $line
    if {$worst < 0} {
      miss "hold [ns $worst] ns through $worst_pin"
    }
    if {$boundary_worst eq "" || $worst < $boundary_worst} {
      set boundary_worst $worst
    }
  }
}
close $table

set boundary_figure none
if {$boundary_worst ne ""} {
  set boundary_figure "[ns $boundary_worst] ns"
}
set figures [format "%s %s setup WNS %s ns TNS %s ns, hold WNS %s ns TNS %s ns, link and code hold worst %s" \
  $mode $corner [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] [ns $hold_tns] $boundary_figure]
set out [open $prefix.txt w]
puts $out $figures
puts $out [join $summaries "\n"]
puts $out [join [lmap failure $failures {format "miss: %s" $failure}] "\n"]
close $out
finish $figures
