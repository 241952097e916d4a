# Top-level clock tree helpers

# Boxes are lists {x1 y1 x2 y2} in microns, points {x y} and paths lists of points.

proc box_of {inst {margin 0.0}} {
  set box [$inst getBBox]
  return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Whether an axis-parallel segment runs through the inside of any box
proc segment_blocked {from to boxes} {
  lassign $from x1 y1
  lassign $to x2 y2
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$low_x < $bx2 && $high_x > $bx1 && $low_y < $by2 && $high_y > $by1} {
      return 1
    }
  }
  return 0
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Nearest point outside the boxes, for an end that lies inside one
proc outside_point {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x1 - 0.5}] $y] [list [expr {$x2 + 0.5}] $y] \
        [list $x [expr {$y1 - 0.5}]] [list $x [expr {$y2 + 0.5}]]]
      set best ""
      foreach move $moves {
        set distance [path_length [list $point $move]]
        if {$best eq "" || $distance < $best_distance} {
          set best $move
          set best_distance $distance
        }
      }
      return $best
    }
  }
  return $point
}

# Manhattan path from one point to another whose buffers can stand outside the boxes
# Paths turn once, or twice through one of the corridors (a y for a horizontal
# run, or an x for a vertical one), and the shortest clear one wins. An end
# inside a box, such as a macro pin in its halo, is reached by a last run from
# the nearest point outside.
proc clear_path {from to boxes corridors_y corridors_x} {
  set start [outside_point $from $boxes]
  set end [outside_point $to $boxes]
  lassign $start x1 y1
  lassign $end x2 y2
  set candidates [list [list $start [list $x1 $y2] $end] [list $start [list $x2 $y1] $end]]
  foreach y $corridors_y {
    lappend candidates [list $start [list $x1 $y] [list $x2 $y] $end]
  }
  foreach x $corridors_x {
    lappend candidates [list $start [list $x $y1] [list $x $y2] $end]
  }
  set best ""
  foreach path $candidates {
    set blocked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      if {[segment_blocked $a $b $boxes]} {
        set blocked 1
        break
      }
    }
    if {!$blocked && ($best eq "" || [path_length $path] < [path_length $best])} {
      set best $path
    }
  }
  if {$best eq ""} {
    puts "Warning: no clear clock path from ($x1 $y1) to ($x2 $y2)"
    set best [lindex $candidates 0]
  }
  if {$end ne $to} {
    lappend best $to
  }
  return $best
}

# Places for buffers along a path, one every step at most, the first at its start
proc path_buffer_points {path step} {
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [point_along $path [expr {$length * $index / $count}]]
  }
  return $points
}

# Point at a distance along a path
proc point_along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [path_length [list $from $to]]
    if {$distance <= $length || $to eq [lindex $path end]} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# Buffer centred on a point, driving a net of its own named after it
