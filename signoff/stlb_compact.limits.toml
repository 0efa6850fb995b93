# Fogbow-STLB compact 800 MHz tile sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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

# L1 TLB lookup ports
[[timing.port]]
name = "l1i_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "l1d_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# page walker port
[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# APB port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# macro power for static IR drop
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram7_64x256 = 0.8

# sustained lookup rate of the workload run (FIGURE lookup_rate_pct)
[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.5

# the compact tile: 15% below the 28,123 um2 of the 800 MHz tile
[[goal]]
figure = "die_area_um2"
max = 23904.0

# standard-cell power at the workload, the 800 MHz goal
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.79
