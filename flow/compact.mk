# Compact 800 MHz tile

# The compact tile is the block at the 800 MHz core clock on a smaller
# outline, laid out by the common flow in a folder of its own with the settings
# of flow/compact.tcl.
COMPACT_BUILD ?= build/stlb_compact
compact_BUILD = $(COMPACT_BUILD)
compact_DESIGN ?= design.json
compact_CONFIG ?= signoff/stlb_compact.toml
compact_PERIOD_PS := 1250
compact_TCL ?= flow/compact.tcl
compact_DONT_USE :=
compact_VIEWS := views/compact
compact_CHECKS_DIR := build/checks_compact
compact_MARGINS := compact
compact_OUTLINE_TARGET := compact-outline-table
compact_OUTLINE_DOC := doc/outline_compact.rst

$(eval $(call tile_rules,compact))

# Outline trials
# Each trial's settings file in compact/trials places the tile in a folder of its
# own and routes it globally, for overflow, timing, row use and an IR estimate,
# beside the placed stage budget and the pictures.
TRIAL ?= b
TRIAL_BUILD = build/compact_trial/$(TRIAL)
TRIAL_MAKE = $(MAKE) --no-print-directory COMPACT_BUILD=$(TRIAL_BUILD) compact_TCL=compact/trials/$(TRIAL).tcl
.PHONY: compact-trial
compact-trial:
	$(TRIAL_MAKE) compact-report compact-image compact-check-plan
	@mkdir -p $(TRIAL_BUILD)/trial
	INPUT_DB=$(TRIAL_BUILD)/repair/stlb.odb SETUP_DIR=$(TRIAL_BUILD)/setup GRADE_TCL=compact/trials/$(TRIAL).tcl \
	  STLB_CLK_PERIOD=1250 CHECK_DIR=$(TRIAL_BUILD)/trial $(LAYOUT) scripts/trial_route.tcl > $(TRIAL_BUILD)/trial/trial.log 2>&1 || \
	  { tail -20 $(TRIAL_BUILD)/trial/trial.log; exit 1; }
	@grep -A30 "^trial: IR estimate" $(TRIAL_BUILD)/trial/trial.log | grep -E "^trial: IR|Worstcase IR drop|Worstcase voltage" || \
	  { echo "compact-trial: no IR estimate in $(TRIAL_BUILD)/trial/trial.log"; exit 1; }
	$(TRIAL_MAKE) compact-stage-budget STAGE_BUDGET_LABEL=global_route STAGE_BUDGET_PARASITICS=global_route
	QT_QPA_PLATFORM=offscreen SETUP_DIR=$(TRIAL_BUILD)/setup DEF_FILE=$(TRIAL_BUILD)/repair/stlb.def \
	  IMAGE_FILE=$(TRIAL_BUILD)/trial/congestion.png openroad -gui -no_splash scripts/congestion_image.tcl \
	  > $(TRIAL_BUILD)/trial/congestion.log 2>&1 < /dev/null
	@test -s $(TRIAL_BUILD)/trial/congestion.png
	@cat $(TRIAL_BUILD)/trial/trial.rpt
