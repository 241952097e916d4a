# Mirror-drive top clock trees

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive tree.tcl]

# Open the placed top at the slow corner, where the trees are balanced
open_top_stage [file join $build_dir 4_place.odb]
set_dont_use $kit_dont_use
set_tree_routing
set_propagated_clock [all_clocks]
set block [block_db]
set clock_buffer_serial 0

# Read the floorplan
# Buffers stay out of the macros, their halos and the keep-out.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set blocked {}
foreach inst [macro_instances] {
  lassign [box_of $inst] x1 y1 x2 y2
  lappend blocked [list [expr {$x1 - $macro_halo_x}] [expr {$y1 - $macro_halo_y}] \
    [expr {$x2 + $macro_halo_x}] [expr {$y2 + $macro_halo_y}]]
}
lappend blocked [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set partitions {}
for {set row 0} {$row < $partition_count} {incr row} {
  lappend partitions [lindex [instance_named [format $partition_pattern $row]] 0]
}
lassign [box_of [lindex $partitions 0]] partition_x row_low partition_east
set partition_center_x [expr {($partition_x + $partition_east) / 2}]

# Find the corridors: the channel of each SRAM pair, the spine channel, the
# channel above each partition, the west band and the south band
set sram_channels {}
set sram_west $die_width
set sram_east 0.0
for {set row 0} {$row < $partition_count} {incr row} {
  set lower [box_of [lindex [instance_named [literal [format $sram_pattern $row]]] 0]]
  set upper [box_of [lindex [instance_named [literal [format $sram_pattern [expr {$row + 4}]]]] 0]]
  lappend sram_channels [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
  set sram_west [expr {min($sram_west, [lindex $lower 0])}]
  set sram_east [expr {max($sram_east, [lindex $lower 2])}]
}
set partition_channels {}
for {set row 0} {$row < $partition_count} {incr row} {
  set top [lindex [box_of [lindex $partitions $row]] 3]
  set next [expr {$row + 1 < $partition_count ? [lindex [box_of [lindex $partitions [expr {$row + 1}]]] 1] : [lindex $core_box 3]}]
  lappend partition_channels [expr {($top + $next) / 2}]
}
set spine_x [expr {($sram_east + $partition_x) / 2}]
set link_spine_x [expr {([lindex $core_box 0] + $sram_west) / 2}]
set south_y [expr {([lindex $core_box 1] + $row_low) / 2}]
set east_x [expr {$partition_east + 2 * $macro_halo_x}]
set corridors_y [concat $sram_channels [list $south_y]]
set corridors_x [list $spine_x $link_spine_x $east_x]

# Group the sinks of each domain by place
proc row_of {y} {
  return [expr {max(0, min($::partition_count - 1, int(floor(($y - $::row_low) / $::row_pitch))))}]
}
proc core_group {point} {
  lassign $point x y
  if {$y < $::row_low} {
    return south
  }
  return row[row_of $y]_[expr {$x < $::partition_center_x ? "west" : "east"}]
}
proc link_group {point} {
  return row[row_of [lindex $point 1]]
}
proc fabric_group {point} {
  return south
}

# Find each domain's sinks and make its roots
# A root is a clock gate, an SRAM's clock pins or a group's ungated registers.
# Gates whose loads lie in several groups are cloned, one for each group.
set sinks [dict create]
set roots [dict create]
foreach {domain port macro_pins} [list core $core_clock_port $sram_core_clock_pins \
    link $link_clock_port $sram_link_clock_pins fabric $fabric_clock_port {}] {
  split_gates $port ${domain}_group
  dict set sinks $domain [clock_sinks $port $macro_pins]
  dict set roots $domain [domain_roots $domain [dict get $sinks $domain] ${domain}_group $free_buffer]
  set by_group [dict create]
  foreach root [dict get $roots $domain] {
    dict incr by_group [dict get $root group]
  }
  puts "Clock $domain: [llength [dict get $roots $domain]] roots, by group: $by_group"
}
if {[llength [dict get $sinks core blocks]] != $partition_count} {
  error "core clock reaches [llength [dict get $sinks core blocks]] partition clock pins, expected $partition_count"
}

# Legalize the moved gates and the new buffers, then take each root's place
detailed_placement
foreach domain {core link fabric} {
  set placed {}
  foreach root [dict get $roots $domain] {
    dict set root point [centroid [lmap iterm [dict get $root loads] {iterm_point $iterm}]]
    lappend placed $root
  }
  dict set roots $domain $placed
}

# Drive gates that clock other gates by a buffer, and balance what is below them
set gate_groups {}
set gated_leaf_nets {}
set free_leaf_nets {}
foreach domain {core link fabric} {
  foreach root [dict get $roots $domain] {
    switch [dict get $root kind] {
      gate {lappend gated_leaf_nets {*}[gate_tree $domain [$block findInst [dict get $root name]] $gate_chain_buffer]}
      free {lappend free_leaf_nets [[clock_output [$block findInst [dict get $root name]]] getName]}
    }
  }
}

proc roots_in {domain group} {
  set found {}
  foreach root [dict get $::roots $domain] {
    if {[dict get $root group] eq $group} {
      lappend found $root
    }
  }
  return $found
}

proc attach_roots {domain group group_net group_point} {
  attach_chains $domain clock_${domain}_$group [roots_in $domain $group] $group_net $group_point
}

# Build a balanced binary tree of buffer chains down a vertical spine
# The node of a set of taps lies midway between the nodes of its two halves, so
# that every tap is the same wire length and buffer count from the first node.
# Returns the nets that arrive at the taps, in order.
proc spine_node {taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0 1]
  }
  set half [expr {[llength $taps] / 2}]
  return [expr {([spine_node [lrange $taps 0 $half-1]] + [spine_node [lrange $taps $half end]]) / 2}]
}
proc spine_tree {prefix net x taps} {
  set node [list $x [spine_node $taps]]
  if {[llength $taps] == 1} {
    set path [list $node [list $x [lindex $taps 0 1]] [lindex $taps 0]]
    set chain [build_chain ${prefix}_leaf $::trunk_buffer [path_buffer_points $path $::trunk_step] $net {}]
    return [list [clock_output [[block_db] findInst [lindex $chain end]]]]
  }
  set half [expr {[llength $taps] / 2}]
  set nets {}
  foreach side {0 1} part [list [lrange $taps 0 $half-1] [lrange $taps $half end]] {
    set child [list $x [spine_node $part]]
    set chain [build_chain ${prefix}$side $::trunk_buffer [path_buffer_points [list $node $child] $::trunk_step] $net {}]
    lappend nets {*}[spine_tree ${prefix}$side [clock_output [[block_db] findInst [lindex $chain end]]] $x $part]
  }
  return $nets
}

