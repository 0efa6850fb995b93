# Fogbow-STLB implementation

THREADS ?= 8
PF_QUEUE_DEPTH ?= 18
BUILD ?= build/stlb
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/stlb.sdc
SHELL := /bin/bash
include tools/tools.mk

SETUP_DIR := $(BUILD)/setup
STAMPS := $(BUILD)/stamps
SETUP := $(SETUP_DIR)/setup.tcl
NETLIST := $(BUILD)/synth/stlb.v
LOAD := flow/load.tcl $(SETUP) $(SDC_FILE) tools/layout_hooks.tcl $(GRADE_TCL)

PLACE_SEED ?=

# Speed grade
# The core clock period in ps goes to the constraints, and a grade other than
# 800 MHz reads its layout settings from GRADE_TCL after the common ones.
CLK_PERIOD_PS ?= 1250
GRADE_TCL ?=
GRADE_DONT_USE ?=
STLB_CLK_PERIOD := $(CLK_PERIOD_PS)
export THREADS PF_QUEUE_DEPTH RTL_FILES SDC_FILE SETUP_DIR PLACE_SEED STLB_CLK_PERIOD GRADE_TCL GRADE_DONT_USE

.PHONY: all setup synth floorplan pdn scan place repair report image check-plan check-plan-bad equiv early ci-flow versions clean-flow FORCE
.DELETE_ON_ERROR:

all: report image

# Stage stamps
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so stages follow content rather than dates.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,setup,flow/setup.tcl,$(FLOW_HOME) $(GRADE_DONT_USE)))
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SETUP),depth $(PF_QUEUE_DEPTH) period $(CLK_PERIOD_PS)))
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(LOAD),))
$(eval $(call stamp,pdn,$(BUILD)/floorplan/stlb.odb flow/pdn.tcl $(LOAD),))
$(eval $(call stamp,scan,$(BUILD)/pdn/stlb.odb flow/scan_replace.tcl $(LOAD),))
$(eval $(call stamp,place,$(BUILD)/scan/stlb.odb flow/place.tcl flow/scan_trace.tcl $(LOAD),seed $(PLACE_SEED)))
$(eval $(call stamp,spares,$(BUILD)/place/stlb.odb flow/spares.tcl flow/spares_grid.tcl $(LOAD),))
$(eval $(call stamp,repair,$(BUILD)/spares/stlb.odb flow/repair.tcl $(LOAD),))
$(eval $(call stamp,report,$(BUILD)/repair/stlb.odb $(BUILD)/floorplan/regions.tcl flow/report.tcl $(LOAD),))
$(eval $(call stamp,image,$(BUILD)/repair/stlb.def flow/image.tcl $(SETUP),))

# Technology set-up
setup: $(SETUP)
$(SETUP): $(STAMPS)/setup.sha
	tclsh flow/setup.tcl $(SETUP_DIR)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

# Layout stages
# Each stage starts from the database of the one before and writes its own
# database and DEF into a folder of its own.
floorplan: $(BUILD)/floorplan/stlb.odb
$(BUILD)/floorplan/stlb.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(@D)
	NETLIST=$(NETLIST) STAGE_DIR=$(@D) $(LAYOUT) flow/floorplan.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^floorplan:" $(@D)/stage.log

pdn: $(BUILD)/pdn/stlb.odb
$(BUILD)/pdn/stlb.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/floorplan/stlb.odb STAGE_DIR=$(@D) $(LAYOUT) flow/pdn.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^pdn:" $(@D)/stage.log

scan: $(BUILD)/scan/stlb.odb
$(BUILD)/scan/stlb.odb: $(STAMPS)/scan.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/pdn/stlb.odb STAGE_DIR=$(@D) $(LAYOUT) flow/scan_replace.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^scan:" $(@D)/stage.log

place: $(BUILD)/place/stlb.odb
$(BUILD)/place/stlb.odb: $(STAMPS)/place.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/scan/stlb.odb STAGE_DIR=$(@D) $(LAYOUT) flow/place.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^scan:\|^place:" $(@D)/stage.log

# Spare cells for metal-only ECOs, placed beside the global placement
.PHONY: spares
spares: $(BUILD)/spares/stlb.odb
$(BUILD)/spares/stlb.odb: $(STAMPS)/spares.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/place/stlb.odb STAGE_DIR=$(@D) $(LAYOUT) flow/spares.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^spares: [0-9]" $(@D)/stage.log

repair: $(BUILD)/repair/stlb.odb
$(BUILD)/repair/stlb.odb: $(STAMPS)/repair.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/spares/stlb.odb STAGE_DIR=$(@D) $(LAYOUT) flow/repair.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^repair:" $(@D)/stage.log

