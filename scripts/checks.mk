# Own checks beside sign-off

ifndef LAYOUT
include tools/tools.mk
endif

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_SIM ?= bash tools/sim.sh
CHECK_SETUP ?= build/stlb/setup
CHECK_SDC ?= constraints/stlb.sdc
FINAL_DIR ?= build/stlb/final
CHECK_NETLIST ?= $(FINAL_DIR)/stlb.v
CHECK_DB ?= $(FINAL_DIR)/stlb.odb
CHECK_SPEF_SS ?= $(FINAL_DIR)/stlb.spef
CHECK_SPEF_TT ?= $(FINAL_DIR)/stlb.spef
CHAIN_REPORT ?= build/stlb/place/chains.rpt
STAGE_ROOT ?= build/stlb
RELEASE_LAYOUT ?=
MARGINS ?= scripts/stage_margins.csv
SIGNOFF_REPORT ?= build/signoff/stlb/report.json
BASE_SIGNOFF_REPORT ?= build/signoff/stlb_base_slack/report.json
ESTIMATE ?= placement
CELL_DIR ?= $(CHECK_DIR)/cells
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Bench files and runs from the design description
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
BENCH_PERIOD := +period_ns=$(call design_field,d["clocks"][0]["period_ns"])
BENCH_DEFINES := $(call design_field," ".join("+define+" + name for name in d["bench"].get("defines", [])))
IDLE_ARGS := $(call design_field,next(a for a in d["bench"]["plusargs"] if "+test=idle" in a.split())) $(BENCH_PERIOD) $(BENCH_DEFINES)
WORKLOAD_ARGS := $(call design_field,next(a for a in d["bench"]["plusargs"] if "+test=workload" in a.split())) $(BENCH_PERIOD) $(BENCH_DEFINES)

check_env = DESIGN_JSON=$(DESIGN_JSON) SETUP_DIR=$(CHECK_SETUP) SDC_FILE=$(CHECK_SDC) THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) \
  CELL_DIR=$(CELL_DIR) SIM="$(CHECK_SIM) --threads $(CHECK_THREADS)" LAYOUT="$(LAYOUT)"

# Run one check, showing its progress and failing on a crash or a missing verdict
define run_check
	@mkdir -p $(CHECK_DIR)/logs
	@{ $(2) 2>&1; echo $$? > $(CHECK_DIR)/logs/$(1).status; } | tee $(CHECK_DIR)/logs/$(1).log | grep --line-buffered '^$(1):' || true
	@status=$$(cat $(CHECK_DIR)/logs/$(1).status); \
	last=$$(grep '^$(1):' $(CHECK_DIR)/logs/$(1).log | tail -1); \
	if [ "$$status" != 0 ] || [ "$${last##*: }" != PASS ]; then \
	  case "$$last" in *": FAIL") ;; *) echo "$(1): exit $$status, see $(CHECK_DIR)/logs/$(1).log: FAIL" ;; esac; \
	  exit 1; \
	fi
endef

.PHONY: checks check-scan-shift check-xprop check-slvt check-power check-correlation check-stage-margin \
  calibrate-stage-margin stage-margin-table check-cases

checks: check-xprop check-scan-shift check-slvt check-power check-correlation check-stage-margin

# Copy the kit's cell models once for each threshold flavour
# The kit models RVT alone, and the other flavours have the same function.
$(CELL_DIR)/stamp:
	@mkdir -p $(CELL_DIR)
	@for flavour in R L SL; do \
	  for file in $(KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELLS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(CELL_DIR)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@touch $@
	@echo "checks: cell models written to $(CELL_DIR)"

check-xprop:
	$(call run_check,xprop,$(check_env) bash scripts/xprop.sh)

check-scan-shift: $(CELL_DIR)/stamp
	$(call run_check,scan_shift,$(check_env) CHECK_NETLIST=$(CHECK_NETLIST) CHAIN_REPORT=$(CHAIN_REPORT) bash scripts/scan_shift.sh)

check-slvt:
	$(call run_check,slvt_share,$(check_env) CHECK_NETLIST=$(CHECK_NETLIST) $(LAYOUT) scripts/slvt_share.tcl)

check-power: $(CELL_DIR)/stamp
	$(call run_check,power_ratio,$(check_env) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF_TT) \
	  BENCH_TOP=$(BENCH_TOP) BENCH_FILES="$(BENCH_FILES)" IDLE_ARGS="$(IDLE_ARGS)" WORKLOAD_ARGS="$(WORKLOAD_ARGS)" \
	  $(LAYOUT) scripts/power_ratio.tcl)

check-correlation:
	$(call run_check,correlation,$(check_env) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SS) ESTIMATE=$(ESTIMATE) \
	  $(LAYOUT) scripts/correlation.tcl)

# Stage margins
# The check reads the committed table and never writes it. Calibration writes a
# table of its own from other layouts, which make stage-margin-table then commits.
CALIBRATION_DIR ?= $(CHECK_DIR)/calibration
CALIBRATION_RUNS ?=
MARGIN_RUNS ?= scripts/stage_margin_runs.csv

check-stage-margin:
	$(call run_check,stage_margin,python3 scripts/stage_margin.py check --margins $(MARGINS) --runs $(MARGIN_RUNS) \
	  --layout $(STAGE_ROOT) $(if $(RELEASE_LAYOUT),--release-layout $(RELEASE_LAYOUT) --base-report $(BASE_SIGNOFF_REPORT)) \
	  --signoff-report $(SIGNOFF_REPORT) \
	  --out $(CHECK_DIR)/stage_margin/result.csv)

