# Clock-tree slew over both levels
#
# MODE=func CORNER=slow sta -no_splash -exit scripts/clock_slew.tcl

set script_name clock_slew
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set mode [setting MODE func]
set corner [setting CORNER slow]
set out_dir [setting OUT_DIR [file join $own_checks clock_slew]]
file mkdir $out_dir
set prefix [file join $out_dir ${mode}_$corner]
progress "mode $mode, corner $corner, reports in $prefix.*"

set instances [read_flat_design $corner]

# Record every clock-path transition limit that the constraints set
# The timer does not apply set_max_transition -clock_path to its slew checks, so
# the command is wrapped while the SDC is read and its limits are applied here.
set clock_path_limits {}
rename set_max_transition set_max_transition_plain
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set objects [lindex $args end]
    if {[llength $values] != 1} {
      stop "unparsed set_max_transition $args"
    }
    foreach clock $objects {
      lappend ::clock_path_limits [list [get_name $clock] [lindex $values 0]]
    }
  }
  uplevel 1 [list set_max_transition_plain {*}$args]
}
set sdc [read_mode_constraints $mode]
rename set_max_transition {}
rename set_max_transition_plain set_max_transition
if {[llength $clock_path_limits]} {
  set limit_source "SDC clock-path limits [join [lmap entry $clock_path_limits {join $entry { }}] {, }] ns"
} else {
  set limit_source "no SDC sets set_max_transition -clock_path, so Liberty's limits apply"
}
progress $limit_source

# Find every pin of the clock trees
progress "collecting clock-tree pins"
set clock_pins {}
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  lappend clock_pins $pin
  dict set nets [get_full_name $net] $net
}
progress "[llength $clock_pins] pins on [dict size $nets] clock nets"
if {![llength $clock_pins]} {
  stop "no clock-tree pins found"
}

# Read the timer's slew and Liberty limit at each pin of the clock nets
set checks [dict create]
dict for {name net} $nets {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 100000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      stop "unparsed slew line for net $name: $line"
    }
    dict set checks $pin [list $limit $slew]
  }
}

# Hold each pin to the tighter of Liberty's and the SDC's limit
set table [open $prefix.txt w]
puts $table "Clock-tree slew, mode $mode, corner $corner, $limit_source"
puts $table [format "%-60s %-7s %8s %8s %8s" pin clock "slew ns" "limit ns" "slack ns"]
set rows {}
set unchecked {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {![dict exists $checks $name]} {
    lappend unchecked $name
    continue
  }
  lassign [dict get $checks $name] limit slew
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  foreach entry $clock_path_limits {
    lassign $entry clock value
    if {$clock in $clocks && $value < $limit} {
      set limit $value
    }
  }
  lappend rows [list [expr {$limit - $slew}] $name [join $clocks ,] $slew $limit]
}
set over 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name clocks slew limit
  puts $table [format "%-60s %-7s %8.4f %8.4f %8.4f" $name $clocks $slew $limit $slack]
  if {$slack < 0} {
    incr over
  }
}
close $table
if {[llength $unchecked]} {
  miss "[llength $unchecked] clock-tree pins without a slew check, such as [lrange $unchecked 0 2]"
}
if {![llength $rows]} {
  stop "no slew was read at any clock-tree pin"
}
lassign [lindex [lsort -real -index 0 $rows] 0] slack name clocks slew limit
set worst [lindex [lsort -real -index 3 $rows] end]
set figures [format "%s %s: %d clock-tree pins, worst slew %.4f ns at %s (limit %.4f ns), least slack %.4f ns at %s, %s" \
  $mode $corner [llength $rows] [lindex $worst 3] [lindex $worst 1] [lindex $worst 4] $slack $name $limit_source]
if {$over} {
  miss "$over clock-tree pins over their slew limit, see $prefix.txt"
}
finish $figures
