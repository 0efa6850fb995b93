# Fogbow-STLB 1 GHz speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock at 1 GHz, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# L1 TLB lookup ports, 40% of the core period outside, as 500 ps is at 800 MHz
[[timing.port]]
name = "l1i_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "l1d_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# page walker port, 50% of the core period outside, as 625 ps is at 800 MHz
[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# APB port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# macro power for static IR drop, the 800 MHz figures scaled to 1 GHz
[power]
macro_mw.fakeram_256x128 = 1.875
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_64x256 = 1.0

# sustained lookup rate of the workload run (FIGURE lookup_rate_pct)
[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.5

# the outline of the 800 MHz tile
[[goal]]
figure = "die_area_um2"
max = 28123.0

# standard-cell power at the workload: the energy per cycle of the 9.79 mW goal at 800 MHz
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.23
