# Channel park ECO on the release 1.1 top

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive tree.tcl]
source [file join $flow_dir mirror_drive_eco eco_lib.tcl]
open_tree_stage $::env(START_DB)
set_dont_use $kit_dont_use
set block [block_db]
set eco_stage $::env(ECO_STAGE)

note_start_cells

# Take the fill out, so that the new cells find free sites
# The final stage fills again, and a fill cell is named after its row and site.
remove_fillers

# Start the incremental global route ahead of every new net
global_route -start_incremental

# Names in the database carry escaped brackets, as the synthesized netlist gives them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc pin_of {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is unconnected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  return $net
}

# Add a cell with its pin connections, at a point in microns that the legalizer starts from
set new_cells {}
proc add_cell {name master connections point} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: cannot add $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign $point x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc inst_point {name} {
  set box [[find_inst $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets of a buffer tree from its root, through plain buffers
proc buffer_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current in $nets} {
      continue
    }
    lappend nets $current
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $nets
}

# Root of the buffer tree that a net belongs to
proc buffer_tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The net of a list nearest a point that has room for one more load under the fanout limit
# A data net may be taken when full, and the repair below then splits it.
proc nearest_with_room {nets point {full_allowed 0}} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {!$full_allowed && [net_load_count $net] >= $::eco_max_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set here [distance [iterm_point $driver] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "" && !$full_allowed} {
    return [nearest_with_room $nets $point 1]
  }
  if {$best eq ""} {
    error "ECO: no net near $point"
  }
  return $best
}

set eco_max_fanout 8

# Pick the reset, scan enable and test nets of a new flop from those of a reference flop's tree
proc control_nets {reference point} {
  set connections {}
  foreach pin {RESET_B SCE} {
    set tree [buffer_tree_nets [buffer_tree_root [pin_of $reference $pin]]]
    lappend connections $pin [nearest_with_room $tree $point]
  }
  return $connections
}

# Collect the free-running leaves of a clock from its root net
proc leaf_nets {root} {
  return [ungated_leaf_nets $root]
}

# Add a scan flop with reset on a clock leaf near its place
# Its scan input is stitched later, once every new flop stands.
set new_flops {}
proc add_flop {name d_net q_net reference leaves point} {
  if {[llength $leaves] == 1} {
    set leaf [lindex $leaves 0]
  } else {
    set leaf [nearest_with_room $leaves $point 1]
  }
  set connections [list D $d_net Q $q_net CLK $leaf]
  lappend connections {*}[control_nets $reference $point]
  set inst [add_cell $name sg13g2_sdfrbpq_1 $connections $point]
  lappend ::new_flops [list $inst $reference]
  return $inst
}

# Clock leaves of both domains
# The core flops go on free-running core leaves. The new write-data bits go on
# the leaves of the clock gate that clocks the existing bits, which opens for a request.
set core_root [[$block findBTerm $core_clock_port] getNet]
set core_leaves [leaf_nets $core_root]
set wdata_reference {u_control.access_wdata[10]_reg}
set core_reference field_go_reg
puts "ECO: [llength $core_leaves] free-running core leaves"
if {![llength $core_leaves]} {
  error "ECO: no free-running core leaf found"
}

# Keep bits 15 to 11 of the held write data
# They take hwdata from the same buffer tree as bit 10. The gate that clocks the
# held bits has four leaves of seven flops each, one short of the fanout limit,
# so the five new bits get a fifth leaf buffer of the same type, on the net that
# drives bit 10's leaf buffer. That net lies behind the gate's delay buffers, so
# the new leaf arrives with its siblings.
set hwdata_point [inst_point $wdata_reference]
set wdata_leaf_buffer [[net_driver [pin_of $wdata_reference CLK]] getInst]
set wdata_branch [[$wdata_leaf_buffer findITerm A] getNet]
set wdata_leaf [new_net clknet_eco_park_wdata]
add_cell clkbuf_eco_park_wdata [[$wdata_leaf_buffer getMaster] getName] [list A $wdata_branch X $wdata_leaf] \
  $hwdata_point
$wdata_leaf setSigType CLOCK
set wdata_leaves [list $wdata_leaf]
for {set bit 11} {$bit <= 15} {incr bit} {
  set port_tree [buffer_tree_nets [port_net hwdata\[$bit\]]]
  set d_net [nearest_with_room [lrange $port_tree 1 end] $hwdata_point]
  add_flop u_control.access_wdata\[$bit\]_reg $d_net [new_net u_control.access_wdata\[$bit\]] \
    $wdata_reference $wdata_leaves $hwdata_point
}

# Map index 14 in the slave's address decode
# One NAND of haddr[5:3] flags indexes 14 and 15 as unmapped for every use in
# the slave. Its loads move behind a gate that also takes haddr[2], so that only
# index 15 stays unmapped. The address bits are found behind their input buffers.
proc address_net {bit} {
  set net [port_net haddr\[$bit\]]
  while {[llength [input_iterms $net]] == 1} {
    set inst [[lindex [input_iterms $net] 0] getInst]
    if {![regexp {^sg13g2_(buf_[0-9]+|dlygate)} [[$inst getMaster] getName]]} {
      break
    }
    set net [output_net $inst]
  }
  return $net
}
set address [dict create]
foreach bit {2 3 4 5} {
  dict set address $bit [address_net $bit]
}
set upper_gates {}
foreach iterm [input_iterms [dict get $address 5]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_nand3_1"} {
    continue
  }
  set inputs [lsort [lmap pin {A B C} {[[$inst findITerm $pin] getNet] getName}]]
  if {$inputs eq [lsort [lmap bit {3 4 5} {[dict get $address $bit] getName}]]} {
    lappend upper_gates $inst
  }
}
if {[llength $upper_gates] != 1} {
  error "ECO: [llength $upper_gates] NAND gates of haddr\[5:3\] found, expected one"
}
set unmapped_upper [output_net [lindex $upper_gates 0]]
set mapped_loads [input_iterms $unmapped_upper]
set mapped [new_net eco_park_mapped]
move_loads $mapped_loads $mapped
add_cell eco_park_mapped_nand sg13g2_nand2b_1 [list A_N $unmapped_upper B [dict get $address 2] Y $mapped] \
  [inst_point [[lindex $upper_gates 0] getName]]
