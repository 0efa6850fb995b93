# Team tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis runs one Tcl script, layout stages run as scripts of OpenROAD commands
SYNTH = $(GATESYN) tools/synth.tcl
LAYOUT = env LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -exit
EQUIV = bash tools/equiv.sh
MUTANT_EQUIV = bash tools/mutant_equiv.sh
RELEASE_EQUIV = bash tools/release_equiv.sh
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
PATCH_SYNTH = $(GATESYN) tools/patch_synth.tcl
