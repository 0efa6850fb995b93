# Generated pictures and tables of the documents

.PHONY: check-outline check-outline-bad

# Floorplan picture
# The picture is drawn from the placed block, with the regions of the floorplan.
FLOORPLAN_IMAGE_DIR := $(BUILD)/floorplan_image
runs/floorplan.png: $(BUILD)/repair/stlb.def $(BUILD)/floorplan/regions.tcl flow/floorplan_image.tcl $(SETUP)
	@mkdir -p $(FLOORPLAN_IMAGE_DIR)
	@rm -f $(FLOORPLAN_IMAGE_DIR)/floorplan.png
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/repair/stlb.def REGIONS=$(BUILD)/floorplan/regions.tcl \
	  IMAGE_FILE=$(FLOORPLAN_IMAGE_DIR)/floorplan.png IMAGE_WIDTH=800 \
	  openroad -gui -no_splash -exit flow/floorplan_image.tcl > $(FLOORPLAN_IMAGE_DIR)/image.log 2>&1 < /dev/null \
	  || { tail -20 $(FLOORPLAN_IMAGE_DIR)/image.log; exit 1; }
	@test -s $(FLOORPLAN_IMAGE_DIR)/floorplan.png
	cp $(FLOORPLAN_IMAGE_DIR)/floorplan.png $@

# Outline table
# Every outline figure of the documents comes from this table of the final DEF.
OUTLINE_DEF ?= $(BUILD)/final/stlb.def
OUTLINE_DOC ?= doc/outline.rst
OUTLINE_DIR ?= build/checks/outline
OUTLINE_TARGET ?= doc/outline.rst
OUTLINE_LEFS = $(SETUP_TECH_LEF) $(SETUP_CELL_LEFS) $(SETUP_MACRO_LEFS)

doc/outline.rst: $(OUTLINE_DEF) scripts/outline.py $(SETUP)
	python3 scripts/outline.py --def $(OUTLINE_DEF) --lef $(OUTLINE_LEFS) --out $@

# Outline table of a derived tile, from its own final DEF
.PHONY: outline-table
outline-table: $(OUTLINE_DEF) scripts/outline.py $(SETUP)
	python3 scripts/outline.py --def $(OUTLINE_DEF) --lef $(OUTLINE_LEFS) --out $(OUTLINE_DOC) --target $(OUTLINE_TARGET)

# Compare the committed table with one made afresh
# Like the checks beside sign-off, this reads the final DEF as it stands and fails
# when it is missing, rather than running the flow.
check-outline:
	@mkdir -p $(OUTLINE_DIR)
	@echo "check-outline: making the table afresh from $(OUTLINE_DEF)"
	@if ! python3 scripts/outline.py --def $(OUTLINE_DEF) --lef $(OUTLINE_LEFS) --out $(OUTLINE_DIR)/outline.rst --target $(OUTLINE_TARGET); then \
	  echo "check-outline: no table from $(OUTLINE_DEF): FAIL"; exit 1; \
	elif diff -u $(OUTLINE_DOC) $(OUTLINE_DIR)/outline.rst; then \
	  echo "check-outline: $(OUTLINE_DOC) matches $(OUTLINE_DEF): PASS"; \
	else \
	  echo "check-outline: $(OUTLINE_DOC) differs from $(OUTLINE_DEF), run make doc/outline.rst: FAIL"; exit 1; \
	fi

# Run the comparison on a changed copy of the table, which must fail
check-outline-bad:
	@mkdir -p $(OUTLINE_DIR)
	@echo "check-outline-bad: expecting a failure on tests/cases/outline/outline.rst"
	@if $(MAKE) --no-print-directory check-outline OUTLINE_DOC=tests/cases/outline/outline.rst \
	  OUTLINE_DIR=$(OUTLINE_DIR)/bad > $(OUTLINE_DIR)/bad.log 2>&1; then \
	  echo "check-outline-bad: the check passed a changed table: FAIL"; exit 1; \
	fi
	@grep -q "^check-outline: .* differs from .*: FAIL$$" $(OUTLINE_DIR)/bad.log || \
	  { echo "check-outline-bad: the check stopped before comparing, see $(OUTLINE_DIR)/bad.log: FAIL"; exit 1; }
	@grep "^[-+][^-+]" $(OUTLINE_DIR)/bad.log
	@echo "check-outline-bad: failed on the changed table as it must: PASS"
