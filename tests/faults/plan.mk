# Floorplan fault

include tools/tools.mk

PLAN_DB := build/stlb/repair/stlb.odb

# Write the plan checker's bad case into the routed-block database
.PHONY: plan-fault
plan-fault:
	SETUP_DIR=build/stlb/setup PLAN_DB=$(PLAN_DB) PLAN_EDIT=tests/cases/check_plan_bad.tcl \
	  $(LAYOUT) tests/faults/plan_fault.tcl
