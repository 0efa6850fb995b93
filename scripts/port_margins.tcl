# Port margins of the routed block

set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(CHECK_DB)
source [file dirname [info script]]/../flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
follow_port_budgets
file mkdir $::env(CHECK_DIR)

# Give the worst slack of paths from or to some ports
proc worst {min_max corner direction ports} {
  set path_ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack \
    -$direction [get_ports $ports]]
  if {[llength $path_ends] == 0} {
    error "port_margins: no $min_max path $direction $ports"
  }
  return [format %.1f [expr {[[lindex $path_ends 0] slack] * 1e12}]]
}

# Write setup at SS and hold at FF for each interface
set interfaces {
  "L1 inputs" from {l1i_req_valid l1i_req_data[*] l1d_req_valid l1d_req_data[*]}
  "L1 outputs" to {l1i_req_ready l1i_rsp_valid l1i_rsp_data[*] l1d_req_ready l1d_rsp_valid l1d_rsp_data[*]}
  "Walker inputs" from {ptw_req_ready ptw_rsp_valid ptw_rsp_data[*]}
  "Walker outputs" to {ptw_req_valid ptw_req_data[*] ptw_rsp_ready}
  "APB inputs" from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  "APB outputs" to {apb_prdata[*] apb_pready apb_pslverr}
}
set handle [open $::env(CHECK_DIR)/port_margins.txt w]
puts $handle [format "%-16s %12s %12s" interface setup_ss_ps hold_ff_ps]
foreach {name direction ports} $interfaces {
  set line [format "%-16s %12s %12s" $name [worst max ss $direction $ports] [worst min ff $direction $ports]]
  puts $handle $line
  puts "port_margins: $line"
}

# Write the mean clock arrival that the port budgets count from
foreach corner {ss ff} {
  set line [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
  puts $handle $line
  puts "port_margins: $line"
}
close $handle

# Write the worst setup path at SS and hold path at FF with their input pins
report_checks -path_delay max -corner ss -path_group clk -fields {input_pins} -digits 1 > $::env(CHECK_DIR)/worst_setup.rpt
report_checks -path_delay min -corner ff -path_group clk -fields {input_pins} -digits 1 > $::env(CHECK_DIR)/worst_hold.rpt
puts "port_margins: worst paths written to $::env(CHECK_DIR)/worst_setup.rpt and worst_hold.rpt"
