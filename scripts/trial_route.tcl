# Global route of a placed outline trial

source [file dirname [info script]]/../flow/load.tcl
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

# Route globally as the routing stage does, with the same layer derates
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.0
file delete $out_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
set overflow 0
if {[file exists $out_dir/congestion.rpt]} {
  set handle [open $out_dir/congestion.rpt r]
  foreach {found count} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
estimate_parasitics -global_routing
set route_setup [sta::worst_slack -max -corner ss]
set route_hold [sta::worst_slack -min -corner ff]

# Cell area and row utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]

# Static drop of the grid at the slow corner
# Every cell toggles at a flat 10% a cycle, the same for each trial, so the
# figure ranks the outlines and is no sign-off figure.
set_power_activity -global -activity 0.1
foreach net {VDD VSS} {
  puts "trial: IR estimate of $net"
  analyze_power_grid -net $net -corner ss -error_file $out_dir/ir_$net.rpt
}

set handle [open $out_dir/trial.rpt w]
puts $handle "die_area_um2 [format %.1f $die_area]"
puts $handle "row_area_um2 [format %.1f $row_area]"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "row_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
puts $handle "global_route_overflow $overflow"
puts $handle "global_route_setup_ps [format %.1f $route_setup]"
puts $handle "global_route_hold_ps [format %.1f $route_hold]"
close $handle
puts "trial: written to $out_dir/trial.rpt"
