include = ["signoff/stlb_compact.limits.toml", "signoff/stlb_common.toml", "signoff/stlb_modes.toml"]
design = "design.json"

# compact layout, another draw with -D layout=FOLDER
[vars]
layout = "build/stlb_compact"

[files]
synth = "$layout/synth/stlb.v"
def = "$layout/final/stlb.def"
gds = "$layout/final/stlb.gds"

# directed cases for the clock gates, macro reads, valid bits and replacement
[[extra_bench]]
top = "stlb_gating_tb"
files = ["tb/stlb_model_pkg.sv", "tb/stlb_gating_tb.sv"]
plusargs = ["+test=parity", "+test=promote", "+test=context", "+test=lru", "+test=buffer", "+test=counter",
            "+test=valid", "+test=replace"]
timescale = "1ns/1ps"

# committed hand-off views of the compact tile against the ones just built
[[rebuilt]]
committed = "views/compact/stlb.lef"
built = "$layout/handoff/stlb.lef"

[[rebuilt]]
committed = "views/compact/stlb_*.lib"
built = "$layout/handoff/stlb_*.lib"

# Faults for the compact tile's own checks
# Each check runs on one thread, the share that the sign-off command gives a fault.
[[fault]]
name = "compact_slvt_heavy_netlist"
build = "cp tests/cases/slvt_heavy.v build/stlb_compact/final/stlb.v"
command = "make compact-check-slvt CHECK_THREADS=1"
says = "against a limit of 25.0%: FAIL"
needs = ["build/stlb_compact/final/stlb.v"]

[[fault]]
name = "compact_root_clock_gate_open"
build = "python3 tests/faults/tie_pin.py --netlist build/stlb_compact/final/stlb.v --instance u_cg_root/u_icg --pin ENA --value 1"
command = "make compact-check-power CHECK_THREADS=1"
says = "of full load (limit 15.0%): FAIL"
needs = ["build/stlb_compact/final/stlb.v", "build/stlb_compact/final/stlb.spef"]
release = true

[[fault]]
name = "compact_views_damaged"
build = "python3 tests/cases/views/damage.py --views views/compact --out build/checks_compact/views_damaged && cp build/checks_compact/views_damaged/stlb.lef build/checks_compact/views_damaged/stlb_*.lib views/compact/"
command = "make compact-check-views VIEW_THREADS=1"
says = "views: 2 faults within a tolerance of 3 ps: FAIL"
needs = ["build/stlb_compact/final/stlb.odb", "build/stlb_compact/final/stlb.spef", "build/stlb_compact/final/stlb.def"]

