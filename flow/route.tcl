# Routing

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]

# Free the scan enable for repair
# Functional mode holds scan_en low, which hides the shift paths from hold repair.
unset_case_analysis [get_ports scan_en]
set ::scan_enable_free 1

# Add up the overflow in a congestion report
proc overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set total 0
  foreach {found count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr total $count
  }
  return $total
}

# Derate the lower layers
# M2 and M3 hold back 25% and 20% of their tracks for the pin access of
# the cells, which the global router does not see. M4 and M6 are the busiest
# layers, at about a quarter of their tracks, and a flat 25% derate left 13
# overflowing edges there, so the layers from M4 up keep every track. With a
# buffer on every port, 30% on M2 left one horizontal edge in the south band
# short by one track.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.0

# Route globally
file delete $out_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
set global_overflow [overflow $out_dir/congestion.rpt]
puts "route: global route overflow $global_overflow"

# Repair on the global routes
set hold_margin 25
estimate_parasitics -global_routing
follow_port_budgets
puts "route: global route setup [format %.1f [sta::worst_slack -max -corner ss]] ps, hold [format %.1f [sta::worst_slack -min -corner ff]] ps"
repair_design
repair_timing -setup -setup_margin $::setup_target
repair_timing -hold -hold_margin $hold_margin -setup_margin $::setup_target

# Give back the slack above the target
# Sizing all cells together overshoots the target by a different amount on each
# layout, so the spare slack goes to power and area, and every layout leaves
# global route near the same slack.
repair_timing -recover_power 100 -setup_margin $::setup_target
detailed_placement

# Route globally again
# An incremental update leaves single overflows behind, and a full route takes seconds.
file delete $out_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt
set global_overflow [overflow $out_dir/congestion.rpt]
estimate_parasitics -global_routing
follow_port_budgets
set global_setup [sta::worst_slack -max -corner ss]
set global_hold [sta::worst_slack -min -corner ff]
puts "route: after repair setup [format %.1f $global_setup] ps, hold [format %.1f $global_hold] ps, overflow $global_overflow"
# Let the detailed router take a few overflowing tracks
# A tile whose settings allow it goes on to detailed routing with that many
# tracks over, and the routing must then end with no violation.
set overflow_limit [expr {[info exists ::overflow_limit] ? $::overflow_limit : 0}]
if {$global_overflow > $overflow_limit} {
  error "route: global route overflows by $global_overflow tracks"
}

# Check antennas
# The kit has no antenna rules and no diode, so any fault is cured with bridges.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
puts "route: detailed route left $drc_count violations"

# Save the database before extraction
# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def

# Time the extracted wires
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/stlb.spef
read_spef $out_dir/stlb.spef
follow_port_budgets
set setup_wns [sta::worst_slack -max -corner ss]
set hold_wns [sta::worst_slack -min -corner ff]
puts "route: extracted setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"

# Repair what extraction shows
# Only the touched nets are routed again, and the database is written again after.
# A grade that sets extracted_repair_floor also repairs setup slack below it.
set repair_floor [expr {[info exists ::extracted_repair_floor] ? $::extracted_repair_floor : 0.0}]
if {$setup_wns < $repair_floor || $hold_wns < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::setup_target
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::setup_target
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
  puts "route: after the extracted repair $drc_count violations"
  write_db $out_dir/stlb.odb
  write_def $out_dir/stlb.def
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/stlb.spef
  read_spef $out_dir/stlb.spef
  follow_port_budgets
}

# Write the stage summary
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set summary [format "stage route setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f overflow %d drc %d area_um2 %.1f utilization_pct %.1f" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff] \
  $global_overflow $drc_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set handle [open $out_dir/summary.rpt w]
puts $handle $summary
close $handle
puts "route: $summary"

# Write the worst paths
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/hold_paths.rpt

if {$drc_count > 0} {
  error "route: $drc_count routing violations left, see $out_dir/drc.rpt"
}
puts "route: written to $out_dir"
