# Metal-only ECO of release 1.2

ECO_THREADS ?= 4
ECO_SYNTH ?= build/eco_synth
ECO_BUILD ?= build/stlb_1_2
ECO_BASE_SHA ?= eco/base.sha256
ECO_SPARES ?= spare_*
ECO_CHOICE ?= eco/spare_map_r35.tcl
ECO_CHOICE_EVALS ?= 4000
ECO_CHOICE_SECONDS ?= 900
ECO_BASE := $(BUILD)/final
ECO_SETUP_DIR := $(ECO_SYNTH)/setup
ECO_NETLIST := $(ECO_SYNTH)/synth/stlb.v
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_BASE_FILES := $(ECO_BASE)/stlb.odb $(ECO_BASE)/stlb.def $(ECO_BASE)/stlb.v $(ECO_BASE)/stlb.spef $(ECO_BASE_SHA)
ECO_LOAD := flow/load.tcl flow/scan_trace.tcl $(ECO_SETUP_DIR)/setup.tcl $(SDC_FILE) tools/layout_hooks.tcl
ECO_CHOICE_DIR := $(ECO_PATCH_DIR)/choice

# Spare map of the layout stage
# slack runs the spare choice on the base, distance lets the layout stage pick
# the nearest spares as release 1.2 did, and any other value names a map file.
ifeq ($(ECO_CHOICE),slack)
ECO_MAP := $(ECO_CHOICE_DIR)/choice.tcl
else ifeq ($(ECO_CHOICE),distance)
ECO_MAP :=
else
ECO_MAP := $(ECO_CHOICE)
endif

.PHONY: eco-synth eco-find eco-choose eco-layout eco-gds eco-image eco-base-sha eco-release-map metal-eco

# Content stamps of the ECO
# As the stamp macro of the Makefile, with the stamp folder first. The base's files
# are hashed but are no prerequisites, so that make never rebuilds or touches the
# base from here, and a missing base file stops the stamp.
define eco_stamp
$(1)/$(2).sha: $(3) FORCE
	@mkdir -p $(1)
	@{ sha256sum $(3) $(4); echo '$(5)'; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(2) inputs changed"; fi
endef

$(ECO_RTL_FILES): build/eco/sources.sha ;

$(eval $(call eco_stamp,$(ECO_SYNTH)/stamps,setup,flow/setup.tcl,,$(FLOW_HOME)))
$(eval $(call eco_stamp,$(ECO_SYNTH)/stamps,synth,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILE) $(ECO_SETUP_DIR)/setup.tcl,,depth $(PF_QUEUE_DEPTH)))
$(eval $(call eco_stamp,$(ECO_STAMPS),find,$(ECO_NETLIST) flow/eco_find.py flow/eco_logic.py tools/patch_synth.tcl,$(ECO_BASE_FILES),$(ECO_SPARES)))
$(eval $(call eco_stamp,$(ECO_STAMPS),choose,$(ECO_PATCH_DIR)/patch.tcl flow/eco_choose.tcl flow/eco_choice.tcl $(ECO_LOAD),$(ECO_BASE_FILES),$(ECO_CHOICE_EVALS) $(ECO_CHOICE_SECONDS)))
$(eval $(call eco_stamp,$(ECO_STAMPS),layout,$(ECO_PATCH_DIR)/patch.tcl flow/metal_eco.tcl $(ECO_MAP) $(ECO_LOAD),$(ECO_BASE_FILES),$(ECO_CHOICE)))
$(eval $(call eco_stamp,$(ECO_STAMPS),gds,$(ECO_FINAL)/stlb.def flow/gds.py,,))
$(eval $(call eco_stamp,$(ECO_STAMPS),image,$(ECO_FINAL)/stlb.def flow/metal_eco_image.tcl,,))

# Technology set-up of the ECO
$(ECO_SETUP_DIR)/setup.tcl: $(ECO_SYNTH)/stamps/setup.sha
	tclsh flow/setup.tcl $(ECO_SETUP_DIR)

# Synthesis of release 1.2
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SYNTH)/stamps/synth.sha
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SETUP_DIR=$(ECO_SETUP_DIR) RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(ECO_THREADS) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

# Functional patch against the base
eco-find: $(ECO_PATCH_DIR)/patch.tcl
$(ECO_PATCH_DIR)/patch.tcl: $(ECO_STAMPS)/find.sha
	@mkdir -p $(@D)
	SETUP_DIR=$(ECO_SETUP_DIR) python3 flow/eco_find.py --setup $(ECO_SETUP_DIR) --base $(ECO_BASE)/stlb.v \
	  --base-def $(ECO_BASE)/stlb.def --base-sha $(ECO_BASE_SHA) --new $(ECO_NETLIST) --spares '$(ECO_SPARES)' \
	  --map-command '$(PATCH_SYNTH)' --out $(@D) > $(@D)/find.log 2>&1 || { tail -20 $(@D)/find.log; exit 1; }
	@grep -h "^eco_find:" $(@D)/find.log

