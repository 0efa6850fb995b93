create_clock -name clk -period 400 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {in_d in_a}]
set_output_delay 0 -clock clk [get_ports {out_keep out_q}]
