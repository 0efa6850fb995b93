# Design load for the hand-off views

source $::env(SETUP_DIR)/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $::env(THREADS)
set corners $::env(VIEW_CORNERS)
foreach corner $corners {
  if {$corner ni {ss tt ff}} {
    error "handoff_load: unknown corner $corner in VIEW_CORNERS"
  }
}

# Time the functional mode unless the caller picked one
if {![info exists ::env(STLB_MODE)]} {
  set ::env(STLB_MODE) func
}

# Read the corners
# A timing model is written with its corner alone, because a second corner in
# the session leaks into the model's arcs.
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat $::setup(lib_$corner) $::setup(macro_libs)] {
    read_liberty -corner $corner $file
  }
}

# Read the physical views
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}

# Read the routed design and its wires
# The kit has one set of extraction rules, so one SPEF serves every corner. It is
# read ahead of the constraints, whose port budgets follow the clock arrival.
read_db $::env(INPUT_DB)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

# Read the constraints strictly
# A query that matches nothing stops the session, so that no constraint is lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::setup(rc)

# Apply the timer settings of the views
# The models and the view check load the block through this file, so a setting
# that the router's hook makes here reaches both alike.
if {[info commands view_timing_setup] ne ""} {
  view_timing_setup
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
