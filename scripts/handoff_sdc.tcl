# Stand-alone hand-off constraints
#
# LEVEL=lane_quad MODE=func CORNER=slow openroad -no_init -exit scripts/handoff_sdc.tcl

set script_name handoff_sdc
source [file join [file dirname [file normalize [info script]]] handoff_level.tcl]
set flow_sdc [file join flow $level_design $mode.sdc]
set target [file normalize [setting TARGET [file join $level_dir ${level_design}_${mode}_$corner.sdc]]]
progress "$level $mode at the $corner corner, from $flow_sdc to $target"

# Load the final layout with its parasitics
read_level_liberty
read_db [level_database]
read_spef [level_parasitics]

# Record each budget that the sign-off helper resolves, in the order of the calls
# The flow's constraints source the helper themselves, which defines its commands
# afresh and drops any trace on them, so the traces are set again after every source.
set budgets {}
set measuring 0

proc record_budget {call code result operation} {
  if {$::measuring} {
    return
  }
  set command [lindex $call 0]
  set clock [lindex $call 1]
  if {$command eq "at_mean_arrival"} {
    set words {}
    foreach {option value} $result {
      if {$option eq "-reference_pin"} {
        set value [get_full_name $value]
      }
      lappend words $option $value
    }
    set ::measuring 1
    set mean [mean_clock_arrival $clock]
    set ::measuring 0
  } else {
    set words $result
    set mean $result
  }
  lappend ::budgets [list $command $clock $words $mean]
}

proc watch_helper {args} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne "" && ![llength [trace info execution ::$command]]} {
      trace add execution ::$command leave record_budget
    }
  }
}

# Read the flow's constraints as sign-off reads them, from the root on the built tree
set text [read [set handle [open [require_file [file join $root $flow_sdc]]]]]
close $handle
if {[regexp {SIGNOFF_\w+} $text variable]} {
  stop "$flow_sdc reads $variable, which only sign-off sets"
}
set ::clock_tree_built 1
trace add execution source leave watch_helper
cd $root
if {[catch {read_constraints $flow_sdc} message]} {
  stop $message
}
trace remove execution source leave watch_helper
foreach budget $budgets {
  lassign $budget command clock words mean
  progress "$command $clock: $words (mean [format %.3f $mean] ns)"
}

# Split the file into comments, blank lines and whole commands
proc split_commands {text} {
  set items {}
  set pending ""
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$pending eq ""} {
      if {[string trim $line] eq ""} {
        lappend items [list blank $line]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend items [list comment $line]
        continue
      }
      set pending $line
    } else {
      append pending "\n" $line
    }
    if {[info complete "$pending\n"]} {
      lappend items [list command $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    stop "unfinished command at the end of the file: [string range $pending 0 60]"
  }
  return $items
}

# Take the next recorded call, which must be the one that the text names
set next_budget 0
proc next_budget {command clock} {
  set budget [lindex $::budgets $::next_budget]
  incr ::next_budget
  if {[lrange $budget 0 1] ne [list $command $clock]} {
    stop "the text calls $command $clock where the session recorded [expr {$budget eq "" ? "no more calls" : [lrange $budget 0 1]}]"
  }
  return [lrange $budget 2 3]
}

# Write the words of a budget's clock as plain SDC
proc literal_clock {words} {
  if {![dict exists $words -reference_pin]} {
    stop "at_mean_arrival gave no reference pin ($words), so the tree was not propagated"
  }
  set literal {}
  foreach {option value} $words {
    if {$option eq "-reference_pin"} {
      if {[regexp {[\s{}]} $value]} {
        stop "reference pin '$value' cannot be written in braces"
      }
      set value "\[get_pins {$value}\]"
    }
    lappend literal "$option $value"
  }
  return [join $literal]
}

# Rewrite every call of the helper with its recorded result
set helper /opt/signoff/sdc.tcl
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
set expansions {}
set lines {}
set last_clock_line -1
foreach item [split_commands $text] {
  lassign $item kind line
  if {$kind ne "command"} {
    lappend lines $line
    continue
  }

  # Drop the helper
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
    if {$path ne $helper} {
      stop "$flow_sdc sources $path, which the hand-off cannot carry"
    }
    continue
  }

  # Keep a variable's budget clock for the commands that expand it
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [next_budget at_mean_arrival $clock] words mean
    dict set expansions $variable [literal_clock $words]
    lappend lines [format "# Budgets on %s count from the register nearest its mean clock arrival of %.3f ns." $clock $mean]
    continue
  }

  # Expand the calls and variables in a command
  while {[regexp -indices {\{\*\}\[at_mean_arrival\s+(\w+)\]} $line range clock_range]} {
    set clock [string range $line {*}$clock_range]
    set words [lindex [next_budget at_mean_arrival $clock] 0]
    set line [string replace $line {*}$range [literal_clock $words]]
  }
  while {[regexp -indices {\[mean_clock_arrival\s+(\w+)[^\]]*\]} $line range clock_range]} {
    set clock [string range $line {*}$clock_range]
    set mean [lindex [next_budget mean_clock_arrival $clock] 1]
    set line [string replace $line {*}$range $mean]
  }
  dict for {variable literal} $expansions {
    set line [regsub -all "\\{\\*\\}\\\$${variable}(?!\[\\w:\])" $line [string map {& \\& \\ \\\\} $literal]]
  }
  lappend lines $line
  if {[regexp {^\s*(\S+)} $line -> first] && $first in $clock_commands} {
    set last_clock_line [expr {[llength $lines] - 1}]
  }
}
if {$next_budget != [llength $budgets]} {
  stop "the text holds $next_budget of the [llength $budgets] calls that the session recorded"
}
if {$last_clock_line < 0} {
  stop "$flow_sdc defines no clock"
}

# Propagate the clocks, as the helper did at its first call
set lines [linsert $lines [expr {$last_clock_line + 1}] {set_propagated_clock [all_clocks]}]

# Title the file with its corner and its source
set corner_name [dict get {slow slow typ typical fast fast} $corner]
set title [lindex $lines 0]
if {![string match "# *" $title]} {
  stop "$flow_sdc does not begin with a title"
}
set header [list "$title, $corner_name corner" "#" \
  "# Written by scripts/handoff_sdc.tcl from $flow_sdc" \
  "# on the final layout with the $corner_name corner's parasitics. Port budgets count" \
  "# from the register nearest each clock's mean arrival, which moves between" \
  "# corners, so every corner has its own file."]
set lines [concat $header [lrange $lines 1 end]]

# Close up the blank lines that the dropped commands leave
set result {}
foreach line $lines {
  if {[string trim $line] eq "" && ([llength $result] == 0 || [string trim [lindex $result end]] eq "")} {
    continue
  }
  lappend result $line
}
set output "[string trimright [join $result "\n"] "\n"]\n"

# Stop on anything that still needs the helper or Tcl expansion
foreach pattern {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff {\{\*\}} {(?n)^\s*source\s}} {
  if {[regexp -- $pattern $output found]} {
    stop "the rewritten constraints still hold '$found'"
  }
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $output
close $handle
progress "wrote $target with [llength $budgets] resolved budget clocks"
