include = ["signoff/stlb.limits.toml", "signoff/stlb_common.toml", "signoff/stlb_modes.toml"]
design = "design.json"

# layout folder, another draw with -D layout=FOLDER
[vars]
layout = "build/stlb"

[files]
synth = "$layout/synth/stlb.v"
def = "$layout/final/stlb.def"
gds = "$layout/final/stlb.gds"

# committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/stlb.lef"
built = "$layout/handoff/stlb.lef"

[[rebuilt]]
committed = "views/stlb_*.lib"
built = "$layout/handoff/stlb_*.lib"

# directed cases for the clock gates, macro reads, valid bits and replacement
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

# Faults for the own checks
# Each check runs on one thread, the share that the sign-off command gives a fault.
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_pin.py --netlist build/stlb/final/stlb.v --cell 'SDF*' --pin SE --value 0"
command = "make check-scan-shift CHECK_THREADS=1"
says = "8 of 9 chains shift correctly"
needs = ["build/stlb/final/stlb.v"]

[[fault]]
patch = "tests/faults/port_count_unreset.patch"
command = "make check-xprop CHECK_THREADS=1"
says = "control output l1i_req_ready unknown"

[[fault]]
name = "slvt_heavy_netlist"
build = "cp tests/cases/slvt_heavy.v build/stlb/final/stlb.v"
command = "make check-slvt CHECK_THREADS=1"
says = "against a limit of 25.0%: FAIL"
needs = ["build/stlb/final/stlb.v"]

[[fault]]
name = "root_clock_gate_open"
build = "python3 tests/faults/tie_pin.py --netlist build/stlb/final/stlb.v --instance u_cg_root/u_icg --pin ENA --value 1"
command = "make check-power CHECK_THREADS=1"
says = "of full load (limit 15.0%): FAIL"
needs = ["build/stlb/final/stlb.v", "build/stlb/final/stlb.spef"]
release = true

[[fault]]
name = "spef_capacitance_unit"
build = 'sed -i "s/^\*C_UNIT 1 PF$/*C_UNIT 10 PF/" build/stlb/final/stlb.spef && grep -q "^\*C_UNIT 10 PF$" build/stlb/final/stlb.spef'
command = "make check-correlation CHECK_THREADS=1"
says = "(limit 95.0%): FAIL"
needs = ["build/stlb/final/stlb.odb", "build/stlb/final/stlb.spef"]

# The stage-margin check reads the report of a whole sign-off run, which the run
# that plants this fault is still writing, so the fault drifts the tree stage of
# the committed case, which passes with its own runs.
[[fault]]
name = "clock_tree_wns_drift"
build = 'sed -i -E "s/setup_wns_ps -?[0-9.]+/setup_wns_ps 250.0/" tests/cases/stage_margin/layout/cts/summary.rpt'
command = "make check-stage-margin MARGINS=tests/cases/stage_margin/margins.csv MARGIN_RUNS=tests/cases/stage_margin/good_runs.csv STAGE_ROOT=tests/cases/stage_margin/layout RELEASE_LAYOUT= SIGNOFF_REPORT=tests/cases/stage_margin/report.json"
says = "(limit 25.0): FAIL"

# The copy lacks the earlier stage databases, so make is kept from remaking the
# plan check's inputs, which would rerun the layout.
[[fault]]
name = "plan_bad_floorplan"
build = "make -f tests/faults/plan.mk plan-fault"
command = "make check-plan -o build/stlb/repair/stlb.odb -o build/stlb/scan/stlb.def -o build/stlb/floorplan/regions.tcl"
says = "FAIL macro_orientation: u_array/u_way1/u_ram"
needs = ["build/stlb/repair/stlb.odb", "build/stlb/scan/stlb.def"]

[[fault]]
name = "outline_stale_table"
build = "cp tests/cases/outline/outline.rst doc/outline.rst"
command = "make check-outline"
says = "doc/outline.rst differs from"
needs = ["build/stlb/final/stlb.def"]

[[fault]]
name = "views_damaged"
build = "python3 tests/cases/views/damage.py --views views --out build/checks/views_damaged && cp build/checks/views_damaged/stlb.lef build/checks/views_damaged/stlb_*.lib views/"
command = "make check-views VIEW_THREADS=1"
says = "views: 2 faults within a tolerance of 3 ps: FAIL"
needs = ["build/stlb/final/stlb.odb", "build/stlb/final/stlb.spef", "build/stlb/final/stlb.def"]