$(BUILD)/floorplan/regions.tcl: $(BUILD)/floorplan/stlb.odb ;
$(BUILD)/scan/stlb.def: $(BUILD)/scan/stlb.odb ;
$(BUILD)/spares/stlb.def $(BUILD)/spares/spares.tsv $(BUILD)/spares/spares.rpt: $(BUILD)/spares/stlb.odb ;
$(BUILD)/repair/stlb.def $(BUILD)/repair/stlb.v: $(BUILD)/repair/stlb.odb ;

# Placement report and picture
report: $(BUILD)/report/summary.rpt
$(BUILD)/report/summary.rpt: $(STAMPS)/report.sha
	@mkdir -p $(@D)
	INPUT_DB=$(BUILD)/repair/stlb.odb REGIONS=$(BUILD)/floorplan/regions.tcl STAGE_DIR=$(@D) $(LAYOUT) flow/report.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@cat $@

image: $(BUILD)/report/stlb.png
$(BUILD)/report/stlb.png: $(STAMPS)/image.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/repair/stlb.def IMAGE_FILE=$@ openroad -no_splash -exit flow/image.tcl > $(@D)/image.log 2>&1 < /dev/null
	@test -s $@

# Plan checks
check-plan: $(BUILD)/repair/stlb.odb $(BUILD)/scan/stlb.def $(BUILD)/floorplan/regions.tcl
	@mkdir -p $(BUILD)/check
	CHECK_DB=$(BUILD)/repair/stlb.odb START_DEF=$(BUILD)/scan/stlb.def REGIONS=$(BUILD)/floorplan/regions.tcl \
	  $(LAYOUT) scripts/check_plan.tcl 2>&1 | tee $(BUILD)/check/check_plan.log | grep -E "^(PASS|FAIL|REGION|check_plan)"; \
	  exit $${PIPESTATUS[0]}

check-plan-bad: $(BUILD)/repair/stlb.odb $(BUILD)/scan/stlb.def
	@mkdir -p $(BUILD)/check
	@echo "check-plan-bad: expecting failures on tests/cases/check_plan_bad.tcl"
	@if CHECK_DB=$(BUILD)/repair/stlb.odb START_DEF=$(BUILD)/scan/stlb.def CHECK_EDIT=tests/cases/check_plan_bad.tcl \
	  $(LAYOUT) scripts/check_plan.tcl > $(BUILD)/check/check_plan_bad.log 2>&1; then \
	  echo "check-plan-bad: the checker passed a bad floorplan"; exit 1; \
	else \
	  grep -E "^FAIL" $(BUILD)/check/check_plan_bad.log; \
	  for name in margin macro_orientation pin_sides chain_trace; do \
	    grep -q "^FAIL $$name:" $(BUILD)/check/check_plan_bad.log || \
	      { echo "check-plan-bad: no $$name failure, see $(BUILD)/check/check_plan_bad.log"; exit 1; }; \
	  done; \
	  echo "check-plan-bad: failed as expected"; \
	fi

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/repair/stlb.v
	EQUIV_DIR=$(BUILD)/equiv NETLIST=$(BUILD)/repair/stlb.v HINTS=$(BUILD)/synth/hints $(EQUIV)

# Early sign-off on the placed DEF
early: $(BUILD)/repair/stlb.def
	signoff run signoff/stlb.toml --early $(BUILD)/repair/stlb.def --out build/signoff/stlb_early

# Continuous integration of the flow
ci-flow: report image check-plan check-plan-bad equiv early

# Clock tree, routing and finishing
-include flow/backend.mk
-include flow/handoff.mk
include flow/tile.mk
-include flow/grade_1ghz.mk
-include flow/compact.mk

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

-include scripts/checks.mk

# Continuous integration
# The function checks run on the sources alone; the flow then runs through
# placement with its plan checks, equivalence and early sign-off.
CI_SIGNOFF := build/signoff/ci
.PHONY: ci ci-function
# The proof of mutant 19 is open on the RTL of release 1.1 (doc/release.rst), so
# make mutant-equiv runs outside CI until it decides again.
ci: ci-function ci-xprop promote-mutants ci-layouts

# Run the three layout flows side by side, each at its own pinned thread count
.PHONY: ci-layouts
ci-layouts:
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-flow grade-ci compact-ci

ci-function:
	signoff run signoff/stlb.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/function

.PHONY: ci-xprop
ci-xprop:
	$(MAKE) check-xprop

# Whole layout and sign-off
# make signoff rebuilds the block from the sources to GDS, runs the sign-off
# command on it and then the own checks beside it.
# The hand-off views are built first, because sign-off compares the committed
# views with them. SIGNOFF_ARGS=--release runs the release bars.
SIGNOFF_OUT := build/signoff/stlb
SIGNOFF_ARGS ?=
.PHONY: layout signoff
layout: report image gds final-image

