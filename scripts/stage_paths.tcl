# Stage timing breakdown

# Count port budgets from the built tree
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/../flow/load.tcl
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
set label $::env(LABEL)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]

# Pick the clocks and the parasitics
# A database before the tree is timed on ideal clocks. SPEF files are read one
# corner each, since the slow and fast files differ.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  default {
    lassign [split $::env(PARASITICS) ,] spef_ss spef_ff
    read_spef -corner ss $spef_ss
    read_spef -corner ff $spef_ff
  }
}
follow_port_budgets

# Name the class of a path
proc path_class {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set start_inst [[$path_end startpoint] instance]
  set end_inst [[$path_end endpoint] instance]
  if {$start_inst eq "" || [get_property [$path_end startpoint] direction] eq "input" && [string first / $start] < 0} {
    set from port
  } elseif {[get_property $start_inst is_memory] || [get_property $start_inst is_macro]} {
    set from macro
  } else {
    set from register
  }
  if {[$path_end is_output_delay]} {
    set to port
  } elseif {$end_inst ne "" && ([get_property $end_inst is_memory] || [get_property $end_inst is_macro])} {
    set to macro
  } elseif {$end_inst ne "" && [get_property $end_inst is_clock_gate]} {
    set to clock_gate
  } else {
    set to register
  }
  return "$from-$to"
}

# Write the worst endpoints
set report [open $out_dir/$label.paths w]
puts $report [format "%-9s %-22s %9s %9s %9s %9s %s -> %s" slack_ps class launch_ps capture_ps arrival_ps crpr_ps startpoint endpoint]
set worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -corner ss] {
  if {[$path_end path_group_name] ni {clk}} {
    continue
  }
  set slack [expr {[$path_end slack] * 1e12}]
  if {$worst eq ""} {
    set worst $slack
  }
  puts $report [format "%9.1f %-22s %9.1f %9.1f %9.1f %9.1f %s -> %s" $slack [path_class $path_end] \
    [expr {[$path_end source_clk_latency] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end check_crpr] * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $report

# Write the worst slack of each path class
proc worst_of {args} {
  set path_ends [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $path_ends] == 0} {
    return "-"
  }
  return [format %.1f [expr {[[lindex $path_ends 0] slack] * 1e12}]]
}
set macros {}
set gate_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
set functional_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk|pclk|rst_n|presetn|scan_.*)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set classes [dict create \
  macro_read [worst_of -from $macros] \
  macro_write [worst_of -to $macros] \
  clock_gate_enable [worst_of -to $gate_enables] \
  port_input [worst_of -from $functional_inputs] \
  port_output [worst_of -to [all_outputs]] \
  register [worst_of -from [all_registers -clock clk -edge_triggered] -to [all_registers -clock clk -edge_triggered -data_pins]]]
set handle [open $out_dir/$label.classes w]
dict for {class slack} $classes {
  puts $handle "$class $slack"
}
close $handle
puts "stage_paths: $label classes [string map {\n { }} [dict get $classes]]"
puts "stage_paths: $label clk setup WNS [format %.1f $worst] ps at SS, [format %.1f [sta::worst_slack -max -corner ss]] ps over all groups"
