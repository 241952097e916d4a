# Clock power by role in the tree

source [file join [file dirname [file dirname [file normalize [info script]]]] lib stage.tcl]
source [file join $flow_dir mirror_drive top.tcl]
source [file join $flow_dir mirror_drive tree.tcl]

# Stage, parasitics and switching activity
# Without a SPEF the wires are estimated from placement, with the clock nets
# on the tree's layers, as the tree stage estimates them.
set stage $::env(STAGE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set activity $::env(ACTIVITY)
foreach path [list [file join $build_dir $stage.odb] $activity] {
  if {![file readable $path]} {
    error "clock power: $path cannot be read"
  }
}

# Open the stage at the typical corner
read_kit_liberty $macros typ
read_partition_liberty typ
read_db [file join $build_dir $stage.odb]
set_kit_rc
set_tree_routing
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_load 0.02 [all_outputs]

# Annotate the activity of the workload run
# Clones made after that run take their gate's activity at the gated clock.
namespace eval ::so {}
source $activity
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)] &&
      [regexp {^(.*)_clone[0-9]+(\.(GCLK|CLK|GATE|SCE))$} $name -> gate suffix] &&
      [info exists ::so::activity($gate$suffix)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($gate$suffix)
    incr annotated
  }
}
puts "Clock power: $annotated clone pins take their gate's activity"

# Sum the power of every instance that drives a clock by its role
set clock_insts [dict create]
foreach net [concat [clock_network_nets [[[block_db] findBTerm $core_clock_port] getNet]] \
    [clock_network_nets [[[block_db] findBTerm $link_clock_port] getNet]] \
    [clock_network_nets [[[block_db] findBTerm $fabric_clock_port] getNet]]] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}
set totals [dict create]
set scene [sta::cmd_scene]
foreach name [dict keys $clock_insts] {
  set inst [[block_db] findInst $name]
  set role [clock_role $inst]
  if {$role eq ""} {
    set role "other [[$inst getMaster] getName]"
  }
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  foreach {key value} [list count 1 area $area internal $internal switching $switching total $total] {
    dict set totals $role $key [expr {([dict exists $totals $role $key] ? [dict get $totals $role $key] : 0) + $value}]
  }
}

# Write the table, largest first
set lines [list "$stage clock power by role, typical corner, [expr {$spef eq "" ? "placement estimates" : "extracted parasitics"}]" \
  [format "  %-28s %5s %9s %9s %9s %9s" role count "area um2" "int mW" "sw mW" "total mW"]]
set sum [dict create count 0 area 0.0 internal 0.0 switching 0.0 total 0.0]
foreach role [lsort -real -decreasing -command {apply {{a b} {
    expr {[dict get $::totals $a total] < [dict get $::totals $b total] ? -1 : 1}}}} [dict keys $totals]] {
  set row [dict get $totals $role]
  lappend lines [format "  %-28s %5d %9.1f %9.3f %9.3f %9.3f" $role [dict get $row count] [dict get $row area] \
    [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] [expr {[dict get $row total] * 1e3}]]
  dict for {key value} $row {
    dict set sum $key [expr {[dict get $sum $key] + $value}]
  }
}
lappend lines [format "  %-28s %5d %9.1f %9.3f %9.3f %9.3f" total [dict get $sum count] [dict get $sum area] \
  [expr {[dict get $sum internal] * 1e3}] [expr {[dict get $sum switching] * 1e3}] [expr {[dict get $sum total] * 1e3}]]
set out [open [file join $report_dir $stage.tree_power.txt] w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