calibrate-stage-margin:
	$(call run_check,stage_margin,python3 scripts/stage_margin.py calibrate \
	  $(foreach run,$(CALIBRATION_RUNS),--run $(run)) --out $(CALIBRATION_DIR))

stage-margin-table:
	cp $(CALIBRATION_DIR)/stage_margins.csv $(MARGINS)
	cp $(CALIBRATION_DIR)/stage_margin_runs.csv $(MARGIN_RUNS)

# Run each check on its bad input, which must fail
# Each case writes into a scratch folder of its own, so the real results stay.
CASE_DIR = $(CHECK_DIR)/cases
expect_failure = rm -rf $(CASE_DIR)/$(2); \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_DIR=$(CASE_DIR)/$(2) CELL_DIR=$(CELL_DIR) $(3); \
  then echo "cases: $(2) passed on a bad input: FAIL"; exit 1; fi; \
  if [ "$$(cat $(CASE_DIR)/$(2)/logs/$(2).status 2>/dev/null || echo 0)" = 0 ]; \
  then echo "cases: $(2) never ran on its bad input: FAIL"; exit 1; fi; \
  echo "cases: $(2) failed on its bad input as it must"

check-cases: $(CELL_DIR)/stamp
	@$(call expect_failure,check-xprop,xprop,XPROP_RTL=tests/cases/xprop_unreset.sv)
	@$(call expect_failure,check-scan-shift,scan_shift,CHECK_NETLIST=tests/cases/scan_shift_broken.v CHAIN_REPORT=)
	@$(call expect_failure,check-slvt,slvt_share,CHECK_NETLIST=tests/cases/slvt_heavy.v)
	@$(call expect_failure,check-power,power_ratio,CHECK_SPEF_TT=tests/cases/power_ratio_truncated.spef)
	@$(call expect_failure,check-correlation,correlation,CHECK_SPEF_SS=tests/cases/correlation_truncated.spef)
	@$(call expect_failure,check-stage-margin,stage_margin,MARGINS=tests/cases/stage_margin/margins.csv \
	  MARGIN_RUNS=tests/cases/stage_margin/runs.csv STAGE_ROOT=tests/cases/stage_margin/layout RELEASE_LAYOUT= \
	  SIGNOFF_REPORT=tests/cases/stage_margin/report.json)
	@$(MAKE) --no-print-directory check-outline-bad check-views-bad
	@echo "cases: every check failed on its bad input: PASS"

# Wire estimates and the tree against sign-off
# calibrate-rc times a routed layout on its estimate at each scale of the set-up's
# wire values against the extraction in CHECK_SPEF; clock-cost measures what the
# built tree takes from the register paths against ideal clocks.
RC_ESTIMATE ?= placement
R_SCALES ?= 1.0
C_SCALES ?= 1.0
.PHONY: calibrate-rc clock-cost

calibrate-rc:
	set -o pipefail; $(check_env) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SS) ESTIMATE=$(RC_ESTIMATE) R_SCALES="$(R_SCALES)" \
	  C_SCALES="$(C_SCALES)" $(LAYOUT) scripts/calibrate_rc.tcl | grep --line-buffered '^calibrate_rc:'

clock-cost:
	set -o pipefail; $(check_env) CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/clock_cost.tcl | grep --line-buffered '^clock_cost:'

# Flow tables of the final run for the specification
FINAL_RUN ?= r06
doc/flow_tables.rst: FORCE
	python3 scripts/flow_tables.py --run $(FINAL_RUN) --correlation $(CHECK_DIR)/correlation/result.txt \
	  --stage-margin $(CHECK_DIR)/stage_margin/result.csv --margin-runs $(MARGIN_RUNS) --out $@

# Port margins and the mean clock arrival at the port registers
# The routed block is timed with the sign-off command's own parasitics, for the
# integration notes.
SIGNOFF_PARASITICS ?= $(dir $(SIGNOFF_REPORT))parasitics
.PHONY: port-margins
port-margins:
	set -o pipefail; $(check_env) CHECK_DB=$(CHECK_DB) SPEF_SS=$(SIGNOFF_PARASITICS)/SS.spef SPEF_FF=$(SIGNOFF_PARASITICS)/FF.spef \
	  $(LAYOUT) scripts/port_margins.tcl | grep --line-buffered '^port_margins:'

# Power by class, register group, tree level and clock gate
# Reads the power and activity of a sign-off run. Give POWER_VCD and POWER_SIM_LOG,
# an RTL dump of the same workload and its log, for the share of cycles that load.
POWER_RUN ?= $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
POWER_REGISTERS ?= $(STAGE_ROOT)/synth/registers.tsv
POWER_VCD ?=
POWER_SIM_LOG ?=
.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	  --netlist $(FINAL_DIR)/stlb.v --def $(FINAL_DIR)/stlb.def --registers $(POWER_REGISTERS) --report $(POWER_RUN)/report.json \
	  $(if $(POWER_VCD),--vcd $(POWER_VCD) --sim-log $(POWER_SIM_LOG)) --out $(CHECK_DIR)/power_groups

# Hand mutants of PROMOTE_EN, each of which the main bench must catch
.PHONY: promote-mutants
promote-mutants:
	$(call run_check,promote_mutants,$(check_env) bash tests/mutants/promote_mutants.sh)

# Power with PROMOTE_EN at 0
# The release configuration with +promote_en=0 on its workload run, on the release
# layout, then the macro accesses and counted events of that run.
PROMOTE_OFF_OUT := build/signoff/promote_off
.PHONY: power-promote-off
power-promote-off:
	signoff run signoff/stlb_promote_off.toml --only power -j 4 --out $(PROMOTE_OFF_OUT)
	python3 scripts/power_events.py --run $(PROMOTE_OFF_OUT) --config signoff/stlb.toml
