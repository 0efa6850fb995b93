# Placement wire estimate against extraction

set endpoint_count 1000
set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(CHECK_DB)
source [file dirname [info script]]/../flow/load.tcl
set_propagated_clock [all_clocks]
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
set estimate $::env(ESTIMATE)

# Collect the worst setup slack of every endpoint at SS
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

# Time the extracted wires
read_spef -corner ss $::env(CHECK_SPEF)
set extracted [endpoint_slacks]
set ranked [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $endpoint_count - 1}]]
puts "calibrate_rc: extracted WNS [format %.1f [sta::worst_slack -max -corner ss]] ps"

# Read the wire values of the set-up
# Each scale multiplies them, so scales of 1 time the set-up as it stands.
set layer_values {}
set signal_values {}
set handle [open $::setup(rc) r]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line found layer resistance capacitance]} {
    lappend layer_values $layer $resistance $capacitance
  }
  if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line found resistance capacitance]} {
    set signal_values [list $resistance $capacitance]
  }
}
close $handle
if {[llength $layer_values] != 21 || [llength $signal_values] != 2} {
  error "calibrate_rc: unparsed wire values in $::setup(rc)"
}

# Scale the wire values
# The placement estimate uses the signal values, the global-route estimate the
# layer values.
proc scale_wires {r_scale c_scale} {
  if {$::estimate eq "placement"} {
    lassign $::signal_values resistance capacitance
    set_wire_rc -signal -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
    estimate_parasitics -placement
  } else {
    foreach {layer resistance capacitance} $::layer_values {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
    }
    estimate_parasitics -global_routing
  }
}
if {$estimate ne "placement"} {
  global_route -congestion_iterations 100
}
set report [open $out_dir/calibrate_rc_$estimate.txt w]
puts $report [format "%8s %8s %10s %10s %10s %10s" r_scale c_scale wns_ps mean_ps mean_abs_ps within_20_pct]
foreach r_scale $::env(R_SCALES) {
  foreach c_scale $::env(C_SCALES) {
    scale_wires $r_scale $c_scale
    set estimated [endpoint_slacks]
    set sum 0.0
    set sum_abs 0.0
    set within 0
    foreach {name slack} $ranked {
      set difference [expr {[dict get $estimated $name] - $slack}]
      set sum [expr {$sum + $difference}]
      set sum_abs [expr {$sum_abs + abs($difference)}]
      if {abs($difference) <= 20.0} {
        incr within
      }
    }
    set count [expr {[llength $ranked] / 2}]
    set line [format "%8.2f %8.2f %10.1f %10.1f %10.1f %10.1f" $r_scale $c_scale [sta::worst_slack -max -corner ss] \
      [expr {$sum / $count}] [expr {$sum_abs / $count}] [expr {100.0 * $within / $count}]]
    puts $report $line
    puts "calibrate_rc: $line"
  }
}
close $report