puts "ECO: [llength $mapped_loads] loads of [[lindex $upper_gates 0] getName] moved behind the index 14 decode"

# Decode a write of index 14 and a read of index 0
set index_nets {}
foreach bit {0 1 2 3} {
  lappend index_nets [find_net u_control.access_index\[$bit\]]
}
lassign $index_nets index0 index1 index2 index3
set decode_point [inst_point {u_control.access_index[0]_reg}]
set index0_low [new_net eco_park_index0_low]
add_cell eco_park_index0_inv sg13g2_inv_1 [list A $index0 Y $index0_low] $decode_point
set select_park [new_net eco_park_select]
add_cell eco_park_select_and sg13g2_and4_1 [list A $index3 B $index2 C $index1 D $index0_low X $select_park] $decode_point
set select_id [new_net eco_park_select_id]
add_cell eco_park_select_id_nor sg13g2_nor4_1 [list A $index3 B $index2 C $index1 D $index0 Y $select_id] $decode_point

# Form the access strobe as the register bridge does
set toggle [new_net eco_park_toggle]
add_cell eco_park_toggle_xor sg13g2_xor2_1 [list A [find_net u_control.u_register_bridge.request_synced] \
  B [find_net u_control.u_register_bridge.acknowledge_toggle] X $toggle] $decode_point
set park_write [new_net eco_park_write]
add_cell eco_park_write_and sg13g2_and4_1 [list A $toggle B [find_net u_control.fabric_alive] \
  C [find_net u_control.access_write] D $select_park X $park_write] $decode_point

# Split the write strobe and the read select over two buffers each
proc split_net {net prefix count point} {
  set outputs {}
  for {set index 0} {$index < $count} {incr index} {
    set output [new_net ${prefix}_$index]
    add_cell ${prefix}_buf$index sg13g2_buf_2 [list A $net X $output] $point
    lappend outputs $output
  }
  return $outputs
}

