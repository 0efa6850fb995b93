# Pipeline stage budget

source [file dirname [info script]]/../flow/load.tcl
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
set label $::env(LABEL)

# Pick the parasitics
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  default {
    error "stage_budget: PARASITICS must be placement or global_route"
  }
}

# Collect the endpoints of each pipeline stage
# Stages are named by the registers that they start from or end at, in the terms
# of the plan's pipeline: cycle 0 takes the L1 ports into the port buffers, S1 reads
# the macros, S2 compares their data, S3 builds the response, which leaves from the
# response registers.
proc registers_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}
proc clock_pins {names} {
  set pins {}
  foreach name $names {
    foreach pin_name {CLK CLKN} {
      set pin [sta::find_pin $name/$pin_name]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc data_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name/D]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

set macros {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match clk* [[$iterm getMTerm] getName]]} {
        lappend macro_inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set macro_outputs {}
foreach name $macros {
  lappend macro_outputs [sta::find_pin $name/clk]
}
set l1_inputs [get_ports {l1i_req_valid l1i_req_data[*] l1d_req_valid l1d_req_data[*]}]
set l1_outputs [get_ports {l1i_req_ready l1i_rsp_valid l1i_rsp_data[*] l1d_req_ready l1d_rsp_valid l1d_rsp_data[*]}]
set walker_inputs [get_ports {ptw_req_ready ptw_rsp_valid ptw_rsp_data[*]}]
set walker_outputs [get_ports {ptw_req_valid ptw_req_data[*] ptw_rsp_ready}]
set port_registers [concat [registers_matching u_port_i/*] [registers_matching u_port_d/*]]
set s2_registers [registers_matching u_lookup/s2_*]
set s3_registers [registers_matching u_lookup/s3_*]
set queue_registers [concat [registers_matching u_missq/*] [registers_matching u_pfq/*] [registers_matching u_walk/*] \
  [registers_matching u_predictor/*]]

# Name each stage by its start and end points
set stages [list \
  "cycle0_l1_in" [list -from $l1_inputs] \
  "s1_to_macro" [list -to $macro_inputs] \
  "s1_to_s2" [list -to [data_pins $s2_registers]] \
  "s2_macro_to_s3" [list -from $macro_outputs -to [data_pins $s3_registers]] \
  "s2_to_s3" [list -from [clock_pins $s2_registers] -to [data_pins $s3_registers]] \
  "s3_out" [list -from [clock_pins $s3_registers]] \
  "response_l1_out" [list -to $l1_outputs] \
  "walker_in" [list -from $walker_inputs] \
  "walker_out" [list -to $walker_outputs] \
  "queues" [list -to [data_pins $queue_registers]] \
  "macro_read_any" [list -from $macro_outputs] \
  "all" {}]

# Split the worst path of each stage into its parts
set handle [open $out_dir/$label.budget w]
puts $handle [format "%-16s %8s %8s %8s %8s %8s %8s %8s %5s  %s -> %s" stage slack_ps arrival required launch logic wire setup cells startpoint endpoint]
foreach {stage args} $stages {
  set path_ends [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $path_ends] == 0} {
    puts $handle [format "%-16s %8s" $stage -]
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set report_file $out_dir/$label.$stage.path
  sta::redirect_file_begin $report_file
  report_checks -path_delay max -corner ss -from [$path_end startpoint] -to [$path_end endpoint] -fields {input_pin} -digits 1
  sta::redirect_file_end
  puts $handle [format "%-16s %8.1f %8.1f %8.1f %s  %s -> %s" $stage [expr {[$path_end slack] * 1e12}] \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
    [exec python3 [file dirname [info script]]/path_parts.py $report_file] $start $end]
  puts "stage_budget: $stage [format %.1f [expr {[$path_end slack] * 1e12}]] ps"
}
close $handle
puts "stage_budget: $label written to $out_dir/$label.budget"
