# Derived tiles

# Make the targets of one tile
# $(call tile_rules,PREFIX) reads PREFIX_BUILD, _DESIGN, _CONFIG, _PERIOD_PS, _TCL,
# _DONT_USE, _VIEWS, _CHECKS_DIR, _MARGINS, _OUTLINE_DOC and _OUTLINE_TARGET.
define tile_rules
$(1)_RTL_FILES = $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')
$(1)_MAKE = $$(MAKE) --no-print-directory BUILD=$$($(1)_BUILD) CLK_PERIOD_PS=$$($(1)_PERIOD_PS) \
  GRADE_TCL=$$($(1)_TCL) GRADE_DONT_USE="$$($(1)_DONT_USE)" RTL_FILES="$$($(1)_RTL_FILES)"
$(1)_SIGNOFF_OUT := build/signoff/$$(notdir $$($(1)_BUILD))
$(1)_EARLY_OUT := build/signoff/$$(notdir $$($(1)_BUILD))_early
$(1)_HANDOFF := HANDOFF_DIR=$$($(1)_BUILD)/handoff HANDOFF_FROM=$$($(1)_BUILD)/final VIEW_DIR=$$($(1)_VIEWS)
$(1)_CHECKS := $$($(1)_HANDOFF) FINAL_DIR=$$($(1)_BUILD)/final CHECK_SETUP=$$($(1)_BUILD)/setup \
  CHAIN_REPORT=$$($(1)_BUILD)/place/chains.rpt STAGE_ROOT=$$($(1)_BUILD) RELEASE_LAYOUT= DESIGN_JSON=$$($(1)_DESIGN) \
  SIGNOFF_REPORT=$$($(1)_SIGNOFF_OUT)/report.json MARGINS=$$($(1)_MARGINS)/stage_margins.csv \
  MARGIN_RUNS=$$($(1)_MARGINS)/stage_margin_runs.csv CHECK_DIR=$$($(1)_CHECKS_DIR) \
  OUTLINE_DEF=$$($(1)_BUILD)/final/stlb.def OUTLINE_DOC=$$($(1)_OUTLINE_DOC) OUTLINE_DIR=$$($(1)_CHECKS_DIR)/outline \
  OUTLINE_TARGET=$$($(1)_OUTLINE_TARGET)

.PHONY: $(1)-place $(1)-early $(1)-handoff $(1)-views $(1)-checks $(1)-signoff $(1)-ci $(1)-port-margins $(1)-stage-budget $(1)-outline-table \
  $(1)-calibrate-stage-margin $(1)-stage-margin-table

# Placement, its plan checks and picture
$(1)-place:
	$$($(1)_MAKE) report image

# Early sign-off on the placed DEF
$(1)-early: $(1)-place
	signoff run $$($(1)_CONFIG) --early $$($(1)_BUILD)/repair/stlb.def --out $$($(1)_EARLY_OUT)

# Hand-off views of the tile, and their committed copies
$(1)-handoff:
	$$($(1)_MAKE) $$($(1)_HANDOFF) handoff

$(1)-views: $(1)-handoff
	$$($(1)_MAKE) $$($(1)_HANDOFF) views

# Own checks of the tile beside its sign-off
$(1)-checks:
	$$($(1)_MAKE) $$($(1)_CHECKS) checks check-plan check-outline check-views

$(1)-check-%:
	$$($(1)_MAKE) $$($(1)_CHECKS) check-$$*

# Stage margins of the tile from its own draws (CALIBRATION_RUNS)
$(1)-calibrate-stage-margin $(1)-stage-margin-table: $(1)-%:
	$$($(1)_MAKE) $$($(1)_CHECKS) $$*

# Outline table of the tile's documents
$(1)-outline-table:
	$$($(1)_MAKE) $$($(1)_CHECKS) outline-table

# Port margins and clock arrival of the tile, for the integration guide
$(1)-port-margins:
	$$($(1)_MAKE) $$($(1)_CHECKS) port-margins

# Whole layout and sign-off of the tile
$(1)-signoff:
	$$($(1)_MAKE) layout
	$$(MAKE) --no-print-directory $(1)-handoff
	signoff run $$($(1)_CONFIG) $$(SIGNOFF_ARGS) --out $$($(1)_SIGNOFF_OUT); status=$$$$?; \
	$$(MAKE) --no-print-directory $(1)-checks; checks=$$$$?; \
	exit $$$$(( status || checks ))

# Continuous integration of the tile's flow through placement
$(1)-ci:
	$$($(1)_MAKE) report image check-plan check-plan-bad equiv
	$$(MAKE) --no-print-directory $(1)-early

# Worst path of each pipeline stage, split into launch, logic, wire and setup
# STAGE_BUDGET_DB names any placed database of the tile, LABEL the report, and
# STAGE_BUDGET_PARASITICS is placement or global_route.
$(1)-stage-budget:
	@mkdir -p $$($(1)_BUILD)/budget
	INPUT_DB=$$(or $$(STAGE_BUDGET_DB),$$($(1)_BUILD)/repair/stlb.odb) SETUP_DIR=$$($(1)_BUILD)/setup \
	  STLB_CLK_PERIOD=$$($(1)_PERIOD_PS) GRADE_TCL=$$($(1)_TCL) CHECK_DIR=$$($(1)_BUILD)/budget \
	  LABEL=$$(STAGE_BUDGET_LABEL) PARASITICS=$$(STAGE_BUDGET_PARASITICS) \
	  $$(LAYOUT) scripts/stage_budget.tcl > $$($(1)_BUILD)/budget/$$(STAGE_BUDGET_LABEL).log 2>&1 || \
	  { tail -20 $$($(1)_BUILD)/budget/$$(STAGE_BUDGET_LABEL).log; exit 1; }
	@cat $$($(1)_BUILD)/budget/$$(STAGE_BUDGET_LABEL).budget

# Run a target of the common flow on the tile
$(1)-%:
	$$($(1)_MAKE) $$*
endef

STAGE_BUDGET_DB ?=
STAGE_BUDGET_LABEL ?= repair
STAGE_BUDGET_PARASITICS ?= placement
