# 1 GHz speed grade

# The grade is the release 1.2 RTL at a 1 ns core clock, laid out by the common
# flow in a folder of its own with the settings of flow/grade_1ghz.tcl.
GRADE_BUILD ?= build/stlb_1ghz
GRADE_DESIGN ?= grade_1ghz/design.json
GRADE_CONFIG ?= signoff/stlb_1ghz.toml
GRADE_PERIOD_PS := 1000

# Leave out the full adder
# The kit's full adder times SN from its own CON output, an arc from an output
# pin, which the router's timing model writer drops. On a port path that made the
# grade's Liberty view 17.9 ps optimistic at SS (runs/r45-grade-signoff.rst).
GRADE_DONT_USE_CELLS := FAx1_*
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  GRADE_TCL=flow/grade_1ghz.tcl GRADE_DONT_USE="$(GRADE_DONT_USE_CELLS)" RTL_FILES="$(GRADE_RTL_FILES)"

GRADE_SIGNOFF_OUT := build/signoff/stlb_1ghz
GRADE_EARLY_OUT := build/signoff/stlb_1ghz_early
GRADE_HANDOFF := HANDOFF_DIR=$(GRADE_BUILD)/handoff HANDOFF_FROM=$(GRADE_BUILD)/final VIEW_DIR=views/1ghz
GRADE_CHECKS := $(GRADE_HANDOFF) FINAL_DIR=$(GRADE_BUILD)/final CHECK_SETUP=$(GRADE_BUILD)/setup \
  CHAIN_REPORT=$(GRADE_BUILD)/place/chains.rpt STAGE_ROOT=$(GRADE_BUILD) RELEASE_LAYOUT= DESIGN_JSON=$(GRADE_DESIGN) \
  SIGNOFF_REPORT=$(GRADE_SIGNOFF_OUT)/report.json MARGINS=grade_1ghz/stage_margins.csv \
  MARGIN_RUNS=grade_1ghz/stage_margin_runs.csv CHECK_DIR=build/checks_1ghz OUTLINE_DEF=$(GRADE_BUILD)/final/stlb.def \
  OUTLINE_DIR=build/checks_1ghz/outline

.PHONY: grade-place grade-early grade-handoff grade-views grade-checks grade-signoff grade-ci

# Run a target of the common flow on the grade
grade-%: eco-rtl
	$(GRADE_MAKE) $*

# Placement, its plan checks and picture
grade-place: eco-rtl
	$(GRADE_MAKE) report image

# Early sign-off on the placed DEF
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/repair/stlb.def --out $(GRADE_EARLY_OUT)

# Hand-off views of the grade, and their committed copies
grade-handoff: eco-rtl
	$(GRADE_MAKE) $(GRADE_HANDOFF) handoff

grade-views: grade-handoff
	$(GRADE_MAKE) $(GRADE_HANDOFF) views

# Own checks of the grade beside its sign-off
grade-checks: eco-rtl
	$(GRADE_MAKE) $(GRADE_CHECKS) checks check-plan check-outline check-views

grade-check-%: eco-rtl
	$(GRADE_MAKE) $(GRADE_CHECKS) check-$*

# Port margins and clock arrival of the grade, for the integration guide
.PHONY: grade-port-margins
grade-port-margins: eco-rtl
	$(GRADE_MAKE) $(GRADE_CHECKS) port-margins

# Whole layout and sign-off of the grade
grade-signoff: eco-rtl
	$(GRADE_MAKE) layout
	$(MAKE) --no-print-directory grade-handoff
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory grade-checks; checks=$$?; \
	exit $$(( status || checks ))

# Continuous integration of the grade's flow through placement
grade-ci: eco-rtl
	$(GRADE_MAKE) report image check-plan check-plan-bad equiv
	$(MAKE) --no-print-directory grade-early

# Worst path of each pipeline stage, split into launch, logic, wire and setup
# STAGE_BUDGET_DB names any placed database of the grade, and LABEL the report.
STAGE_BUDGET_DB ?= $(GRADE_BUILD)/repair/stlb.odb
STAGE_BUDGET_LABEL ?= repair
.PHONY: stage-budget
stage-budget:
	@mkdir -p $(GRADE_BUILD)/budget
	INPUT_DB=$(STAGE_BUDGET_DB) SETUP_DIR=$(GRADE_BUILD)/setup STLB_CLK_PERIOD=$(GRADE_PERIOD_PS) GRADE_TCL=flow/grade_1ghz.tcl \
	  CHECK_DIR=$(GRADE_BUILD)/budget LABEL=$(STAGE_BUDGET_LABEL) PARASITICS=placement \
	  $(LAYOUT) scripts/stage_budget.tcl > $(GRADE_BUILD)/budget/$(STAGE_BUDGET_LABEL).log 2>&1 || \
	  { tail -20 $(GRADE_BUILD)/budget/$(STAGE_BUDGET_LABEL).log; exit 1; }
	@cat $(GRADE_BUILD)/budget/$(STAGE_BUDGET_LABEL).budget