# Spare choice by the slack of the paths through the patch
eco-choose: $(ECO_CHOICE_DIR)/choice.tcl
$(ECO_CHOICE_DIR)/choice.tcl: $(ECO_STAMPS)/choose.sha
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_BASE)/stlb.odb BASE_DEF=$(ECO_BASE)/stlb.def BASE_SPEF=$(ECO_BASE)/stlb.spef ECO_BASE_SHA=$(ECO_BASE_SHA) \
	  PATCH_PLAN=$(ECO_PATCH_DIR)/patch.tcl CHOICE_DIR=$(@D) SETUP_DIR=$(ECO_SETUP_DIR) THREADS=$(ECO_THREADS) \
	  ECO_CHOICE_EVALS=$(ECO_CHOICE_EVALS) ECO_CHOICE_SECONDS=$(ECO_CHOICE_SECONDS) \
	  $(LAYOUT) flow/eco_choose.tcl > $(@D)/choose.log 2>&1 || { tail -20 $(@D)/choose.log; exit 1; }
	@grep -h "^eco_choose:" $(@D)/choose.log

# Patch on the routed base
eco-layout: $(ECO_FINAL)/stlb.odb
$(ECO_FINAL)/stlb.odb: $(ECO_STAMPS)/layout.sha
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_BASE)/stlb.odb BASE_DEF=$(ECO_BASE)/stlb.def BASE_SPEF=$(ECO_BASE)/stlb.spef ECO_BASE_SHA=$(ECO_BASE_SHA) \
	  PATCH_PLAN=$(ECO_PATCH_DIR)/patch.tcl STAGE_DIR=$(@D) SETUP_DIR=$(ECO_SETUP_DIR) THREADS=$(ECO_THREADS) \
	  ECO_CHOICE_MAP=$(ECO_MAP) $(LAYOUT) flow/metal_eco.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	@grep -h "^metal_eco:" $(@D)/stage.log
	python3 flow/eco_find.py --check --setup $(ECO_SETUP_DIR) --base $(@D)/stlb.v --new $(ECO_NETLIST) \
	  --spares '$(ECO_SPARES)' --out $(ECO_PATCH_DIR) > $(@D)/check.log 2>&1 || { tail -5 $(@D)/check.log; exit 1; }
	@tail -1 $(@D)/check.log
	@head -16 $(@D)/eco.rpt

$(ECO_FINAL)/stlb.def $(ECO_FINAL)/stlb.v $(ECO_FINAL)/stlb.spef $(ECO_FINAL)/patch_names.tcl: $(ECO_FINAL)/stlb.odb ;

