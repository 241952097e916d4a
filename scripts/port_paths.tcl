# Port paths of the partitions

set script_name port_paths
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
package require json
set mode [setting MODE func]
set corner [setting CORNER slow]
set out_dir [setting OUT_DIR [file join $own_checks port_paths]]
file mkdir $out_dir
set prefix [file join $out_dir ${mode}_$corner]
progress "mode $mode, corner $corner, reports in $prefix.*"

set instances [read_flat_design $corner]
set sdc [read_mode_constraints $mode]
progress "timing"
sta::worst_slack_cmd max

# Report the worst path through a pin as a dict of its JSON report
# Points are dicts with pin, arrival (s) and, where a net crosses a partition's edge, hier_pins.
proc worst_path {pin side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1 -format json
  set text [sta::redirect_string_end]
  if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
    miss "unparsed path report through [get_full_name $pin]: [string range $text 0 80]"
    return ""
  }
  set worst ""
  foreach check [dict get $report checks] {
    foreach section {source_clock_path source_path slack} {
      if {![dict exists $check $section]} {
        miss "path report through [get_full_name $pin] has no $section"
        return ""
      }
    }
    if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
      set worst $check
    }
  }
  return $worst
}

# Find the point of a path where the net crosses the named partition pin
proc edge_index {points pin_name} {
  set index 0
  foreach point $points {
    if {[dict exists $point hier_pins] && $pin_name in [dict get $point hier_pins]} {
      return $index
    }
    incr index
  }
  return -1
}