# The 1 GHz grade and the compact tile are signed off after the 800 MHz tile, and the
# target fails if any of the three does.
signoff: layout handoff
	signoff run signoff/stlb.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) checks check-plan check-outline check-views; checks=$$?; \
	$(MAKE) grade-signoff; grade=$$?; \
	$(MAKE) compact-signoff; compact=$$?; \
	exit $$(( status || checks || grade || compact ))

# Small picture of the routed block for the README and the run records
runs/layout.png: $(BUILD)/final/stlb.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final/stlb.def IMAGE_FILE=$@ IMAGE_WIDTH=600 \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/final/readme_image.log 2>&1 < /dev/null
	@test -s $@

# Spare cells
# The report reads any database from the spares stage on (INPUT_DB, the final one
# by default, or an ECO's) and writes beside it. The stage's table finds spares
# removed, resized or moved since, and the DEFs of the later stages tell
# legalization apart from what each stage after it did.
.PHONY: spare-report spare-image spare-power
spare-report: INPUT_DB ?= $(BUILD)/final/stlb.odb
spare-report: SPARE_RPT ?= $(dir $(INPUT_DB))spares.rpt
spare-report:
	INPUT_DB=$(INPUT_DB) SPARE_RPT=$(SPARE_RPT) SPARE_TABLE=$(BUILD)/spares/spares.tsv SPARE_REFERENCE_DEF="$(wildcard $(foreach stage,repair cts route eco,$(BUILD)/$(stage)/stlb.def))" \
	  $(LAYOUT) scripts/spare_report.tcl > $(SPARE_RPT:.rpt=.log) 2>&1 || { tail -20 $(SPARE_RPT:.rpt=.log); exit 1; }
	@grep -h "^spare_report:" $(SPARE_RPT:.rpt=.log)

# Picture of the routed block with the spares marked
spare-image: $(BUILD)/final/spares.png
$(BUILD)/final/spares.png: $(BUILD)/final/stlb.def scripts/spare_image.tcl flow/spares_grid.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final/stlb.def IMAGE_FILE=$@ \
	  openroad -gui -no_splash scripts/spare_image.tcl > $(@D)/spares_image.log 2>&1 < /dev/null
	@test -s $@

# Power of the spares beside the standard cells', at TT on the final parasitics
spare-power: $(BUILD)/final/spare_power.rpt
$(BUILD)/final/spare_power.rpt: $(BUILD)/final/stlb.odb scripts/spare_power.tcl flow/spares_grid.tcl
	INPUT_DB=$(BUILD)/final/stlb.odb SPARE_SPEF=$(BUILD)/final/stlb.spef SPARE_POWER_RPT=$@ \
	  $(LAYOUT) scripts/spare_power.tcl > $(@D)/spare_power.log 2>&1 || { tail -20 $(@D)/spare_power.log; exit 1; }
	@cat $@

-include scripts/docs.mk

# Proofs of the mutants that cannot change the ports
.PHONY: mutant-equiv
mutant-equiv: $(SETUP)
	SETUP_DIR=$(SETUP_DIR) $(MUTANT_EQUIV)

# Open proofs of the same mutants
# The equivalence checker ends without an answer on mutant 19 of the gated queue,
# so a miter proof with SymbiYosys stands in for it.
.PHONY: mutant-proof
mutant-proof:
	bash tests/mutants/prove_open.sh

# Proofs of the changed modules against release 1.0
# The bad case narrows one clock-gate enable of the array, which the checker must find. The
# queues and the registers changed their function in releases 1.2 and 1.6, so
# only the array, its gates and the prefetch buffer are compared.
RELEASE_EQUIV_UNITS := stlb_array_gates stlb_array stlb_pfbuf
.PHONY: release-equiv release-equiv-bad
release-equiv: $(SETUP)
	SETUP_DIR=$(SETUP_DIR) $(RELEASE_EQUIV) $(RELEASE_EQUIV_UNITS)

release-equiv-bad: $(SETUP)
	SETUP_DIR=$(SETUP_DIR) RELEASE_EQUIV_DIR=build/release_equiv_bad/array RELEASE_EQUIV_EXPECT=different \
	  RELEASE_EQUIV_PATCH=tests/equiv/array_group_no_s2.patch $(RELEASE_EQUIV) stlb_array_gates

# Open proof of the prefetch buffer against release 1.0
# The equivalence checker ends without an answer there, so a miter proof with
# SymbiYosys stands in for it, with a wrong copy that it must find different.
.PHONY: release-proof
release-proof:
	bash tests/equiv/prove_open.sh