# CHANNEL_PARK and its read path
# Each bit is written from access_wdata when the strobe is high, and its read
# joins the register bank's read data after its driver, which reads 0 at index 14.
# ID bits 1 and 0 change from 01 to 10 at index 0.
set write_branches [split_net $park_write eco_park_write 2 $decode_point]
set read_branches [split_net $select_park eco_park_select 2 $decode_point]
set park_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
  set read_net [find_net u_control.access_rdata\[$bit\]]
  set read_driver [net_driver $read_net]
  set point [iterm_point $read_driver]
  set park [new_net channel_park\[$bit\]]
  lappend park_nets $park
  set next [new_net eco_park_next\[$bit\]]
  set branch [expr {$bit / 8}]
  add_cell eco_park_mux\[$bit\] sg13g2_mux2_1 [list A0 $park A1 [find_net u_control.access_wdata\[$bit\]] \
    S [lindex $write_branches $branch] X $next] $point
  add_flop channel_park\[$bit\]_reg $next $park $core_reference $core_leaves $point

  # Move the read data's loads behind the new gates
  set loads [input_iterms $read_net]
  set joined [new_net eco_park_rdata\[$bit\]]
  move_loads $loads $joined
  set old $read_net
  if {$bit == 0} {
    set old [new_net eco_park_id0]
    add_cell eco_park_id0_nor sg13g2_nor2b_1 [list A $select_id B_N $read_net Y $old] $point
  } elseif {$bit == 1} {
    set old [new_net eco_park_id1]
    add_cell eco_park_id1_or sg13g2_or2_1 [list A $select_id B $read_net X $old] $point
  }
  add_cell eco_park_read\[$bit\] sg13g2_a21o_1 [list A1 [lindex $read_branches $branch] A2 $park B1 $old \
    X $joined] $point
}

# Copy the park bits at field start beside each channel's DAC code registers
# field_go leaves the south band through one buffer and reaches each row through one more.
set field_go [find_net field_go]
set field_go_east [new_net eco_park_field_go]
add_cell eco_park_field_go_buf sg13g2_buf_2 [list A $field_go X $field_go_east] [inst_point field_go_reg]
for {set row 0} {$row < 4} {incr row} {
  set row_points {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set channel [expr {4 * $row + $lane}]
    lappend row_points [inst_point dac${channel}_code\[0\]_reg] [inst_point dac${channel}_code\[11\]_reg]
  }
  set row_go [new_net eco_park_field_go\[$row\]]
  add_cell eco_park_field_go_buf\[$row\] sg13g2_buf_2 [list A $field_go_east X $row_go] [centroid $row_points]

  for {set lane 0} {$lane < 4} {incr lane} {
    set channel [expr {4 * $row + $lane}]
    set prefix g_row\[$row\].u_code
    set register_points {}
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend register_points [inst_point dac${channel}_code\[$bit\]_reg]
    }
    set point [centroid $register_points]
    set copy [new_net $prefix.park_field\[$lane\]]
    set next [new_net eco_park_copy_next\[$channel\]]
    add_cell eco_park_copy_mux\[$channel\] sg13g2_mux2_1 [list A0 $copy A1 [lindex $park_nets $channel] \
      S $row_go X $next] $point
    add_flop $prefix.park_field\[$lane\]_reg $next $copy $core_reference $core_leaves $point

    # Force the code to 2048 ahead of each DAC code register
    # Bit 11 is set and bits 10 to 0 cleared while the copy is set. Two buffers
    # carry the copy to the twelve gates.
    set copy_branches [split_net $copy eco_park_copy\[$channel\] 2 $point]
    for {set bit 0} {$bit < 12} {incr bit} {
      set register dac${channel}_code\[$bit\]_reg
      set d_pin [[find_inst $register] findITerm D]
      set code [$d_pin getNet]
      set forced [new_net $prefix.parked_code\[[expr {12 * $lane + $bit}]\]]
      move_loads [list $d_pin] $forced
      set branch [lindex $copy_branches [expr {$bit / 6}]]
      if {$bit == 11} {
        add_cell eco_park_force\[$channel\]\[$bit\] sg13g2_or2_1 [list A $branch B $code X $forced] \
          [inst_point $register]
      } else {
        add_cell eco_park_force\[$channel\]\[$bit\] sg13g2_nor2b_1 [list A $branch B_N $code Y $forced] \
          [inst_point $register]
      }
    }
  }
}
puts "ECO: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# Take the crossing registers out of the other domain's reset
source [file join $flow_dir mirror_drive_eco crossing.tcl]

