# Cost of the built clock tree

set endpoint_count 1000
set edge_ps 40
set ::env(INPUT_DB) $::env(CHECK_DB)
source [file dirname [info script]]/../flow/load.tcl
file mkdir $::env(CHECK_DIR)

# Time the routed netlist on the placement estimate
# The pre-tree clock model of load.tcl is taken off first, so that the ideal
# clocks have only the edge given here and the uncertainty of the constraints.
foreach clock {clk pclk} {
  set_clock_uncertainty -setup $::setup_uncertainty($clock) [get_clocks $clock]
}
estimate_parasitics -placement

# Collect the setup slack of each register endpoint at SS
# Port paths are left out, because their budgets count from the built tree.
proc register_slacks {} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end path_group_name] ne "clk" || [$path_end is_output_delay]} {
      continue
    }
    set start [$path_end startpoint]
    if {[get_property $start direction] eq "input" && [string first / [get_full_name $start]] < 0} {
      continue
    }
    dict set slacks [get_full_name [$path_end endpoint]] [expr {[$path_end slack] * 1e12}]
  }
  return $slacks
}

# Compare ideal clocks with the built tree
set_clock_transition $edge_ps [get_clocks clk]
set ideal [register_slacks]
unset_clock_transition [get_clocks clk]
set_propagated_clock [all_clocks]
set built [register_slacks]
set costs {}
foreach {name slack} [lrange [lsort -real -stride 2 -index 1 $built] 0 [expr {2 * $endpoint_count - 1}]] {
  lappend costs [expr {[dict get $ideal $name] - $slack}]
}
set costs [lsort -real $costs]
set count [llength $costs]
set mean [expr {[tcl::mathop::+ {*}$costs] / $count}]
set line [format "endpoints %d mean_cost_ps %.1f p10_ps %.1f median_ps %.1f p90_ps %.1f" $count $mean \
  [lindex $costs [expr {$count / 10}]] [lindex $costs [expr {$count / 2}]] [lindex $costs [expr {9 * $count / 10}]]]
set handle [open $::env(CHECK_DIR)/clock_cost.txt w]
puts $handle $line
close $handle
puts "clock_cost: $line"