proc add_clock_buffer {name master x y input_net} {
  set block [block_db]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [dbu [expr {$x - [microns [$cell getWidth]] / 2}]] [dbu [expr {$y - [microns [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  return $inst
}

proc clock_output {inst} {
  return [[$inst findITerm X] getNet]
}

# Move load pins onto a net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Chain of buffers at the given points, taking its input from a net and driving the loads
# Returns the buffer names.
proc build_chain {prefix master points input_net loads} {
  set names {}
  set net $input_net
  set index 0
  foreach point $points {
    set inst [add_clock_buffer ${prefix}_$index $master {*}$point $net]
    set net [clock_output $inst]
    lappend names ${prefix}_$index
    incr index
  }
  move_loads $loads $net
  return $names
}

# Insert buffers ahead of a chain's last buffer, at its place
# The last buffer stands at the chain's end, so each new buffer drives only the
# next one's input and adds about the same delay wherever the chain runs.
proc chain_insert {names_var master count {prefix ""}} {
  upvar 1 $names_var names
  set block [block_db]
  set last [$block findInst [lindex $names end]]
  lassign [iterm_point [$last findITerm A]] x y
  if {$prefix eq ""} {
    set prefix [lindex $names end]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_delay[incr ::clock_buffer_serial]
    set inst [add_clock_buffer $name $master $x $y [[$last findITerm A] getNet]]
    move_loads [list [$last findITerm A]] [clock_output $inst]
    set names [linsert $names end-1 $name]
  }
}

# Remove a buffer that chain_insert added
proc chain_remove {names_var name} {
  upvar 1 $names_var names
  set inst [[block_db] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [clock_output $inst]
  set loads [input_iterms $output]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  move_loads $loads $input
  set names [lsearch -all -inline -not -exact $names $name]
}

proc chain_delay_buffers {names} {
  return [lsearch -all -inline -glob $names *_delay*]
}

# Clock sinks of a port, reached through clock gates
# Returns a dict: flops (clock pins of registers), gates (gate name -> the sinks
# right behind it, registers and gates), macros (instance name -> its clock pins
# on the port) and blocks (hardened blocks' clock pins).
proc clock_sinks {port macro_pins} {
  set block [block_db]
  set root [[$block findBTerm $port] getNet]
  set flops {}
  set gates [dict create]
  set macros [dict create]
  set blocks {}
  set top_gates {}
  set pending [list [list $root ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        error "clock net [$net getName] already has the buffer [$inst getName]"
      } elseif {[is_clock_gate $inst]} {
        if {$pin ne "CLK"} {
          continue
        }
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        if {$gate eq ""} {
          lappend top_gates [$inst getName]
        } else {
          dict lappend gates $gate [list gate [$inst getName]]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {$pin in $macro_pins} {
          dict lappend macros [$inst getName] $iterm
        } elseif {$pin eq $::partition_clock_pin} {
          lappend blocks $iterm
        }
      } elseif {$gate eq ""} {
        lappend flops $iterm
      } else {
        dict lappend gates $gate [list flop $iterm]
      }
    }
  }
  return [dict create flops $flops gates $gates macros $macros blocks $blocks top_gates $top_gates]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers below a net, through buffers and clock gates
proc registers_below {net} {
  set names {}
  foreach current [clock_network_nets $net] {
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock] &&
          [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend names [pin_name $iterm]
      }
    }
  }
  return $names
}

# Clock pins whose arrival a root sets
proc root_sinks {root} {
  set inst [[block_db] findInst [dict get $root name]]
  switch [dict get $root kind] {
    gate {return [registers_below [[$inst findITerm GCLK] getNet]]}
    free {return [registers_below [clock_output $inst]]}
    macro - block {return [lmap iterm [dict get $root loads] {pin_name $iterm}]}
  }
}

# Split {iterm point} members into clusters no wider or taller than a size
# A cluster that is too large is cut at the median of its longer side.
# With a depth, the cut is made that many times at most, whatever the size.
proc split_by_extent {members size {depth -1}} {
  set xs [lmap member $members {lindex $member 1 0}]
  set ys [lmap member $members {lindex $member 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] < 2 || max($width, $height) <= $size || $depth == 0} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -command {apply {{a b} {expr {$a < $b ? -1 : $a > $b ? 1 : 0}}}} \
    -index [list 1 $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_extent [lrange $sorted 0 $half-1] $size [expr {$depth - 1}]] \
    [split_by_extent [lrange $sorted $half end] $size [expr {$depth - 1}]]]
}

# Move each clock gate to the middle of what it clocks, cloned once for each
# group that its loads lie in and for each cluster of the cluster size
# Gates are taken deepest first, so that a gate that clocks other gates sees
# them where they end up. A clone takes the same clock, enable and test enable.
proc split_gates {port group_of} {
  set block [block_db]
  set found {}
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [list $depth [$inst getName]]
        lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
      }
    }
  }
  set clones 0
  foreach entry [lsort -integer -decreasing -index 0 $found] {
    set inst [$block findInst [lindex $entry 1]]
    set gate [$inst getName]
    set by_group [dict create]
    foreach iterm [input_iterms [[$inst findITerm GCLK] getNet]] {
      set point [iterm_point $iterm]
      dict lappend by_group [{*}$group_of $point] [list $iterm $point]
    }
    set clusters {}
    dict for {group members} $by_group {
      lappend clusters {*}[split_by_extent $members $::clock_cluster_size]
    }
    set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
    set index 0
    foreach members $clusters {
      if {$index == 0} {
        set member_inst $inst
      } else {
        set member_inst [odb::dbInst_create $block [$inst getMaster] "${gate}_clone$index"]
        foreach pin {CLK GATE SCE} {
          [$member_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "${gate}_clone${index}_clock"]
        $output setSigType CLOCK
        [$member_inst findITerm GCLK] connect $output
        move_loads [lmap member $members {lindex $member 0}] $output
        incr clones
      }
      incr index
      lassign [centroid [lmap member $members {lindex $member 1}]] x y
      set width [microns [[$member_inst getMaster] getWidth]]
      $member_inst setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
      $member_inst setPlacementStatus PLACED
    }
  }
  puts "Clock gates of $port: [llength $found] moved to their loads, $clones clones"
}

# Split the roots of a domain into groups by place, and return the roots
# group_of is a command that maps a point to a group name. A root is a dict:
# name, kind (gate, free or macro), group, point and loads (the pins that its
# chain drives).
proc domain_roots {domain sinks group_of free_master} {
  set block [block_db]
  set roots {}

  # Take each top-level gate as a root where it stands
  foreach gate [dict get $sinks top_gates] {
    set inst [$block findInst $gate]
    set point [iterm_point [$inst findITerm CLK]]
    lappend roots [dict create name $gate kind gate group [{*}$group_of $point] point $point \
      loads [list [$inst findITerm CLK]]]
  }

  # Give each macro's clock pins a root of their own
  dict for {name iterms} [dict get $sinks macros] {
    set point [centroid [lmap iterm $iterms {iterm_point $iterm}]]
    lappend roots [dict create name $name kind macro group [{*}$group_of $point] point $point loads $iterms]
  }

  # Put each cluster of a group's ungated registers behind a buffer of their own
  set by_group [dict create]
  foreach iterm [dict get $sinks flops] {
    set point [iterm_point $iterm]
    dict lappend by_group [{*}$group_of $point] [list $iterm $point]
  }
  dict for {group members} $by_group {
    set index 0
    foreach cluster [split_by_extent $members $::clock_cluster_size] {
      lassign [centroid [lmap member $cluster {lindex $member 1}]] x y
      set free [add_clock_buffer clock_${domain}_${group}_free$index $free_master $x $y "NULL"]
      move_loads [lmap member $cluster {lindex $member 0}] [clock_output $free]
      lappend roots [dict create name [$free getName] kind free group $group point [list $x $y] \
        loads [list [$free findITerm A]]]
      incr index
    }
  }
  return $roots
}

# Hang roots on a net by chains along clear paths from a point
# Roots that stand close together share a chain to their middle, the cluster
# chain, and each root then has a short chain of its own that ends in a buffer
# at the root, ahead of which its delay buffers go. More clusters than the
# fanout limit are split, by direction, among buffers of their own.
proc attach_chains {key prefix members input_net from {master ""}} {
  if {$master eq ""} {
    set master $::chain_buffer
  }
  set size [expr {[string match *.gate $key] ? 0.0 : $::root_cluster_size}]
  set clusters {}
  foreach cluster [split_by_extent [lmap root $members {list $root [dict get $root point]}] $size] {
    set pending [list $cluster]
    while {[llength $pending]} {
      set pending [lassign $pending part]
      if {[llength $part] > $::clock_max_fanout} {
        lappend pending {*}[split_by_extent $part 0.0 1]
      } else {
        lappend clusters $part
      }
    }
  }
  set keyed {}
  foreach cluster $clusters {
    lassign [centroid [lmap member $cluster {lindex $member 1}]] x y
    lappend keyed [list [expr {atan2($y - [lindex $from 1], $x - [lindex $from 0])}] $cluster]
  }
  set clusters [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set splits [expr {int(ceil(double([llength $clusters]) / $::clock_max_fanout))}]
  set inputs [list $input_net]
  if {$splits > 1} {
    set inputs {}
    for {set index 0} {$index < $splits} {incr index} {
      set split [add_clock_buffer ${prefix}_split$index $master {*}$from $input_net]
      lappend inputs [clock_output $split]
    }
  }

  # Build each cluster's chain, then each root's own chain from its end
  set root_index 0
  set cluster_index 0
  foreach cluster $clusters {
    set input [lindex $inputs [expr {$cluster_index * $splits / [llength $clusters]}]]
    if {[string match *.gate $key]} {
      set root [lindex $cluster 0 0]
      set path [clear_path $from [dict get $root point] $::blocked $::corridors_y $::corridors_x]
      set end [outside_point [dict get $root point] $::blocked]
      set ::root_chain($key,[dict get $root name]) [build_chain ${prefix}_root$root_index $master \
        [concat [path_buffer_points $path $::chain_step] [list $end]] $input [dict get $root loads]]
      incr root_index
      incr cluster_index
      continue
    }
    set middle [outside_point [centroid [lmap member $cluster {lindex $member 1}]] $::blocked]
    set path [clear_path $from $middle $::blocked $::corridors_y $::corridors_x]
    set chain [build_chain ${prefix}_cluster$cluster_index $master \
      [concat [path_buffer_points $path $::chain_step] [list $middle]] $input {}]
    set ::cluster_chain($key,${prefix}_cluster$cluster_index) $chain
    set ::cluster_roots($key,${prefix}_cluster$cluster_index) [lmap member $cluster {dict get [lindex $member 0] name}]
    set cluster_net [clock_output [[block_db] findInst [lindex $chain end]]]
    foreach member $cluster {
      set root [lindex $member 0]
      set end [outside_point [dict get $root point] $::blocked]
      set path [clear_path $middle [dict get $root point] $::blocked $::corridors_y $::corridors_x]
      set points [list $end]
      if {[path_length $path] > $::chain_step} {
        set points [concat [lrange [path_buffer_points $path $::chain_step] 1 end] $points]
      }
      set names [build_chain ${prefix}_root$root_index $master $points $cluster_net [dict get $root loads]]
      if {![string match *.gate $key] && [dict get $root kind] in {gate free}} {
        replace_cell [lindex $names end] $::root_buffer
      }
      set ::root_chain($key,[dict get $root name]) $names
      incr root_index
    }
    incr cluster_index
  }
}

# Below a gate that clocks other gates, put a buffer right behind it and hang
# each of those gates and the gate's own registers on chains of their own
# The gate cell is too weak to drive the chains' wire. Returns the nets that
# need a leaf tree. Each gate with gates below it adds a group to ::gate_groups,
# the innermost first, to be balanced before the domain.
proc gate_tree {domain inst free_master} {
  set block [block_db]
  set gclk [[$inst findITerm GCLK] getNet]
  set loads [input_iterms $gclk]
  set nested {}
  set direct {}
  foreach iterm $loads {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend nested [$iterm getInst]
    } else {
      lappend direct $iterm
    }
  }
  if {![llength $nested]} {
    return [list [$gclk getName]]
  }
  set point [iterm_point [$inst findITerm GCLK]]
  set serial [incr ::clock_buffer_serial]
  set drive [add_clock_buffer clock_${domain}_gate${serial}_drive $::gate_chain_buffer {*}$point $gclk]
  set net [clock_output $drive]
  move_loads $loads $net
  set leaves {}
  set members {}
  foreach gate $nested {
    lappend leaves {*}[gate_tree $domain $gate $free_master]
    lappend members [dict create name [$gate getName] kind gate group gate$serial \
      point [iterm_point [$gate findITerm CLK]] loads [list [$gate findITerm CLK]]]
  }
  if {[llength $direct]} {
    set direct_point [centroid [lmap iterm $direct {iterm_point $iterm}]]
    set free [add_clock_buffer clock_${domain}_gate${serial}_direct $free_master {*}$direct_point "NULL"]
    move_loads $direct [clock_output $free]
    lappend leaves [[clock_output $free] getName]
    lappend members [dict create name [$free getName] kind free group gate$serial point $direct_point \
      loads [list [$free findITerm A]]]
  }
  attach_chains $domain.gate clock_${domain}_gate$serial $members $net $point $::gate_chain_buffer
  lappend ::gate_groups [list $domain.gate $members]
  return $leaves
}

# Move the root buffer of each gate's leaf tree right beside the gate
# The tree builder puts it at the middle of the tree, and the gate cell is too
# weak to drive the wire to it.
proc pull_root_buffers {} {
  set moved 0
  foreach inst [[block_db] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set loads [input_iterms [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    lassign [iterm_point [$inst findITerm GCLK]] x y
    $buffer setLocation [dbu [expr {$x + 2.0}]] [dbu [expr {$y - [microns [[$buffer getMaster] getHeight]] / 2}]]
    incr moved
  }
  puts "Clock gates: $moved root buffers moved beside their gate"
}

# Mean of the midpoints of the early and late arrival over clock pins, in ns
# The midpoint is the arrival that the port budgets take.
proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set pin [get_pins $name]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc late_arrivals {pin_names} {
  return [lmap name $pin_names {get_property [get_pins $name] arrival_max_rise}]
}

# Clock tree path of a hardened block's clock pin in its Liberty, as {min max} in ns
proc block_clock_tree_path {liberty pin} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$liberty has no pin $pin"
  }
  set found {}
  foreach side {min max} {
    if {![regexp -start $start "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
        $text -> value]} {
      error "$liberty gives pin $pin no ${side}_clock_tree_path"
    }
    lappend found $value
  }
  return $found
}

# Put a gate root's own delay behind the gate, ahead of the buffer that the
# gate drives, where it switches only when the gate passes the clock
# The buffers keep the name of the root's chain end, so that the re-trim on the
# extracted routes finds them as the root's own.
proc mark_gated_delay {domain roots} {
  foreach root $roots {
    if {[dict get $root kind] ne "gate"} {
      continue
    }
    set gate [[block_db] findInst [dict get $root name]]
    set loads [input_iterms [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set ::gated_delay($domain,[dict get $root name]) [list [[[lindex $loads 0] getInst] getName]]
    }
  }
}

# Name of the list that holds a root's own delay buffers
proc delay_site {domain name} {
  if {[info exists ::gated_delay($domain,$name)]} {
    return ::gated_delay($domain,$name)
  }
  return ::root_chain($domain,$name)
}

proc insert_root_delay {domain name count} {
  chain_insert [delay_site $domain $name] $::delay_buffer $count [lindex $::root_chain($domain,$name) end]
}

# Balance the roots of a domain to a target arrival with delay buffers
# Each group's feed first takes the delay that all its roots share, then each
# cluster chain the delay that its roots share, then each root the rest, a
# gate behind itself. Every root keeps at least one delay buffer of its own
# where the target allows, and last its first two are sized so that the root
# lands nearest the target. The target is taken once, before any change.
proc balance_domain {domain roots target_command {report 1}} {
  set unit $::clock_delay_unit
  set reserve [expr {$::clock_trim_reserve * $unit}]
  estimate_parasitics -placement
  set target [{*}$target_command]
  set arrivals [root_arrivals $roots]
  if {$report} {
    foreach root $roots {
      puts [format "Clock %s root %s (%s): %.3f ns before balancing, target %.3f ns" $domain [dict get $root name] \
        [dict get $root group] [dict get $arrivals [dict get $root name]] $target]
    }
  } else {
    set slowest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
    puts [format "Clock %s group of %d roots: %.3f to %.3f ns before balancing, target %.3f ns, slowest %s" $domain \
      [llength $roots] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      $target $slowest]
  }
  set need [dict create]
  foreach root $roots {
    dict lappend need [dict get $root group] [expr {$target - [dict get $arrivals [dict get $root name]]}]
  }
  dict for {group slacks} $need {
    set count [expr {int(floor(([tcl::mathfunc::min {*}$slacks] - $reserve) / $unit))}]
    if {$count > 0 && [info exists ::feed_chain($domain,$group)]} {
      chain_insert ::feed_chain($domain,$group) $::delay_buffer $count
    }
  }

  # Give each cluster chain the delay that all its roots share, unless they
  # are all gates, which take their delay behind the gate
  estimate_parasitics -placement
  set arrivals [root_arrivals $roots]
  foreach cluster [lsort [array names ::cluster_chain $domain,*]] {
    set members $::cluster_roots($cluster)
    if {![dict exists $arrivals [lindex $members 0]]} {
      continue
    }
    set slacks [lmap name $members {expr {$target - [dict get $arrivals $name]}}]
    set gated [lmap name $members {expr {[info exists ::gated_delay($domain,$name)] ? $name : [continue]}}]
    if {[llength $gated] == [llength $members]} {
      continue
    }
    set count [expr {int(floor(([tcl::mathfunc::min {*}$slacks] - $reserve) / $unit))}]
    if {$count > 0} {
      chain_insert ::cluster_chain($cluster) $::delay_buffer $count
    }
  }

  # Add or remove whole delay buffers in each root's chain
  # Each pass measures legal places, since the new buffers stand on one spot.
  # The window that they aim for is the one that sizing can then close.
  set low [expr {-0.2 * $unit}]
  set high [expr {0.8 * $unit}]
  for {set pass 0} {$pass < 6} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [root_arrivals $roots]
    set changed 0
    foreach root $roots {
      set name [dict get $root name]
      set slack [expr {$target - [dict get $arrivals $name]}]
      set delays [chain_delay_buffers [set [delay_site $domain $name]]]
      if {$slack > $high} {
        insert_root_delay $domain $name [expr {int(floor(($slack - $high) / $unit)) + 1}]
        incr changed
      } elseif {$slack < $low && [llength $delays]} {
        chain_remove [delay_site $domain $name] [lindex $delays 0]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }

  # Size the first two delay buffers of each chain, twice
  # Their delays add, so each size is tried on both at once and the best pair is
  # taken from the two sets of arrivals. The second round starts from the legal
  # places of the sized cells.
  for {set round 0} {$round < 2} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    trim_chains $domain $roots $target
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [root_arrivals $roots]
  set errors [lmap root $roots {expr {[dict get $arrivals [dict get $root name]] - $target}}]
  if {!$report} {
    return $target
  }
  puts [format "Clock %s: %d roots balanced to %.3f ns, from %+.3f to %+.3f ns" $domain [llength $roots] \
    $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

  # Record each root's chain and arrival
  set out [open [file join $::report_dir 5_1_tree.roots_$domain.txt] w]
  puts $out [format "%-12s %-60s %6s %6s %6s %8s %8s %8s" group root sinks chain delay arrival early late]
  foreach root $roots {
    set name [dict get $root name]
    set late [late_arrivals [root_sinks $root]]
    puts $out [format "%-12s %-60s %6d %6d %6d %8.3f %8.3f %8.3f" [dict get $root group] $name \
      [llength $late] [llength $::root_chain($domain,$name)] [llength [chain_delay_buffers [set [delay_site $domain $name]]]] \
      [dict get $arrivals $name] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  foreach name [lsort [array names ::feed_chain $domain,*]] {
    puts $out "feed $name: [llength $::feed_chain($name)] buffers, [llength [chain_delay_buffers $::feed_chain($name)]] for delay"
  }
  close $out
  return $target
}

# Size the first two delay buffers of each root's chain to bring it nearest the target
proc trim_chains {domain roots target} {
  set trims [dict create]
  foreach root $roots {
    set name [dict get $root name]
    set buffers [lrange [chain_delay_buffers [set [delay_site $domain $name]]] 0 1]
    foreach buffer $buffers {
      replace_cell $buffer $::delay_buffer
    }
    dict set trims $name $buffers
  }
  set base [root_arrivals $roots]
  set shifts [dict create]
  foreach position {0 1} {
    foreach master $::trim_buffers {
      dict for {name buffers} $trims {
        if {[llength $buffers] > $position} {
          replace_cell [lindex $buffers $position] $master
        }
      }
      set arrivals [root_arrivals $roots]
      dict for {name buffers} $trims {
        dict set shifts $name $position $master [expr {[dict get $arrivals $name] - [dict get $base $name]}]
      }
      dict for {name buffers} $trims {
        if {[llength $buffers] > $position} {
          replace_cell [lindex $buffers $position] $::delay_buffer
        }
      }
    }
  }
  dict for {name buffers} $trims {
    set best ""
    foreach first $::trim_buffers {
      foreach second $::trim_buffers {
        set error [expr {abs([dict get $base $name] + [dict get $shifts $name 0 $first] \
          + [dict get $shifts $name 1 $second] - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best [list $first $second]
          set best_error $error
        }
      }
    }
    foreach buffer $buffers master $best {
      if {$buffer ne ""} {
        replace_cell $buffer $master
      }
    }
  }
}

# Latest mean arrival over roots, plus a reserve for trimming, in delay units
proc latest_of {roots {reserve ""}} {
  if {$reserve eq ""} {
    set reserve $::clock_trim_reserve
  }
  set arrivals [root_arrivals $roots]
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + $reserve * $::clock_delay_unit}]
}

proc root_arrivals {roots} {
  set arrivals [dict create]
  foreach root $roots {
    set offset [expr {[dict exists $root offset] ? [dict get $root offset] : 0.0}]
    dict set arrivals [dict get $root name] [expr {[mean_arrival [root_sinks $root]] + $offset}]
  }
  return $arrivals
}

# Clock pins of registers and macros on a port's clock network, through buffers and gates
# Hardened blocks' clock pins are returned apart.
proc clock_pins_of {port macro_pins} {
  set registers {}
  set macros {}
  set blocks {}
  foreach net [clock_network_nets [[[block_db] findBTerm $port] getNet]] {
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[[$inst getMaster] isBlock]} {
        if {$pin in $macro_pins} {
          lappend macros [pin_name $iterm]
        } elseif {$pin eq $::partition_clock_pin} {
          lappend blocks [pin_name $iterm]
        }
      } else {
        lappend registers [pin_name $iterm]
      }
    }
  }
  return [list $registers $macros $blocks]
}

# Arrival of a pin's rising clock edge: late, early or the midpoint of both, in ns
# With two corners loaded, late is the slow corner's and early the fast corner's.
proc pin_arrival {name side} {
  set pin [get_pins $name]
  switch $side {
    late {return [get_property $pin arrival_max_rise]}
    early {return [get_property $pin arrival_min_rise]}
    mid {return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]}
  }
}

# Write the core clock's insertion and skew over the top's registers, its SRAM
# clock pins and the partitions' registers
# A partition's registers arrive between the shortest and the longest clock
# tree path of its timing view after its clock pin.
proc report_core_clock {stage label side liberty} {
  lassign [clock_pins_of $::core_clock_port $::sram_core_clock_pins] registers macros blocks
  lassign [block_clock_tree_path $liberty $::partition_clock_pin] tree_min tree_max
  set rows [dict create]
  set all {}
  foreach name $registers {
    set arrival [pin_arrival $name $side]
    lappend all [list $arrival $name]
    dict lappend rows registers $arrival
  }
  foreach name $macros {
    set arrival [pin_arrival $name $side]
    lappend all [list $arrival $name]
    dict lappend rows SRAMs $arrival
  }
  foreach name [lsort $blocks] {
    set arrival [pin_arrival $name $side]
    set instance [file dirname $name]
    lappend all [list [expr {$arrival + $tree_min}] "$instance registers (earliest)"]
    lappend all [list [expr {$arrival + $tree_max}] "$instance registers (latest)"]
    dict set rows $instance [list [expr {$arrival + $tree_min}] [expr {$arrival + $tree_max}]]
  }
  set sorted [lsort -real -index 0 $all]
  lassign [lindex $sorted 0] first first_name
  lassign [lindex $sorted end] last last_name
  set lines [list [format "%s core clock %s %s: insertion %.3f ns, skew %.3f ns over %d registers, %d SRAM clock pins and %d partitions" \
    $stage $label $side $last [expr {$last - $first}] [llength $registers] [llength $macros] [llength $blocks]]]
  lappend lines [format "  earliest %.3f ns at %s" $first $first_name]
  lappend lines [format "  latest   %.3f ns at %s" $last $last_name]
  dict for {name values} $rows {
    lappend lines [format "  %-24s %.3f to %.3f ns" $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend lines [format "  partition clock tree path %.3f to %.3f ns, from %s" $tree_min $tree_max [file tail $liberty]]
  set out [open [file join $::report_dir $stage.clock_core_${label}_$side.txt] w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
}

# Write the insertion and skew of another domain over its registers and SRAM clock pins
proc report_domain_clock {stage domain port macro_pins label side} {
  lassign [clock_pins_of $port $macro_pins] registers macros blocks
  set arrivals [lmap name [concat $registers $macros] {pin_arrival $name $side}]
  set line [format "%s %s clock %s %s: insertion %.3f ns, skew %.3f ns over %d registers and %d SRAM clock pins" \
    $stage $domain $label $side [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $registers] [llength $macros]]
  set out [open [file join $::report_dir $stage.clock_${domain}_${label}_$side.txt] w]
  puts $out $line
  close $out
  puts $line
}

# Role of a clock tree instance, as "domain kind", or "" for none
proc clock_role {inst} {
  set name [$inst getName]
  if {[is_clock_gate $inst]} {
    return [expr {[string match *_clone* $name] ? "gate clone" : "gate"}]
  }
  if {![is_buffer $inst]} {
    return ""
  }
  if {[regexp {^clock_([a-z]+)_.*_delay[0-9]+$} $name -> domain]} {
    return "$domain delay"
  } elseif {[regexp {^clock_([a-z]+)_(trunk|spine|tap|partition)} $name -> domain kind]} {
    return "$domain $kind"
  } elseif {[regexp {^clock_([a-z]+)_.*_feed_} $name -> domain]} {
    return "$domain feed"
  } elseif {[regexp {^clock_([a-z]+)_.*_rung[0-9]+$} $name -> domain]} {
    return "$domain rung"
  } elseif {[regexp {^clock_([a-z]+)_gate[0-9]+_(drive|direct)} $name -> domain kind]} {
    return "$domain $kind"
  } elseif {[regexp {^clock_([a-z]+)_.*_cluster[0-9]+_[0-9]+$} $name -> domain]} {
    return "$domain cluster"
  } elseif {[regexp {^clock_([a-z]+)_.*_(root|split)} $name -> domain]} {
    return "$domain chain"
  } elseif {[regexp {^clock_([a-z]+)_.*_free} $name -> domain]} {
    return "$domain free"
  } elseif {[string match clkbuf* $name]} {
    return "leaf tree"
  }
  return ""
}

# Write the buffers of each tree by kind
proc report_tree_buffers {stage} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[block_db] getInsts] {
    set role [clock_role $inst]
    if {$role eq "" || [is_clock_gate $inst]} {
      continue
    }
    dict incr counts $role
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $role [expr {[dict exists $areas $role] ? [dict get $areas $role] + $area : $area}]
  }
  set lines [list "$stage clock tree buffers by domain and kind" [format "  %-20s %5s %10s" kind count "area um2"]]
  set total_count 0
  set total_area 0.0
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "  %-20s %5d %10.1f" $key [dict get $counts $key] [dict get $areas $key]]
    incr total_count [dict get $counts $key]
    set total_area [expr {$total_area + [dict get $areas $key]}]
  }
  lappend lines [format "  %-20s %5d %10.1f" total $total_count $total_area]
  set out [open [file join $::report_dir $stage.tree_buffers.txt] w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
}

# Split the loads of every clock net above the fanout limit among new buffers
# The tree builder's first level can exceed the limit on a large leaf tree. The
# loads are cut into compact clusters, each behind a buffer at its middle.
proc split_wide_clock_nets {port max_fanout master} {
  set split 0
  foreach net [clock_network_nets [[[block_db] findBTerm $port] getNet]] {
    set loads [input_iterms $net]
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set members [lmap iterm $loads {list $iterm [iterm_point $iterm]}]
    set size [expr {double([llength $members]) / $max_fanout}]
    set clusters [list $members]
    while {[llength $clusters] < ceil($size)} {
      set largest [lindex [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
        $clusters] 0]
      set index [lsearch -exact $clusters $largest]
      set clusters [lreplace $clusters $index $index {*}[split_by_extent $largest 0.0 2]]
    }
    set index 0
    foreach cluster $clusters {
      lassign [centroid [lmap member $cluster {lindex $member 1}]] x y
      set buffer [add_clock_buffer [$net getName]_split[incr index] $master $x $y $net]
      move_loads [lmap member $cluster {lindex $member 0}] [clock_output $buffer]
    }
    incr split
  }
  puts "Clock nets of $port: $split split to the fanout limit"
}
