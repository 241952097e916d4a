# Hand-off constraints timed against the flow's
#
# The flow's constraints on the final database, with the sign-off helper:
#   LEVEL=lane_quad MODE=func CORNER=slow FIGURES=flow.tsv openroad -no_init -exit scripts/handoff_sdc_timing.tcl
# The stand-alone constraints on the final netlist, compared with those figures:
#   LEVEL=lane_quad MODE=func CORNER=slow SDC=build/lane_quad/lane_quad_func_slow.sdc FIGURES=handoff.tsv \
#     REFERENCE=flow.tsv sta -no_splash -exit scripts/handoff_sdc_timing.tcl

set script_name handoff_sdc_timing
source [file join [file dirname [file normalize [info script]]] handoff_level.tcl]
set on_database [expr {[info commands ::ord::get_db] ne ""}]
set figures [setting FIGURES ""]
set reference [setting REFERENCE ""]
if {$figures eq ""} {
  stop "FIGURES names no file for the figures"
}
set figures [file normalize $figures]
if {$reference ne ""} {
  set reference [file normalize $reference]
}

# Slacks that differ by less than this are equal
# The session on the database and the one on the netlist gave slacks up to 0.00001 ns
# apart on the final layouts, and the project's reports print slack to 0.001 ns. The
# constraints themselves, reference pins included, are compared exactly.
set tolerance 0.001

read_level_liberty
if {$on_database} {
  # Read the flow's constraints as sign-off reads them, on the built tree from the root
  set sdc [setting SDC [file join flow $level_design $mode.sdc]]
  progress "$level $mode at the $corner corner: $sdc on the final database"
  read_db [level_database]
  read_spef [level_parasitics]
  set ::clock_tree_built 1
  cd $root
  if {[catch {read_constraints $sdc} message]} {
    stop $message
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Read the parasitics again
  # The helper's timing queries keep each net's reduced model, which the loads set after them do not reach.
  read_spef [level_parasitics]
} else {
  # Read the stand-alone constraints in a plain session on the netlist
  set sdc [require_file [file normalize [setting SDC [file join $level_dir ${level_design}_${mode}_$corner.sdc]]]]
  progress "$level $mode at the $corner corner: $sdc on the final netlist"
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {/opt/signoff|^\s*source\s} $text found]} {
    stop "$sdc is not stand-alone: it holds '$found'"
  }
  read_verilog [level_netlist]
  link_design $level_design
  read_spef [level_parasitics]
  if {[catch {read_constraints $sdc} message]} {
    stop $message
  }
  if {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""} {
    stop "$sdc brought in the sign-off helper"
  }
}
if {![llength [all_clocks]]} {
  stop "$sdc defines no clock"
}

# Write the constraints as the timer holds them
set held [file rootname $figures].sdc
file mkdir [file dirname $held]
write_sdc -no_timestamp -digits 6 $held

# Time with sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "timing"
set worst(setup) [sta::worst_slack_cmd max]
set worst(hold) [sta::worst_slack_cmd min]

# Write the worst slacks and every endpoint's setup and hold slack, in ns
# An endpoint that no check constrains has the slack INF.
set count(setup) 0
set count(hold) 0
set lines {}
foreach pin [sta::endpoints] {
  set row [list slack [get_full_name $pin]]
  foreach {check property} {setup slack_max hold slack_min} {
    set value [get_property $pin $property]
    if {$value ne "INF"} {
      incr count($check)
    }
    lappend row $value
  }
  lappend lines [join $row "\t"]
}
set lines [lsort $lines]
foreach check {setup hold} {
  set worst($check) [format %.6f [expr {$worst($check) * 1e9}]]
  set lines [linsert $lines 0 [join [list endpoints $check $count($check)] "\t"]]
  set lines [linsert $lines 0 [join [list worst $check $worst($check)] "\t"]]
}
file mkdir [file dirname $figures]
set handle [open $figures w]
puts $handle [join $lines "\n"]
close $handle
set summary "setup WNS $worst(setup) ns on $count(setup) endpoints, hold WNS $worst(hold) ns on $count(hold) endpoints"
progress "$summary, written to $figures"
if {$reference eq ""} {
  puts "PASS $script_name: $level $mode $corner: $summary"
  exit 0
}