# Measure the partition's share of a path, in ns
# An input's share runs from the first pin inside to the register's data pin,
# and an output's from the launching clock pin to the driver of the port's net.
# The net that crosses the edge is counted apart, since its wire lies on both levels.
proc inside_share {check instance pin_name direction} {
  set points [dict get $check source_path]
  set edge [edge_index $points $pin_name]
  if {$edge < 0} {
    miss "path through $pin_name shows no crossing of the partition's edge"
    return ""
  }
  set edge_arrival [dict get [lindex $points $edge] arrival]
  if {$direction eq "in"} {
    set first [lindex $points [expr {$edge + 1}]]
    if {$first eq "" || ![string match $instance/* [dict get $first pin]]} {
      miss "path through $pin_name does not enter $instance after the edge"
      return ""
    }
    set first_arrival [dict get $first arrival]
    set inside [expr {[dict get [lindex $points end] arrival] - $first_arrival}]
    set edge_net [expr {$first_arrival - $edge_arrival}]
  } else {
    if {![string match $instance/* [dict get [lindex $points $edge] pin]]} {
      miss "the net of $pin_name is not driven from inside $instance"
      return ""
    }
    set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
    set inside [expr {$edge_arrival - $launch}]
    set next [lindex $points [expr {$edge + 1}]]
    set edge_net [expr {$next eq "" ? 0.0 : [dict get $next arrival] - $edge_arrival}]
  }
  return [list [expr {$inside * 1e9}] [expr {$edge_net * 1e9}]]
}

proc path_end_pin {check which} {
  set points [dict get $check source_path]
  return [dict get [lindex $points [expr {$which eq "start" ? 0 : "end"}]] pin]
}

# Time each link and code pin of every instance, late and early
set groups {lk_* in cd_* out}
set pin_table [open $prefix.pins.txt w]
puts $pin_table [format "%-8s %-12s %9s %9s %9s %9s %9s  %-36s %s" instance pin "setup ns" "hold ns" "in max" \
  "in min" "edge net" "setup startpoint" "setup endpoint"]
set summaries {}
set clock_edges [dict create]
foreach instance $instances {
  foreach {group direction} $groups {
    set pins [get_pins -quiet $instance/$group]
    if {![llength $pins]} {
      miss "$instance has no $group pins"
      continue
    }
    set figures [dict create]
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set setup [worst_path $pin max]
      set hold [worst_path $pin min]
      if {$setup eq "" || $hold eq ""} {
        miss "$pin_name has no constrained setup or hold path"
        continue
      }
      set late [inside_share $setup $instance $pin_name $direction]
      set early [inside_share $hold $instance $pin_name $direction]
      if {$late eq "" || $early eq ""} {
        continue
      }
      lassign $late inside_max edge_net
      set inside_min [lindex $early 0]
      set setup_slack [expr {[dict get $setup slack] * 1e9}]
      set hold_slack [expr {[dict get $hold slack] * 1e9}]
      puts $pin_table [format "%-8s %-12s %9.3f %9.3f %9.3f %9.3f %9.3f  %-36s %s" $instance [get_name $pin] \
        $setup_slack $hold_slack $inside_max $inside_min $edge_net [path_end_pin $setup start] [path_end_pin $setup end]]

      # Keep the worst of each figure with its pin
      foreach {key value worst} [list setup $setup_slack min hold $hold_slack min inside_max $inside_max max \
          inside_min $inside_min min edge_net $edge_net max] {
        if {![dict exists $figures $key] || [tcl::mathfunc::$worst $value [lindex [dict get $figures $key] 0]] == $value} {
          dict set figures $key [list $value [get_name $pin]]
        }
      }

      # Keep the late arrival at the partition's clock pin from an output's launch
      if {$direction eq "out" && ![dict exists $clock_edges $instance]} {
        set clock_points [dict get $setup source_clock_path]
        set index [edge_index $clock_points $instance/$partition_clock_pin]
        if {$index >= 0} {
          dict set clock_edges $instance [expr {[dict get [lindex $clock_points $index] arrival] * 1e9}]
        }
      }
    }
    if {[dict size $figures] != 5} {
      miss "$instance $group: no pin gave every figure"
      continue
    }
    set line [format "%s %s: %d pins, setup %.3f ns at %s, hold %.3f ns at %s, inside %.3f to %.3f ns, edge net up to %.3f ns" \
      $instance $group [llength $pins] {*}[dict get $figures setup] {*}[dict get $figures hold] \
      [lindex [dict get $figures inside_min] 0] [lindex [dict get $figures inside_max] 0] \
      [lindex [dict get $figures edge_net] 0]]
    progress $line
    lappend summaries $line
    foreach key {setup hold} {
      lassign [dict get $figures $key] value pin_name
      if {$value < 0} {
        miss [format "%s %.3f ns through %s/%s" $key $value $instance $pin_name]
      }
    }
  }
}
close $pin_table

# Take each instance's insertion from its clock pin to its registers
# The late arrivals are those that the outputs' launch uses.
set insertion_lines {}
foreach instance $instances {
  if {![dict exists $clock_edges $instance]} {
    miss "no launch clock path of $instance crosses its $partition_clock_pin pin"
    continue
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    miss "$instance has no register clock pins"
    continue
  }
  set edge [dict get $clock_edges $instance]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s clock: %d register clock pins, insertion from %s %.3f to %.3f ns, mean %.3f ns" $instance \
    [llength $arrivals] $partition_clock_pin [expr {[lindex $arrivals 0] - $edge}] [expr {[lindex $arrivals end] - $edge}] \
    [expr {$mean - $edge}]]
  progress $line
  lappend insertion_lines $line
}

# List the worst flat paths of the mode
set worst_lines {}
foreach {side label} {max setup min hold} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_unconstrained] || $count == 5} {
      continue
    }
    set clock [$path_end target_clk]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    lappend worst_lines [format "%s %8s ns  %-6s %s -> %s" $label [ns [$path_end slack]] $clock_name \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    incr count
  }
  if {!$count} {
    miss "no constrained $label path found"
  }
}

# Write the excerpt, with every section
set out [open $prefix.txt w]
puts $out "Port paths, $mode mode, $corner corner, flat with extracted parasitics, from [shown_path $sdc]"
puts $out "\nLink and code pins (inside: first pin inside to register, or clock pin of the register to the port's driver)"
puts $out [join $summaries "\n"]
puts $out "\nClock insertion inside each instance (late)"
puts $out [join $insertion_lines "\n"]
puts $out "\nWorst flat paths (slack, capture clock, startpoint -> endpoint)"
puts $out [join $worst_lines "\n"]
if {[llength $failures]} {
  puts $out "\n[join [lmap failure $failures {format "miss: %s" $failure}] "\n"]"
}
close $out
foreach {section count expected} [list "link and code pins" [llength $summaries] [expr {2 * [llength $instances]}] \
    "clock insertion" [llength $insertion_lines] [llength $instances] "worst paths" [llength $worst_lines] 10] {
  if {$count != $expected} {
    miss "$section section has $count of its $expected lines"
  }
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
finish [format "%s %s setup WNS %s ns, hold WNS %s ns, %d link and code groups" $mode $corner [ns $worst_setup] \
  [ns $worst_hold] [llength $summaries]]
