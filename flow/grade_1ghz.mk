# 1 GHz speed grade

# The grade is the release 1.2 RTL at a 1 ns core clock, laid out by the common
# flow in a folder of its own with the settings of flow/grade_1ghz.tcl.
GRADE_BUILD ?= build/stlb_1ghz
GRADE_DESIGN ?= grade_1ghz/design.json
GRADE_CONFIG ?= signoff/stlb_1ghz.toml
grade_BUILD = $(GRADE_BUILD)
grade_DESIGN = $(GRADE_DESIGN)
grade_CONFIG = $(GRADE_CONFIG)
grade_PERIOD_PS := 1000
grade_TCL := flow/grade_1ghz.tcl
grade_VIEWS := views/1ghz
grade_CHECKS_DIR := build/checks_1ghz
grade_MARGINS := grade_1ghz
grade_OUTLINE_TARGET := doc/outline.rst
grade_OUTLINE_DOC := doc/outline.rst

# Leave out the full adder
# The kit's full adder times SN from its own CON output, an arc from an output
# pin, which the router's timing model writer drops. On a port path that made the
# grade's Liberty view 17.9 ps optimistic at SS (runs/r45-grade-signoff.rst).
grade_DONT_USE := FAx1_*

$(eval $(call tile_rules,grade))

# The grade's stage budget, as before the derived tiles
.PHONY: stage-budget
stage-budget: grade-stage-budget