proc port_point {port} {
  set box [lindex [[lindex [[[block_db] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Feed a group from a net through a chain, the last buffer standing at the group's place
proc feed_group {domain group net points} {
  set ::feed_chain($domain,$group) [build_chain clock_${domain}_${group}_feed $::trunk_buffer $points $net {}]
  return [clock_output [[block_db] findInst [lindex $::feed_chain($domain,$group) end]]]
}

# Read the partition's clock insertion
# The partitions' registers arrive one clock tree path after their clock pin,
# taken midway between the shortest and the longest path of the timing view.
lassign [block_clock_tree_path [file join $partition_views ${partition}_slow.lib] $partition_clock_pin] tree_min tree_max
set partition_insertion [expr {($tree_min + $tree_max) / 2}]
puts [format "Partition clock tree path %.3f to %.3f ns at the slow corner, balanced to %.3f ns" \
  $tree_min $tree_max $partition_insertion]

# Core: root buffer at the south edge's centre and a trunk to the spine
# The trunk runs west along the south band and north up the spine channel.
set core_net [[$block findBTerm $core_clock_port] getNet]
lassign [port_point $core_clock_port] port_x port_y
set root_point [list $port_x [expr {[lindex $core_box 1] + 5.0}]]
set tap_points {}
foreach quad $partitions {
  lassign [iterm_point [$quad findITerm $partition_clock_pin]] pin_x pin_y
  lappend tap_points [list [expr {$pin_x - $tap_offset}] $pin_y]
}
set spine_root [list $spine_x [spine_node $tap_points]]
set trunk_path [list $root_point [list $spine_x [lindex $root_point 1]] $spine_root]
set trunk [build_chain clock_core_trunk $trunk_buffer [path_buffer_points $trunk_path $trunk_step] $core_net {}]

# Core: spine with one tap per row
set tap_nets {}
foreach net [spine_tree clock_core_spine [clock_output [$block findInst [lindex $trunk end]]] $spine_x $tap_points] \
    point $tap_points {
  set tap [add_clock_buffer clock_core_tap[llength $tap_nets] $trunk_buffer {*}$point $net]
  lappend tap_nets [clock_output $tap]
}

# Core: from each tap, the partition's clock pin through a buffer beside it,
# the west group beside the tap and the east group at the far end of the
# channel above the partition
# The pin's buffer is a root of its own, which carries the partition's
# insertion and takes delay when the top's slowest root needs it.
foreach quad $partitions tap_net $tap_nets point $tap_points channel $partition_channels {
  set row [lsearch $partitions $quad]
  set pin [$quad findITerm $partition_clock_pin]
  lassign [iterm_point $pin] pin_x pin_y
  set ::root_chain(core,[$quad getName]) [build_chain clock_core_partition$row $trunk_buffer \
    [list [list [expr {$pin_x - $tap_offset * 0.75}] $pin_y] [list [expr {$pin_x - $tap_offset * 0.25}] $pin_y]] \
    $tap_net [list $pin]]
  dict lappend roots core [dict create name [$quad getName] kind block group pin$row point [list $pin_x $pin_y] \
    loads [list $pin] offset $partition_insertion]
  if {[llength [roots_in core row${row}_west]]} {
    attach_roots core row${row}_west [feed_group core row${row}_west $tap_net [list $point]] $point
  }
  if {[llength [roots_in core row${row}_east]]} {
    set corner [list $spine_x $channel]
    set group_point [list $east_x $channel]
    set points [concat [lrange [path_buffer_points [list $point [list $spine_x [lindex $point 1]] $corner] \
      $trunk_step] 1 end] [list $corner $group_point]]
    attach_roots core row${row}_east [feed_group core row${row}_east $tap_net $points] $group_point
  }
}

# Core: the south band's group from the first row's tap, down the spine channel
set south_roots [roots_in core south]
if {[llength $south_roots]} {
  set group_point [list [lindex [centroid [lmap root $south_roots {dict get $root point}]] 0] $south_y]
  set point [lindex $tap_points 0]
  set points [concat [lrange [path_buffer_points [list $point [list $spine_x [lindex $point 1]] \
    [list $spine_x $south_y] $group_point] $trunk_step] 1 end] [list $group_point]]
  attach_roots core south [feed_group core south [lindex $tap_nets 0] $points] $group_point
}

# Link: root beside ts_clk and a spine in the west band with one tap per SRAM pair
set link_net [[$block findBTerm $link_clock_port] getNet]
lassign [port_point $link_clock_port] port_x port_y
set root_point [list [expr {[lindex $core_box 0] + 5.0}] $port_y]
set link_taps [lmap channel $sram_channels {list $link_spine_x $channel}]
set spine_root [list $link_spine_x [spine_node $link_taps]]
set trunk [build_chain clock_link_trunk $trunk_buffer \
  [path_buffer_points [list $root_point [list $link_spine_x $port_y] $spine_root] $trunk_step] $link_net {}]
set row 0
foreach net [spine_tree clock_link_spine [clock_output [$block findInst [lindex $trunk end]]] $link_spine_x $link_taps] \
    point $link_taps {
  if {[llength [roots_in link row$row]]} {
    attach_roots link row$row [feed_group link row$row $net [list $point]] $point
  }
  incr row
}

# Fabric: root beside hclk and one group in the south band
set fabric_net [[$block findBTerm $fabric_clock_port] getNet]
lassign [port_point $fabric_clock_port] port_x port_y
set root_point [list $port_x [expr {[lindex $core_box 1] + 5.0}]]
set group_point [list [lindex [centroid [lmap root [dict get $roots fabric] {dict get $root point}]] 0] $south_y]
set points [concat [path_buffer_points [list $root_point [list $port_x $south_y] $group_point] $trunk_step] \
  [list $group_point]]
attach_roots fabric south [feed_group fabric south $fabric_net $points] $group_point

# Check that each port now drives its root buffer alone
foreach port [list $core_clock_port $link_clock_port $fabric_clock_port] {
  set loads [input_iterms [[$block findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    error "$port still drives [llength $loads] pins: [lrange [lmap iterm $loads {pin_name $iterm}] 0 5]"
  }
}

# Build the leaf trees below every gate and every group's ungated registers
clock_tree_synthesis -clk_nets [join [concat $gated_leaf_nets $free_leaf_nets] " "] -buf_list $cts_buffers \
  -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size $clock_max_fanout \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load -obstruction_aware

# Upsize the buffers of the gated leaf trees
# They switch only when their gate passes the clock, so strong buffers cost
# little there and keep the deep trees from setting every root's delay.
set upsized 0
foreach name $gated_leaf_nets {
  foreach net [clock_network_nets [$block findNet $name] 0] {
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst] && [string match clkbuf* [$inst getName]] && [dict exists $gated_leaf_sizes $master]} {
        replace_cell [$inst getName] [dict get $gated_leaf_sizes $master]
        incr upsized
      }
    }
  }
}
puts "Clock: $upsized gated leaf tree buffers upsized"
pull_root_buffers
foreach port [list $core_clock_port $link_clock_port $fabric_clock_port] {
  split_wide_clock_nets $port $clock_max_fanout $chain_buffer
}
detailed_placement
estimate_parasitics -placement
foreach domain {core link fabric} {
  mark_gated_delay $domain [dict get $roots $domain]
}
foreach group $gate_groups {
  mark_gated_delay {*}$group
}

foreach group $gate_groups {
  lassign $group domain members
  balance_domain $domain $members [list latest_of $members 0] 0
}

set core_target [balance_domain core [dict get $roots core] [list latest_of [dict get $roots core]]]
set link_target [balance_domain link [dict get $roots link] [list latest_of [dict get $roots link]]]
set fabric_target [balance_domain fabric [dict get $roots fabric] [list latest_of [dict get $roots fabric]]]

# Legalize the tree and check its fanout
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach port [list $core_clock_port $link_clock_port $fabric_clock_port] {
  check_clock_fanout $port $clock_max_fanout
}

# Report the trees
foreach side {mid late} {
  report_core_clock 5_1_tree slow $side [file join $partition_views ${partition}_slow.lib]
  report_domain_clock 5_1_tree link $link_clock_port $sram_link_clock_pins slow $side
  report_domain_clock 5_1_tree fabric $fabric_clock_port {} slow $side
}
report_tree_buffers 5_1_tree
save_stage 5_1_tree
