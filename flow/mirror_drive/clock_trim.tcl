# Clock root re-trim on extracted routes

source [file join $flow_dir mirror_drive tree.tcl]

# Clock pins below a root's chain end, through buffers and clock gates
# A partition's clock pin stands for its registers, whose late arrivals lie
# between the shortest and the longest clock tree path of its timing view,
# each taken with the late derate, as flat timing sees them.
proc trim_root_sinks {net} {
  set sinks {}
  foreach current [clock_network_nets $net] {
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lappend sinks [list [pin_name $iterm] [expr {[[$inst getMaster] getName] eq $::partition}]]
    }
  }
  return $sinks
}

# Middle of a root's late arrivals at the slow corner, in ns
# With both corners loaded, the late arrival is the slow corner's.
proc trim_root_centre {sinks} {
  set low ""
  set high ""
  foreach sink $sinks {
    lassign $sink name block
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set first [expr {$block ? $arrival + $::trim_tree_min : $arrival}]
    set last [expr {$block ? $arrival + $::trim_tree_max : $arrival}]
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  return [expr {($low + $high) / 2}]
}

proc trim_centres {roots} {
  set centres [dict create]
  dict for {name root} $roots {
    dict set centres $name [trim_root_centre [dict get $root sinks]]
  }
  return $centres
}

# Find the roots of each domain and their own delay buffers
# A root's chain ends in a buffer named ..._root<n>_<k> or, for a partition,
# clock_core_partition<row>_<k>. Its own delay buffers are named after that
# buffer with _delay<serial> and stand in the order of their serials, in the
# chain or, for a clock gate, behind the gate. The first two are the ones that
# sizing trims.
proc trim_roots {} {
  set roots [dict create]
  set delays [dict create]
  set ends [dict create]
  set serial 0
  foreach inst [[block_db] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clock_(core|link|fabric)_(row[0-9]+_(west|east)|row[0-9]+|south)_root[0-9]+)_[0-9]+$} $name -> chain domain]} {
      dict lappend ends $domain,$chain $name
    } elseif {[regexp {^(clock_core_partition[0-9]+)_[0-9]+$} $name -> chain]} {
      dict lappend ends core,$chain $name
    } elseif {[regexp {^(.*)_delay([0-9]+)$} $name -> end number]} {
      dict lappend delays $end [list $number $name]
      set serial [expr {max($serial, $number)}]
    }
  }
  set ::clock_buffer_serial [expr {$serial + 1}]
  dict for {key names} $ends {
    lassign [split $key ,] domain chain
    set ordered [lsort -integer -index 1 [lmap name $names {list $name [lindex [split $name _] end]}]]
    set end [lindex $ordered end 0]
    set own [expr {[dict exists $delays $end] ? [lmap entry [lsort -integer -index 0 [dict get $delays $end]] {lindex $entry 1}] : {}}]
    dict set roots $domain $end [dict create delays $own \
      sinks [trim_root_sinks [clock_output [[block_db] findInst $end]]]]
  }
  return $roots
}

