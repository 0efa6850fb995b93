# Power of the spare cells at the typical corner
#
# INPUT_DB         final database
# SPARE_SPEF       its parasitics
# SPARE_POWER_RPT  report to write
#
# The timer's own activity is used (no workload): the spares sit on tie nets and
# unclocked, so they switch nothing and their power is leakage and whatever
# internal power their static inputs draw. The whole design's standard-cell power
# beside it is the same vectorless estimate; the sign-off power check, with its
# workload, counts the spares as any other cell.

source $::env(SETUP_DIR)/setup.tcl
source [file dirname [info script]]/../flow/spares_grid.tcl
foreach file [concat $::setup(lib_tt) $::setup(macro_libs)] {
  read_liberty $file
}
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::env(STLB_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPARE_SPEF)
set corner [lindex [sta::corners] 0]

# Whole design by group: total, sequential, combinational, clock, macro, pad
set groups [sta::design_power $corner]
set names {total sequential combinational clock macro pad}
foreach name $names index {0 1 2 3 4 5} {
  set design($name) [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]]
}
foreach part {0 1 2 3} {
  lappend stdcell [expr {[lindex $design(total) $part] - [lindex $design(macro) $part] - [lindex $design(pad) $part]}]
}

# Spares by type: internal, switching, leakage, total
set block [ord::get_db_block]
set by_type [dict create]
set count [dict create]
set sum {0.0 0.0 0.0 0.0}
foreach inst [$block getInsts] {
  set parsed [spare_parse [$inst getName]]
  if {![llength $parsed]} {
    continue
  }
  set type [lindex $parsed 1]
  set power [sta::instance_power [get_cells [$inst getName]] $corner]
  if {![dict exists $by_type $type]} {
    dict set by_type $type {0.0 0.0 0.0 0.0}
  }
  set row [dict get $by_type $type]
  foreach part {0 1 2 3} {
    lset row $part [expr {[lindex $row $part] + [lindex $power $part]}]
    lset sum $part [expr {[lindex $sum $part] + [lindex $power $part]}]
  }
  dict set by_type $type $row
  dict incr count $type
}

proc uw {watts} {
  return [format %12.4f [expr {$watts * 1e6}]]
}
set report [open $::env(SPARE_POWER_RPT) w]
puts $report "Power of the spares at TT ([file tail [lindex $::setup(lib_tt) 0]] and the rest), vectorless, in uW"
puts $report "database $::env(INPUT_DB), parasitics $::env(SPARE_SPEF)"
puts $report ""
puts $report [format "%-22s %6s %12s %12s %12s %12s" "" cells internal switching leakage total]
foreach type $::spare_types {
  if {[dict exists $by_type $type]} {
    lassign [dict get $by_type $type] internal switching leakage total
    puts $report [format "%-22s %6d %s %s %s %s" "spare $type" [dict get $count $type] [uw $internal] [uw $switching] [uw $leakage] [uw $total]]
  }
}
set spare_count 0
dict for {type n} $count {
  incr spare_count $n
}
lassign $sum internal switching leakage total
puts $report [format "%-22s %6d %s %s %s %s" "spares" $spare_count [uw $internal] [uw $switching] [uw $leakage] [uw $total]]
lassign $stdcell internal switching leakage total
puts $report [format "%-22s %6s %s %s %s %s" "standard cells" "" [uw $internal] [uw $switching] [uw $leakage] [uw $total]]
lassign $design(macro) internal switching leakage total
puts $report [format "%-22s %6s %s %s %s %s" "macros" "" [uw $internal] [uw $switching] [uw $leakage] [uw $total]]
puts $report ""
puts $report [format "spares: %.4f%% of the standard-cell power, %.2f%% of its leakage" \
  [expr {100.0 * [lindex $sum 3] / [lindex $stdcell 3]}] [expr {100.0 * [lindex $sum 2] / [lindex $stdcell 2]}]]
close $report
puts [format "spare_power: %d spares %.3f uW (leakage %.3f uW), standard cells %.3f mW (leakage %.3f uW), vectorless at TT" \
  $spare_count [expr {[lindex $sum 3] * 1e6}] [expr {[lindex $sum 2] * 1e6}] [expr {[lindex $stdcell 3] * 1e3}] [expr {[lindex $stdcell 2] * 1e6}]]
