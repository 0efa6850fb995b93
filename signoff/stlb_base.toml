include = ["signoff/stlb.limits.toml", "signoff/stlb_common.toml", "signoff/stlb_modes.toml"]
design = "design.json"

# layout folder, another draw with -D layout=FOLDER
[vars]
layout = "build/stlb"

[files]
synth = "$layout/synth/stlb.v"
def = "$layout/final/stlb.def"
gds = "$layout/final/stlb.gds"

# directed cases for the clock gates, macro reads, valid bits and replacement of release 1.1
[[extra_bench]]
top = "stlb_gating_tb"
files = ["tb/stlb_model_pkg.sv", "tb/stlb_gating_tb.sv"]
plusargs = ["+test=parity", "+test=promote", "+test=context", "+test=lru", "+test=buffer", "+test=counter",
            "+test=valid", "+test=replace"]
timescale = "1ns/1ps"

# standard-cell power at the workload, 15% below release 1.0
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.79
