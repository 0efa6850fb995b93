# Metal-only ECO of release 1.2

ECO_THREADS ?= 4
ECO_SYNTH ?= build/eco_synth
ECO_BUILD ?= build/stlb_1_2
ECO_BASE_SHA ?= eco/base.sha256
ECO_SPARES ?= spare_*
ECO_BASE := $(BUILD)/final
ECO_SETUP_DIR := $(ECO_SYNTH)/setup
ECO_NETLIST := $(ECO_SYNTH)/synth/stlb.v
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_BASE_FILES := $(ECO_BASE)/stlb.odb $(ECO_BASE)/stlb.def $(ECO_BASE)/stlb.v $(ECO_BASE)/stlb.spef $(ECO_BASE_SHA)
ECO_LOAD := flow/load.tcl flow/scan_trace.tcl $(ECO_SETUP_DIR)/setup.tcl $(SDC_FILE) tools/layout_hooks.tcl

.PHONY: eco-synth eco-find eco-layout eco-gds eco-image eco-base-sha metal-eco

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
$(eval $(call eco_stamp,$(ECO_STAMPS),layout,$(ECO_PATCH_DIR)/patch.tcl flow/metal_eco.tcl $(ECO_LOAD),$(ECO_BASE_FILES),))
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

# Patch on the routed base
eco-layout: $(ECO_FINAL)/stlb.odb
$(ECO_FINAL)/stlb.odb: $(ECO_STAMPS)/layout.sha
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_BASE)/stlb.odb BASE_DEF=$(ECO_BASE)/stlb.def BASE_SPEF=$(ECO_BASE)/stlb.spef ECO_BASE_SHA=$(ECO_BASE_SHA) \
	  PATCH_PLAN=$(ECO_PATCH_DIR)/patch.tcl STAGE_DIR=$(@D) SETUP_DIR=$(ECO_SETUP_DIR) THREADS=$(ECO_THREADS) \
	  $(LAYOUT) flow/metal_eco.tcl > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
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