# Add or remove whole delay buffers until each root lies within the window that sizing can close around the target
# The window runs from early units before the target to late units after it,
# and each step is one unit.
proc trim_whole_buffers {domain roots target early late} {
  set unit $::clock_delay_unit
  set added 0
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set centres [trim_centres $roots]
    set changed 0
    dict for {name root} $roots {
      set slack [expr {$target - [dict get $centres $name]}]
      set own [dict get $root delays]
      if {$slack > $late * $unit} {
        set chain [list $name]
        set count [expr {int(floor(($slack - $late * $unit) / $unit)) + 1}]
        chain_insert chain $::delay_buffer $count
        dict set roots $name delays [concat $own [lrange $chain 0 end-1]]
        incr added $count
        incr changed
      } elseif {$slack < -$early * $unit && [llength $own]} {
        set chain [concat $own [list $name]]
        lappend ::trim_changed_nets [[[[[block_db] findInst [lindex $own end]] findITerm A] getNet] getName]
        chain_remove chain [lindex $own end]
        dict set roots $name delays [lrange $own 0 end-1]
        incr removed
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "Clock $domain re-trim: $added delay buffers added, $removed removed"
  return $roots
}

# Size each root's first two own delay buffers to bring its centre nearest the target
# Each size is tried on every root at once, first in one position and then in
# the other, and the pair whose two shifts bring a root nearest is kept.
proc trim_sizes {roots target} {
  dict for {name root} $roots {
    dict set roots $name trims [lrange [dict get $root delays] 0 1]
  }
  set base [trim_centres $roots]
  set current [dict create]
  dict for {name root} $roots {
    dict set current $name [lmap buffer [dict get $root trims] {[[[block_db] findInst $buffer] getMaster] getName}]
  }
  set shifts [dict create]
  foreach position {0 1} {
    foreach master $::trim_buffers {
      dict for {name root} $roots {
        set buffer [lindex [dict get $root trims] $position]
        if {$buffer ne ""} {
          replace_cell $buffer $master
        }
      }
      set centres [trim_centres $roots]
      dict for {name root} $roots {
        dict set shifts $name $position $master [expr {[dict get $centres $name] - [dict get $base $name]}]
        set buffer [lindex [dict get $root trims] $position]
        if {$buffer ne ""} {
          replace_cell $buffer [lindex [dict get $current $name] $position]
        }
      }
    }
  }

  # Keep the best pair of each root, the present one when nothing is nearer
  dict for {name root} $roots {
    set trims [dict get $root trims]
    set present [dict get $current $name]
    set shift_0 [expr {[llength $trims] > 0 ? [dict get $shifts $name 0 [lindex $present 0]] : 0.0}]
    set shift_1 [expr {[llength $trims] > 1 ? [dict get $shifts $name 1 [lindex $present 1]] : 0.0}]
    set best $present
    set best_error [expr {abs([dict get $base $name] - $target)}]
    foreach first [expr {[llength $trims] > 0 ? $::trim_buffers : [list ""]}] {
      foreach second [expr {[llength $trims] > 1 ? $::trim_buffers : [list ""]}] {
        set centre [dict get $base $name]
        if {$first ne ""} {
          set centre [expr {$centre + [dict get $shifts $name 0 $first] - $shift_0}]
        }
        if {$second ne ""} {
          set centre [expr {$centre + [dict get $shifts $name 1 $second] - $shift_1}]
        }
        if {abs($centre - $target) < $best_error - 0.002} {
          set best [lrange [list $first $second] 0 [expr {[llength $trims] - 1}]]
          set best_error [expr {abs($centre - $target)}]
        }
      }
    }
    foreach buffer $trims master $best {
      replace_cell $buffer $master
    }
  }
}

# Bring each root's centre nearest the domain's median, first by whole delay
# buffers and then by sizing its two trim buffers
# Each size is tried on every root at once, first in one position and then in
# the other, and the pair whose two shifts bring a root nearest is kept.
proc trim_domain {domain roots} {
  set start [trim_centres $roots]
  set sorted [lsort -real [dict values $start]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]

  # Raise the target to the latest root that can come no earlier, less what sizing can take
  dict for {name root} $roots {
    if {![llength [dict get $root delays]]} {
      set target [expr {max($target, [dict get $start $name] - 0.25 * $::clock_delay_unit)}]
    }
  }
  # Step by whole buffers, size, then step and size again in a narrower window
  foreach {early late} {0.4 0.6 0.3 0.3} {
    set roots [trim_whole_buffers $domain $roots $target $early $late]
    trim_sizes $roots $target
  }
  set after [trim_centres $roots]
  set before_values [dict values $start]
  set after_values [dict values $after]
  puts [format "Clock %s re-trim: %d roots, centres %.3f to %.3f ns before, %.3f to %.3f ns after, median %.3f ns" \
    $domain [dict size $roots] [tcl::mathfunc::min {*}$before_values] [tcl::mathfunc::max {*}$before_values] \
    [tcl::mathfunc::min {*}$after_values] [tcl::mathfunc::max {*}$after_values] $target]
  return [list $start $after $target $roots]
}

# Re-trim every domain and write each root's centre before and after
# The nets whose loads changed while no cell on them did are left in
# ::trim_changed_nets, for the caller to route again.
proc trim_clock_roots {stage} {
  set ::trim_changed_nets {}
  lassign [block_clock_tree_path [file join $::partition_views ${::partition}_slow.lib] $::partition_clock_pin] \
    tree_min tree_max
  set ::trim_tree_min [expr {$tree_min * $::clock_late_derate}]
  set ::trim_tree_max [expr {$tree_max * $::clock_late_derate}]
  set out [open [file join $::report_dir $stage.clock_trim.txt] w]
  puts $out [format "%-7s %-60s %6s %10s %10s %s" domain root sinks "before ns" "after ns" sizes]
  dict for {domain roots} [trim_roots] {
    lassign [trim_domain $domain $roots] before after target roots
    dict for {name root} $roots {
      set sizes [lmap buffer [lrange [dict get $root delays] 0 1] {[[[block_db] findInst $buffer] getMaster] getName}]
      puts $out [format "%-7s %-60s %6d %10.3f %10.3f %s" $domain $name [llength [dict get $root sinks]] \
        [dict get $before $name] [dict get $after $name] $sizes]
    }
    puts $out [format "%-7s median %.3f ns, before %.3f to %.3f, after %.3f to %.3f" $domain $target \
      [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
      [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]]]
  }
  close $out
  set nets {}
  foreach name [lsort -unique $::trim_changed_nets] {
    set net [[block_db] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set ::trim_changed_nets $nets
}
