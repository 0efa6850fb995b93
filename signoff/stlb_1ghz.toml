include = ["signoff/stlb_1ghz.limits.toml", "signoff/stlb_common.toml", "signoff/stlb_1ghz_modes.toml"]
design = "grade_1ghz/design.json"

# grade layout, another draw with -D layout=FOLDER
[vars]
layout = "build/stlb_1ghz"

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

# committed hand-off views of the grade against the ones just built
[[rebuilt]]
committed = "views/1ghz/stlb.lef"
built = "$layout/handoff/stlb.lef"

[[rebuilt]]
committed = "views/1ghz/stlb_*.lib"
built = "$layout/handoff/stlb_*.lib"

# Faults for the grade's own checks
# Each check runs on one thread, the share that the sign-off command gives a fault.
[[fault]]
name = "grade_slvt_heavy_netlist"
build = "cp tests/cases/slvt_heavy.v build/stlb_1ghz/final/stlb.v"
command = "make grade-check-slvt CHECK_THREADS=1"
says = "against a limit of 25.0%: FAIL"
needs = ["build/stlb_1ghz/final/stlb.v"]

[[fault]]
name = "grade_root_clock_gate_open"
build = "python3 tests/faults/tie_pin.py --netlist build/stlb_1ghz/final/stlb.v --instance u_cg_root/u_icg --pin ENA --value 1"
command = "make grade-check-power CHECK_THREADS=1"
says = "of full load (limit 15.0%): FAIL"
needs = ["build/stlb_1ghz/final/stlb.v", "build/stlb_1ghz/final/stlb.spef"]
release = true

[[fault]]
name = "grade_views_damaged"
build = "python3 tests/cases/views/damage.py --views views/1ghz --out build/checks_1ghz/views_damaged && cp build/checks_1ghz/views_damaged/stlb.lef build/checks_1ghz/views_damaged/stlb_*.lib views/1ghz/"
command = "make grade-check-views VIEW_THREADS=1"
says = "views: 2 faults within a tolerance of 3 ps: FAIL"
needs = ["build/stlb_1ghz/final/stlb.odb", "build/stlb_1ghz/final/stlb.spef", "build/stlb_1ghz/final/stlb.def"]