# Merge the GDS
eco-gds: $(ECO_FINAL)/stlb.gds
$(ECO_FINAL)/stlb.gds: $(ECO_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL)/stlb.def --top stlb --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(SETUP_TECH_LEF) $(SETUP_CELL_LEFS) $(SETUP_MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# Picture of the patch
eco-image: $(ECO_FINAL)/eco.png
$(ECO_FINAL)/eco.png: $(ECO_STAMPS)/image.sha
	QT_QPA_PLATFORM=offscreen SETUP_DIR=$(ECO_SETUP_DIR) DEF_FILE=$(ECO_FINAL)/stlb.def NAMES=$(ECO_FINAL)/patch_names.tcl \
	  IMAGE_FILE=$@ openroad -gui -no_splash flow/metal_eco_image.tcl > $(@D)/eco_image.log 2>&1 < /dev/null
	@test -s $@

metal-eco: eco-layout eco-gds eco-image

# Record the checksum of the base
eco-base-sha:
	sha256sum $(ECO_BASE)/stlb.def | awk '{print $$1 "  stlb.def"}' > $(ECO_BASE_SHA)
	@cat $(ECO_BASE_SHA)

# Map of the released ECO
# The distance choice on the base of r32, which release 1.2 shipped, is made
# again and kept as the default map, so that the layout rebuilds exactly.
eco-release-map:
	$(MAKE) --no-print-directory eco-layout ECO_CHOICE=distance ECO_BUILD=build/eco_release_map
	{ echo "# Generated by make eco-release-map: the distance choice of release 1.2 on the base of r32"; \
	  grep -v "^# Spare map" build/eco_release_map/final/choice.tcl; } > eco/spare_map_r35.tcl
	@cat eco/spare_map_r35.tcl | cut -c1-120

# Test of the spare chooser
# The case's best assignment is found by scoring every one, and the chooser must
# reach it. The bad run takes the distance choice instead and must fail.
.PHONY: eco-choose-test eco-choose-test-bad
eco-choose-test: $(SETUP)
	@mkdir -p $(BUILD)/check
	SETUP_DIR=$(SETUP_DIR) $(LAYOUT) tests/eco_choose/run.tcl > $(BUILD)/check/eco_choose_test.log 2>&1 || \
	  { grep "^eco_choose_test:" $(BUILD)/check/eco_choose_test.log; tail -5 $(BUILD)/check/eco_choose_test.log; exit 1; }
	@grep "^eco_choose_test:" $(BUILD)/check/eco_choose_test.log

eco-choose-test-bad: $(SETUP)
	@mkdir -p $(BUILD)/check
	@echo "eco-choose-test-bad: expecting a failure with the distance choice"
	@if CHOOSE_TAKE=distance SETUP_DIR=$(SETUP_DIR) $(LAYOUT) tests/eco_choose/run.tcl > $(BUILD)/check/eco_choose_test_bad.log 2>&1; then \
	  echo "eco-choose-test-bad: the test passed the distance choice"; exit 1; fi
	@grep -q "misses the best assignment: FAIL" $(BUILD)/check/eco_choose_test_bad.log || \
	  { echo "eco-choose-test-bad: no miss reported, see $(BUILD)/check/eco_choose_test_bad.log"; exit 1; }
	@echo "eco-choose-test-bad: failed as expected"

# Check of the spare choice on an ECO layout
# The cases are the reports of the seed 4 draw of the 800 MHz tile, with the
# distance choice, which costs more than the bar, and with the slack choice.
ECO_CHOICE_BAR ?= 40
ECO_CHOICE_CASES := tests/cases/eco_choice
.PHONY: check-eco-choice check-eco-choice-cases
check-eco-choice:
	python3 scripts/eco_choice_check.py --eco $(ECO_FINAL) --base $(ECO_BASE) --bar $(ECO_CHOICE_BAR)

check-eco-choice-cases:
	python3 scripts/eco_choice_check.py --eco $(ECO_CHOICE_CASES)/slack --base $(ECO_CHOICE_CASES)/base --bar $(ECO_CHOICE_BAR)
	@echo "check-eco-choice-cases: expecting a failure on the distance choice"
	@if python3 scripts/eco_choice_check.py --eco $(ECO_CHOICE_CASES)/distance --base $(ECO_CHOICE_CASES)/base \
	  --bar $(ECO_CHOICE_BAR) > $(BUILD)/check/eco_choice_bad.log 2>&1; then \
	  echo "check-eco-choice-cases: the check passed the distance choice"; exit 1; fi
	@grep "FAIL" $(BUILD)/check/eco_choice_bad.log
	@grep -q "^eco_choice: setup .*: FAIL" $(BUILD)/check/eco_choice_bad.log || \
	  { echo "check-eco-choice-cases: no setup failure, see $(BUILD)/check/eco_choice_bad.log"; exit 1; }
	@echo "check-eco-choice-cases: failed as expected"

# Base layers of the release against the base
# A metal-only ECO may redraw M1 to M9 and the vias above M1, and nothing below.
BASE_GDS ?= build/stlb/final/stlb.gds
.PHONY: check-base-layers
check-base-layers:
	$(call run_check,base_layers,$(PYTHON_EXE) scripts/base_layers.py --base $(BASE_GDS) --changed $(FINAL_DIR)/stlb.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp)

# DRC windows of the metal ECO
# Lists the windows that hold a net or cell that the ECO changed, from the base and
# ECO DEFs, for drc_windows.py --windows.
ECO_WINDOWS_DIR ?= $(CHECK_DIR)/eco_windows
ECO_WINDOWS_CASE = tests/cases/eco_windows
.PHONY: eco-windows eco-windows-cases
eco-windows:
	@mkdir -p $(ECO_WINDOWS_DIR)
	python3 scripts/eco_windows.py --base $(BUILD)/final/stlb.def --eco $(ECO_FINAL)/stlb.def \
	  --lef $(SETUP_TECH_LEF) $(SETUP_CELL_LEFS) $(SETUP_MACRO_LEFS) --out $(ECO_WINDOWS_DIR)/windows.txt

# Run it on a small pair with known windows, then on a cut-short DEF, which must fail
eco-windows-cases:
	@mkdir -p $(ECO_WINDOWS_DIR)
	python3 scripts/eco_windows.py --base $(ECO_WINDOWS_CASE)/base.def --eco $(ECO_WINDOWS_CASE)/eco.def \
	  --lef $(SETUP_TECH_LEF) $(SETUP_CELL_LEFS) --out $(ECO_WINDOWS_DIR)/case.txt
	@diff $(ECO_WINDOWS_CASE)/expected.txt $(ECO_WINDOWS_DIR)/case.txt || \
	  { echo "eco-windows-cases: windows differ from $(ECO_WINDOWS_CASE)/expected.txt: FAIL"; exit 1; }
	@if python3 scripts/eco_windows.py --base $(ECO_WINDOWS_CASE)/base.def --eco $(ECO_WINDOWS_CASE)/truncated.def \
	  --lef $(SETUP_TECH_LEF) $(SETUP_CELL_LEFS) > $(ECO_WINDOWS_DIR)/truncated.log 2>&1; then \
	  echo "eco-windows-cases: a cut-short DEF passed: FAIL"; exit 1; \
	fi
	@grep "FAIL: .*cut short" $(ECO_WINDOWS_DIR)/truncated.log || \
	  { echo "eco-windows-cases: no cut-short message, see $(ECO_WINDOWS_DIR)/truncated.log: FAIL"; exit 1; }
	@echo "eco-windows-cases: PASS"