# Give the new flops of a full or far leaf a leaf buffer of their own
# Each new flop takes the release 1.1 leaf whose driver is nearest. Where the
# leaf would pass its fanout limit, or a new flop lies more than 40 um from the
# driver, the new flops get a copy of the leaf's driver beside it, on the same
# input net, so that they arrive with the leaf's flops, and the leaf keeps its
# load. A new flop far out on a leaf of release 1.1 would delay every flop of
# that leaf: one leaf of a single flop took 103 fF of new flops, which took
# 0.065 ns from the fast hold of the path into its flop.
set leaf_reach 40.0
set leaf_flops [dict create]
foreach entry $new_flops {
  set clock_pin [[lindex $entry 0] findITerm CLK]
  dict lappend leaf_flops [[$clock_pin getNet] getName] $clock_pin
}
set leaf_buffers 0
dict for {leaf_name clock_pins} $leaf_flops {
  if {[string match clknet_eco_park_* $leaf_name]} {
    continue
  }
  set leaf [$block findNet $leaf_name]
  set driver [net_driver $leaf]
  set driver_point [iterm_point $driver]
  set reach 0
  foreach clock_pin $clock_pins {
    set reach [expr {max($reach, [distance $driver_point [iterm_point $clock_pin]])}]
  }
  if {$reach <= $leaf_reach && [net_load_count $leaf] <= $eco_max_fanout} {
    continue
  }
  # Split the new flops, in order along x, into groups within the fanout limit
  set ordered [lsort -real -index 0 [lmap clock_pin $clock_pins {list [lindex [iterm_point $clock_pin] 0] $clock_pin}]]
  set group_count [expr {([llength $ordered] + $eco_max_fanout - 1) / $eco_max_fanout}]
  set group_size [expr {([llength $ordered] + $group_count - 1) / $group_count}]
  set parent [[[$driver getInst] findITerm A] getNet]
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    incr leaf_buffers
    set branch [new_net clknet_eco_park_leaf\[$leaf_buffers\]]
    $branch setSigType CLOCK
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    foreach entry $group {
      set clock_pin [lindex $entry 1]
      $clock_pin disconnect
      $clock_pin connect $branch
    }
    add_cell clkbuf_eco_park_leaf\[$leaf_buffers\] [[[$driver getInst] getMaster] getName] [list A $parent X $branch] \
      $driver_point
    puts [format "ECO: leaf %s: %d new flops up to %.0f um from its driver, on a copy of it, clkbuf_eco_park_leaf\[%d\]" \
      $leaf_name [llength $group] $reach $leaf_buffers]
  }
}
puts "ECO: $leaf_buffers leaf buffers for new flops"

# Stitch the new flops into the chains of their clock domains
# A domain is the clock port that a flop's clock net reaches through buffers and gates.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_clock_gate $source]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[lindex [input_iterms_of $source] 0] getNet]
    }
  }
}

proc input_iterms_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a scan path from a net, through buffers and delay cells, to the next scan input
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate)} $master]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return ""
}

# Trace the start's chains that begin on a scan flop of the top
set chain_of [dict create]
set chain_length [dict create]
set chain_domain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flop [scan_successor [$bterm getNet]]
  if {$flop eq "" || [[$flop getMaster] isBlock]} {
    continue
  }
  dict set chain_domain $chain [clock_port_of $flop]
  set length 0
  while {$flop ne ""} {
    dict set chain_of [$flop getName] $chain
    incr length
    set flop [scan_successor [[$flop findITerm Q] getNet]]
  }
  dict set chain_length $chain $length
}
puts "ECO: chains of the top before: [join [lmap chain [lsort -integer [dict keys $chain_length]] \
  {format "%d (%s) %d" $chain [dict get $chain_domain $chain] [dict get $chain_length $chain]}] {, }]"

# Anchors: flops of a traced chain whose Q feeds exactly one scan input, directly
set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set scan_loads {}
  foreach iterm [input_iterms $q_net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] == 1 && ![llength [$q_net getBTerms]]} {
    lappend candidates [list $inst [dict get $chain_of [$inst getName]] [inst_point [$inst getName]]]
  }
}

