# Estimated against extracted setup slack

set endpoint_count 1000
set mean_limit_ps 25.0
set spread_limit_ps 60.0
set within_limit_pct 95.0
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
if {$estimate ni {placement global_routing}} {
  error "correlation: ESTIMATE must be placement or global_routing, not $estimate"
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file exists $file]} {
    puts "correlation: missing input $file: FAIL"
    exit 1
  }
}
set out_dir $::env(CHECK_DIR)/correlation
file mkdir $out_dir

# Load the routed design in functional mode
# The port budgets follow the built tree, so the constraints are read with it.
set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(CHECK_DB)
source [file dirname [info script]]/../flow/load.tcl
set_propagated_clock [all_clocks]

# Collect the worst setup slack of every endpoint at SS
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "correlation: no slack for $name"
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Time with the estimate the flow uses before routing
puts "correlation: timing with the $estimate estimate"
if {$estimate eq "global_routing"} {
  global_route
}
estimate_parasitics -$estimate
follow_port_budgets
set estimated [endpoint_slacks]
set estimated_wns [sta::worst_slack -max -corner ss]
puts "correlation: [dict size $estimated] endpoints, estimated WNS [format %.1f $estimated_wns] ps"

# Time again with the extracted parasitics
puts "correlation: reading $::env(CHECK_SPEF)"
read_spef -corner ss $::env(CHECK_SPEF)
follow_port_budgets
report_parasitic_annotation > $out_dir/annotation.rpt
set extracted [endpoint_slacks]
set extracted_wns [sta::worst_slack -max -corner ss]
puts "correlation: [dict size $extracted] endpoints, extracted WNS [format %.1f $extracted_wns] ps"

# Pair the worst extracted endpoints with their estimates
set ranked [lsort -real -stride 2 -index 1 $extracted]
set ranked [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]]
set compared [expr {[llength $ranked] / 2}]
if {$compared < $endpoint_count} {
  puts "correlation: only $compared endpoints are timed, all are compared"
}
set handle [open $out_dir/endpoints.csv w]
puts $handle "endpoint,estimated_ps,extracted_ps,difference_ps"
set total 0.0
set within 0
set worst_difference 0.0
foreach {name slack} $ranked {
  if {![dict exists $estimated $name]} {
    close $handle
    error "correlation: endpoint $name has no estimated slack"
  }
  set difference [expr {[dict get $estimated $name] - $slack}]
  puts $handle [format "%s,%.1f,%.1f,%.1f" $name [dict get $estimated $name] $slack $difference]
  set total [expr {$total + abs($difference)}]
  if {abs($difference) <= $spread_limit_ps} {
    incr within
  }
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
  }
}
close $handle
set mean [expr {$total / $compared}]
set within_pct [expr {100.0 * $within / $compared}]

# Write the figures for the stage margins
set handle [open $out_dir/result.txt w]
puts $handle "estimate $estimate"
puts $handle "endpoints $compared"
puts $handle "estimated_wns_ps [format %.1f $estimated_wns]"
puts $handle "extracted_wns_ps [format %.1f $extracted_wns]"
puts $handle "mean_abs_difference_ps [format %.1f $mean]"
puts $handle "within_60ps_pct [format %.1f $within_pct]"
puts $handle "worst_difference_ps [format %.1f $worst_difference]"
close $handle

# Judge both limits
puts "correlation: largest difference [format %.1f $worst_difference] ps, estimate less extracted"
set verdict [expr {$mean <= $mean_limit_ps && $within_pct >= $within_limit_pct ? "PASS" : "FAIL"}]
puts "correlation: worst $compared endpoints, mean |difference| [format %.1f $mean] ps (limit $mean_limit_ps),\
[format %.1f $within_pct]% within $spread_limit_ps ps (limit $within_limit_pct%): $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