# Read a figures file into a dict of worst, endpoints and slack
proc read_figures {path} {
  set handle [open [require_file $path]]
  set text [read $handle]
  close $handle
  set found [dict create worst {} endpoints {} slack {}]
  foreach line [split [string trimright $text "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] in {worst endpoints} && [llength $fields] == 3} {
      dict set found [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "slack" && [llength $fields] == 4} {
      dict set found slack [lindex $fields 1] [lrange $fields 2 3]
    } else {
      stop "unparsed line in $path: $line"
    }
  }
  foreach key {worst endpoints} {
    foreach check {setup hold} {
      if {![dict exists $found $key $check]} {
        stop "$path has no $key $check line"
      }
    }
  }
  return $found
}

# Compare two slacks, INF only with INF
proc slack_difference {first second} {
  if {$first eq "INF" || $second eq "INF"} {
    return [expr {$first eq $second ? 0.0 : "INF"}]
  }
  return [expr {abs($first - $second)}]
}

# Read a file's lines
proc read_lines {path} {
  set handle [open [require_file $path]]
  set text [read $handle]
  close $handle
  return [split [string trimright $text "\n"] "\n"]
}

# Compare the constraints as held, line by line
set differences {}
set flow_held [read_lines [file rootname $reference].sdc]
set own_held [read_lines $held]
set changed 0
foreach own_line $own_held flow_line $flow_held {
  if {$own_line ne $flow_line} {
    if {!$changed} {
      set first "'[string range $own_line 0 150]' against '[string range $flow_line 0 150]'"
    }
    incr changed
  }
}
if {$changed} {
  lappend differences "$changed lines of the constraints as held differ, the first $first"
}

# Compare with the flow's figures, endpoint by endpoint
set flow [read_figures $reference]
set own [read_figures $figures]
set largest 0.0
foreach check {setup hold} {
  set flow_worst [dict get $flow worst $check]
  set own_worst [dict get $own worst $check]
  if {[slack_difference $flow_worst $own_worst] > $tolerance} {
    lappend differences "$check WNS $own_worst ns against $flow_worst ns"
  }
  set flow_count [dict get $flow endpoints $check]
  set own_count [dict get $own endpoints $check]
  if {$flow_count != $own_count} {
    lappend differences "$own_count $check endpoints against $flow_count"
  }
}
set flow_slacks [dict get $flow slack]
set own_slacks [dict get $own slack]
set missing {}
foreach name [dict keys $flow_slacks] {
  if {![dict exists $own_slacks $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $own_slacks] {
  if {![dict exists $flow_slacks $name]} {
    lappend extra $name
  }
}
if {[llength $missing]} {
  lappend differences "[llength $missing] endpoints missing, such as [lindex $missing 0]"
}
if {[llength $extra]} {
  lappend differences "[llength $extra] endpoints added, such as [lindex $extra 0]"
}
set moved {}
dict for {name pair} $own_slacks {
  if {![dict exists $flow_slacks $name]} {
    continue
  }
  foreach check {setup hold} own_value $pair flow_value [dict get $flow_slacks $name] {
    set difference [slack_difference $own_value $flow_value]
    if {$difference eq "INF" || $difference > $tolerance} {
      lappend moved "$name $check $own_value ns against $flow_value ns"
    } elseif {$difference > $largest} {
      set largest $difference
    }
  }
}
if {[llength $moved]} {
  lappend differences "[llength $moved] endpoint slacks differ, such as [lindex $moved 0]"
}
set compared "[dict size $own_slacks] endpoints"
if {[llength $differences]} {
  puts "FAIL $script_name: $level $mode $corner against the flow's constraints: [join $differences {; }]"
  exit 1
}
puts "PASS $script_name: $level $mode $corner: $summary, as with the flow's constraints\
  ([llength $own_held] lines of constraints as held alike, largest endpoint difference [format %.6f $largest] ns over $compared)"
