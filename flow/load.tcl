# Design load for every layout stage

source $::env(SETUP_DIR)/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $::env(THREADS)

# Time the functional mode
set ::env(STLB_MODE) func

# Read the slow and fast corners
define_corners ss ff
foreach file [concat $::setup(lib_ss) $::setup(macro_libs)] {
  read_liberty -corner ss $file
}
foreach file [concat $::setup(lib_ff) $::setup(macro_libs)] {
  read_liberty -corner ff $file
}

# Read the physical views
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}

# Read the design
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design stlb
}

# Read the constraints strictly
# A query that matches nothing stops the stage, so that no constraint is lost.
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
read_sdc $::env(SDC_FILE)
source $::setup(rc)
set_dont_use $::setup(dont_use)

# Read the constraints again on the parasitics just loaded
# The port budgets count from the register nearest the mean clock arrival, and
# the constraints pick it on whatever parasitics are loaded when they are read.
# Read at load, before any, the pick lay up to 20 ps off the routed tree's mean,
# so a tile that sets ::port_budgets_on_wires reads them again after each
# estimate or extraction once the tree is built (runs/r55-compact-margins.rst).
# A stage that frees the scan enable sets ::scan_enable_free to keep it free.
proc follow_port_budgets {} {
  if {![info exists ::clock_tree_built] || ![info exists ::port_budgets_on_wires] || !$::port_budgets_on_wires} {
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Aim every repair at the same setup slack
# Repair at each stage aims here, and hold repair keeps that much setup slack, so
# that hold buffers never spend the setup slack of a shared path. The target lies
# above the slack that layouts reach unrepaired, so every layout is repaired to it
# and the stage figures foretell sign-off (runs/r07-repair-target.rst). Release 1.1
# reached 38 to 99 ps unrepaired at global route and 100 to 121 ps after the tree,
# above the 80 ps of release 1.0, so the target is 125 ps (runs/r27).
set ::setup_target 125

# Repair every placement to one figure
# Placement repair of the release 1.6 RTL stops at 147 to 153 ps on the walk
# request path from the miss queue's pick, and a placement that lands above that
# keeps up to 175 ps, so the figure would spread with the draw. Repair aims at
# 145 ps, and slack above it is given back by downsizing, so that every placement
# ends near 145 ps and the stage figure foretells sign-off (runs/r60).
set ::placement_target 145
set ::recover_to_target 1

# Pick the port budgets' reference register on each stage's parasitics
# Picked at load, with no parasitics, the walker input paths of the release 1.6
# layouts read 118.2 ps in the flow against 145.7 ps at sign-off on one draw and
# 125.3 against 119.4 ps on another, as on the compact tile before
# (runs/r55-compact-margins.rst, runs/r60-release-1-6.rst).
set ::port_budgets_on_wires 1

# Take the settings of another speed grade
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} {
  source $::env(GRADE_TCL)
}

if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  set_routing_layers -signal [join $::setup(signal_layers) -] -clock [join $::setup(clock_layers) -]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Model the clock tree before it is built
# On ideal clocks the flops see no clock slew, and the late and early derates of
# the branches that launch and capture are missing. On routed layouts the built
# tree cost the worst 1,000 register paths 34 to 37 ps against ideal clocks with a
# 40 ps edge, so until the tree stands each clock gets that edge and 35 ps more
# setup uncertainty. Clock gates sit ahead of their registers by the tree below
# them, 60 ps at the median of 166 gates in r05 and 76 ps of 239 gates in r16, so
# their enables are timed 60 ps earlier. Each gate enable keeps over 200 ps of
# setup slack before the tree, which covers the difference.
if {![info exists ::clock_tree_built]} {
  foreach clock {clk pclk} {
    set_clock_transition 40 [get_clocks $clock]
    set_clock_uncertainty -setup [expr {$::setup_uncertainty($clock) + 35}] [get_clocks $clock]
  }
  set gate_clocks {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_clocks [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $gate_clocks]} {
    set_clock_latency -60 $gate_clocks
  }
}
