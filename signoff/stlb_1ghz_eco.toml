include = ["signoff/stlb_1ghz.limits.toml", "signoff/stlb_common.toml", "signoff/stlb_1ghz_modes.toml"]
design = "grade_1ghz/design.json"

# release 1.1 base of the 1 GHz grade and its metal ECO, both named with -D layout=FOLDER -D release=FOLDER
[vars]
layout = "build/eco_draws/base"
release = "build/eco_draws/eco"

[files]
synth = "build/eco_synth/synth/stlb.v"
def = "$release/final/stlb.def"
gds = "$release/final/stlb.gds"

# release 1.2 in metal alone
[frozen]
start = "$layout/final/stlb.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 is a metal-only ECO on the spare cells of a release 1.1 base of the 1 GHz grade"

# directed cases for the clock gates, macro reads, valid bits and replacement
[[extra_bench]]
top = "stlb_gating_tb"
files = ["tb/stlb_model_pkg.sv", "tb/stlb_gating_tb.sv"]
plusargs = ["+test=parity", "+test=promote", "+test=context", "+test=lru", "+test=buffer", "+test=counter",
            "+test=valid", "+test=replace"]
timescale = "1ns/1ps"
