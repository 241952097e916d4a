# Crossing registers out of the other domain's reset

# Add the register request's third synchronizer stage
# The new stage takes the name that the synthesis of the patched RTL gives it,
# and the last stage keeps its name, its clock and the loads of its output.
set sync_first u_control.u_register_bridge.u_request_sync.stage\[0\]_reg
set sync_last u_control.u_register_bridge.request_synced_reg
set sync_d [[[find_inst $sync_last] findITerm D] getNet]
if {$sync_d ne [pin_of $sync_first Q]} {
  error "ECO: $sync_last does not follow $sync_first"
}
set sync_middle [new_net u_control.u_register_bridge.u_request_sync.stage\[1\]]
move_loads [list [[find_inst $sync_last] findITerm D]] $sync_middle
add_flop u_control.u_register_bridge.u_request_sync.stage\[1\]_reg $sync_d $sync_middle $sync_first $core_leaves \
  [centroid [list [inst_point $sync_first] [inst_point $sync_last]]]

# Read the flops whose reset the synthesis of the patched RTL ties off
# Each is a storage word of the calibration FIFO, a held attribute or the held
# read data of the register bridge. Their reset pins go to tie cells.
proc synth_tied_resets {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {![regexp {sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)} $text -> tie_net]} {
    error "ECO: no tie-high cell in $netlist"
  }
  set tie_net [string trim $tie_net]
  set names {}
  foreach {match master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\S+)\s+\(([^;]*)\);} $text] {
    if {[regexp {\.RESET_B\(([^)]+)\)} $pins -> reset] && [string trim $reset] eq $tie_net} {
      lappend names [string trimleft $name \\]
    }
  }
  return $names
}
set tied_names [synth_tied_resets $::env(ECO_SYNTH)]
puts "ECO: [llength $tied_names] flops with a tied reset in the synthesis of the patched RTL"

# Find those flops in the start
# The FIFO's storage words with their reset were one vector of 256 flops in
# release 1.1, so word w bit b of the patched synthesis is bit 32 w + b there.
set tied_set [dict create]
foreach name $tied_names {
  if {[regexp {^(u_control\.u_cal_fifo\.storage)\[([0-9]+)\]\[([0-9]+)\]_reg$} $name -> vector word bit]} {
    set name "$vector\[[expr {32 * $word + $bit}]\]_reg"
  }
  set inst [find_inst $name]
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no reset net"
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: $name has a tied reset already"
  }
  dict set tied_set [$inst getName] $inst
}

# Whether every load of a net is such a reset pin, directly or through reset buffers
set whole_branches [dict create]
proc whole_branch {net} {
  set name [$net getName]
  if {[dict exists $::whole_branches $name]} {
    return [dict get $::whole_branches $name]
  }
  set loads [input_iterms $net]
  set whole [expr {[llength $loads] > 0}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [dict exists $::tied_set [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && [whole_branch [output_net $inst]]} {
      continue
    }
    set whole 0
    break
  }
  dict set ::whole_branches $name $whole
  return $whole
}

# Tie the input of the highest reset buffer whose whole branch is tied
# Its branch keeps its wires, and only the buffer's input net loses a load.
set tied_buffers [dict create]
set loose_flops {}
dict for {name inst} $tied_set {
  set net [[$inst findITerm RESET_B] getNet]
  set top ""
  while {[whole_branch $net]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set top [$driver getInst]
    set net [[$top findITerm A] getNet]
  }
  if {$top eq ""} {
    lappend loose_flops $inst
  } else {
    dict set tied_buffers [$top getName] $top
  }
}
set crossing_changed_nets [list $sync_d]
set tie_cells 0
dict for {name buffer} $tied_buffers {
  set input [$buffer findITerm A]
  lappend crossing_changed_nets [$input getNet]
  $input disconnect
  incr tie_cells
  set tie_net [new_net eco_crossing_high\[$tie_cells\]]
  $input connect $tie_net
  add_cell eco_crossing_tie\[$tie_cells\] sg13g2_tiehi [list L_HI $tie_net] [inst_point $name]
}
puts "ECO: [expr {[dict size $tied_set] - [llength $loose_flops]}] reset pins behind\
  [dict size $tied_buffers] reset buffers with a tied input"

# Tie the other reset pins in groups of nearby flops
# A group takes the nearest flops still free, up to the fanout limit, and its tie
# cell stands at their centre.
foreach inst $loose_flops {
  set pin [$inst findITerm RESET_B]
  if {[$pin getNet] ni $crossing_changed_nets} {
    lappend crossing_changed_nets [$pin getNet]
  }
  $pin disconnect
}
set free $loose_flops
while {[llength $free]} {
  set seed [lindex [lsort -real -index 1 [lmap inst $free {list $inst [lindex [inst_point [$inst getName]] 0]}]] 0 0]
  set seed_point [inst_point [$seed getName]]
  set ranked [lsort -real -index 1 [lmap inst $free {list $inst [distance $seed_point [inst_point [$inst getName]]]}]]
  set group [lmap entry [lrange $ranked 0 [expr {$eco_max_fanout - 1}]] {lindex $entry 0}]
  set free [lmap entry [lrange $ranked $eco_max_fanout end] {lindex $entry 0}]
  incr tie_cells
  set tie_net [new_net eco_crossing_high\[$tie_cells\]]
  foreach inst $group {
    [$inst findITerm RESET_B] connect $tie_net
  }
  add_cell eco_crossing_tie\[$tie_cells\] sg13g2_tiehi [list L_HI $tie_net] \
    [centroid [lmap inst $group {inst_point [$inst getName]}]]
}
puts "ECO: [llength $loose_flops] reset pins on tie cells of their own, $tie_cells tie cells in all"

# Stop on a reset net that the ECO left without loads
foreach net $crossing_changed_nets {
  if {![net_load_count $net]} {
    error "ECO: net [$net getName] has no load left"
  }
}