# Share the new flops of a domain out so that its chains stay within one flop of each other
# Each new flop goes to the shortest chain of its domain in turn for a count of
# slots, and the pairs of flop and chain are then taken nearest first.
set new_by_domain [dict create]
foreach entry $new_flops {
  set flop [lindex $entry 0]
  dict lappend new_by_domain [clock_port_of $flop] $flop
}
set groups [dict create]
set length_after $chain_length
dict for {domain flops} $new_by_domain {
  set chains [lsort -integer [lmap chain [dict keys $chain_domain] \
    {expr {[dict get $chain_domain $chain] eq $domain ? $chain : [continue]}}]]
  if {![llength $chains]} {
    error "ECO: no chain of domain $domain"
  }
  set slots [dict create]
  foreach flop $flops {
    set shortest ""
    foreach chain $chains {
      if {$shortest eq "" || [dict get $length_after $chain] < [dict get $length_after $shortest]} {
        set shortest $chain
      }
    }
    dict incr slots $shortest
    dict incr length_after $shortest
  }

  # Nearest anchor of each chain for each flop
  set pairs {}
  foreach flop $flops {
    set point [inst_point [$flop getName]]
    foreach chain $chains {
      set best ""
      foreach candidate $candidates {
        lassign $candidate inst candidate_chain place
        if {$candidate_chain != $chain} {
          continue
        }
        set here [distance $place $point]
        if {$best eq "" || $here < $best_distance} {
          set best $inst
          set best_distance $here
        }
      }
      if {$best ne ""} {
        lappend pairs [list $best_distance [$flop getName] $chain $best $flop]
      }
    }
  }
  set placed {}
  foreach pair [lsort -real -index 0 [lsort -index 1 $pairs]] {
    lassign $pair gap name chain anchor flop
    if {$name in $placed || ![dict exists $slots $chain] || [dict get $slots $chain] == 0} {
      continue
    }
    dict incr slots $chain -1
    lappend placed $name
    dict lappend groups [$anchor getName] $flop
  }
  if {[llength $placed] != [llength $flops]} {
    error "ECO: [expr {[llength $flops] - [llength $placed]}] flops of domain $domain found no chain"
  }
}
puts "ECO: chains of the top after: [join [lmap chain [lsort -integer [dict keys $length_after]] \
  {format "%d %d" $chain [dict get $length_after $chain]}] {, }]"

set scan_hop_limit 100.0
set scan_hops 0
foreach anchor_name [lsort [dict keys $groups]] {
  set anchor [find_inst [string map {\\ {}} $anchor_name]]
  set previous_net [[$anchor findITerm Q] getNet]
  set next_scan ""
  foreach iterm [input_iterms $previous_net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next_scan $iterm
    }
  }
  set order {}
  set remaining [dict get $groups $anchor_name]
  set here [inst_point [$anchor getName]]
  while {[llength $remaining]} {
    set best_index 0
    set best_distance -1
    foreach flop $remaining index [lsearch -all $remaining *] {
      set gap [distance $here [inst_point [$flop getName]]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best_index $index
        set best_distance $gap
      }
    }
    set flop [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    lappend order $flop
    set here [inst_point [$flop getName]]
  }
  # Drive a long first hop from a buffer beside the anchor, so that the anchor
  # keeps its size
  if {[distance [inst_point [$anchor getName]] [inst_point [[lindex $order 0] getName]]] > $scan_hop_limit} {
    set hop [new_net eco_park_scan_hop\[[incr scan_hops]\]]
    add_cell eco_park_scan_buf\[$scan_hops\] sg13g2_buf_2 [list A $previous_net X $hop] \
      [inst_point [$anchor getName]]
    set previous_net $hop
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
  }
  move_loads [list $next_scan] $previous_net
  puts "ECO: scan chain after [$anchor getName]: [join [lmap flop $order {$flop getName}] {, }]"
}

# Connect supplies and legalize the new cells alone
global_connect
legalize_new_cells

# Repair slew, load and fanout of the new nets
# Every cell of the start keeps its master and place, which the script checks below.
# The repair sees the release 1.1 nets that the ECO leaves as they were held, since
# it judges them by placement estimates and would buffer and reroute them; it
# repairs the new nets and the release 1.1 nets that the new pins load or drive.
estimate_parasitics -placement
hold_start_nets $::env(START_DB) $eco_stage
set before_repair [cell_names]
repair_with_scan_enable_free $scan_enable_port 0 {
  repair_with_scan_enable_free $test_mode_port 0 {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  }
}
release_start_nets
report_repair_cells $eco_stage $before_repair $::env(START_DB)
global_connect
legalize_new_cells

check_start_cells

# Route the new and changed nets
set changed_nets [changed_nets]
foreach net $crossing_changed_nets {
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}
foreach entry $new_flops {
  set anchor_net [[[lindex $entry 0] findITerm SCD] getNet]
  if {$anchor_net ni $changed_nets} {
    lappend changed_nets $anchor_net
  }
}
route_changed_nets $eco_stage $changed_nets
save_stage $eco_stage
