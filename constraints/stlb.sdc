# Fogbow-STLB constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(STLB_MODE)]} {
  set sdc_mode $::env(STLB_MODE)
} elseif {[info exists STLB_MODE]} {
  set sdc_mode $STLB_MODE
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "stlb.sdc: unknown mode $sdc_mode"
}

# Port environment, in the ps and fF of the Liberty
set port_driver BUFx4_ASAP7_75t_R
set port_load 4.0
set macro_cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# Clocks
# The core clock of the 800 MHz grade is 1250 ps. Another speed grade gives its
# period in ps as STLB_CLK_PERIOD, which moves the port budgets with it.
if {[info exists STLB_CLK_PERIOD]} {
  set grade_period $STLB_CLK_PERIOD
} elseif {[info exists ::env(STLB_CLK_PERIOD)] && $::env(STLB_CLK_PERIOD) ne ""} {
  set grade_period $::env(STLB_CLK_PERIOD)
} else {
  set grade_period 1250
}
if {$sdc_mode eq "func"} {
  set clk_period $grade_period
  set pclk_period 10000
} else {
  set clk_period 10000
  set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Uncertainty
if {$sdc_mode eq "func"} {
  array set setup_uncertainty {clk 30 pclk 250}
} else {
  array set setup_uncertainty {clk 30 pclk 30}
}
foreach clock {clk pclk} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Test controls
# Functional mode holds both test controls low. Shift mode holds scan_en high, and
# scan_mode high so that the raw resets reach the synchronous reset logic.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
# Timing views are written with STLB_VIEW=1, which leaves out the input drivers,
# because a timing model would count the driver into every arc from a port.
if {![info exists ::env(STLB_VIEW)] || $::env(STLB_VIEW) ne "1"} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]
set_load $port_load [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% each way.
foreach macro $macro_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Budget the core ports on the grade's period
# Shift mode keeps the 800 MHz budgets at every grade, because the tester needs at
# least 500 ps outside.
set port_period [expr {$sdc_mode eq "func" ? $clk_period : 1250}]

# L1 TLB ports
# The L1 TLBs take 40% of the core period outside the block, 500 ps at 800 MHz.
set l1_budget [expr {0.4 * $port_period}]
set l1_inputs [get_ports {l1i_req_valid l1i_req_data[*] l1d_req_valid l1d_req_data[*]}]
set l1_outputs [get_ports {l1i_req_ready l1i_rsp_valid l1i_rsp_data[*] l1d_req_ready l1d_rsp_valid l1d_rsp_data[*]}]
set_input_delay {*}$clk_outside -max $l1_budget $l1_inputs
set_input_delay {*}$clk_outside -min 0 $l1_inputs
set_output_delay {*}$clk_outside -max $l1_budget $l1_outputs
set_output_delay {*}$clk_outside -min 0 $l1_outputs

# Page walker port
# The walker takes 50% of the core period outside, 625 ps at 800 MHz.
set walker_budget [expr {0.5 * $port_period}]
set walker_inputs [get_ports {ptw_req_ready ptw_rsp_valid ptw_rsp_data[*]}]
set walker_outputs [get_ports {ptw_req_valid ptw_req_data[*] ptw_rsp_ready}]
set_input_delay {*}$clk_outside -max $walker_budget $walker_inputs
set_input_delay {*}$clk_outside -min 0 $walker_inputs
set_output_delay {*}$clk_outside -max $walker_budget $walker_outputs
set_output_delay {*}$clk_outside -min 0 $walker_outputs

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports
# Chains 0 to 7 run on clk and chain 8 on pclk. The tester budget is 40% of the
# period of the chain's clock, in functional mode too, where scan_en holds the
# data off the functional paths.
# A faster grade keeps the 500 ps of the 800 MHz clock in functional mode.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_clk_budget [expr {0.4 * max($clk_period, 1250)}]
set scan_pclk_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max $scan_pclk_budget [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max $scan_pclk_budget [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[8]}]

# Crossings between clk and pclk
# The APB bridge moves levels through two-flop synchronizers and holds its data
# stable while the level is up, so each crossing only needs to arrive within one
# core clock period. Hold is not checked across the two asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn assert asynchronously and are released through their own
# synchronizers, so their only bound is one period of the clock they enter.
# In shift mode the raw resets also reach the synchronous reset logic.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
