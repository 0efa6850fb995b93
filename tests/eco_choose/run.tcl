# Spare chooser test

set case_dir [file dirname [info script]]
source $::env(SETUP_DIR)/setup.tcl
set_thread_count 1

# Read the kit and the case
define_corners ss ff
foreach file $::setup(lib_ss) {
  read_liberty -corner ss $file
}
foreach file $::setup(lib_ff) {
  read_liberty -corner ff $file
}
read_lef $::setup(tech_lef)
foreach file $::setup(cell_lefs) {
  read_lef $file
}
read_verilog $case_dir/case.v
link_design choose_case
initialize_floorplan -die_area {0 0 80 20} -core_area {0 0 80 20} -site $::setup(site)
source $::setup(rc)
read_sdc $case_dir/case.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells
# The launch net has a strong driver, so the two patch inverters are best kept
# together next to the capture register. The distance choice puts the first one
# by its input and drives the long wire with an x1 inverter.
foreach {name x y} {
  launch 4 5.4 drive 6 5.4 keep 8 5.4 old 72 5.4 capture 74 5.4
  spare_g1_tie0 10 5.4 spare_g1_inv0 11 5.4
  spare_g2_tie0 68 5.4 spare_g2_inv0 69 5.4 spare_g2_inv1 70 5.4
  spare_g3_tie0 40 15.12 spare_g3_inv0 41 15.12
} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Plan the patch
set eco_gates {
  {eco_gate_0 INVx1_ASAP7_75t_R {{A n_drive} {Y eco_mid}}}
  {eco_gate_1 INVx1_ASAP7_75t_R {{A eco_mid} {Y eco_out}}}
}
set eco_moves {{capture D n_old eco_out}}
source [file dirname $case_dir]/../flow/eco_choice.tcl
choice::init $block spare_* $eco_gates {} $eco_moves {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set choice::hold_floor 0.0

# Choose
set score [choice::search]
set distance [lindex $choice::report 0 1]
set chosen $choice::assign
if {[info exists ::env(CHOOSE_TAKE)] && $::env(CHOOSE_TAKE) eq "distance"} {
  puts "eco_choose_test: taking the distance choice as the result"
  set score $distance
}
puts "eco_choose_test: distance [format %.1f [lindex $distance 0]] ps, chosen [format %.1f [lindex $score 0]] ps after $choice::evaluations assignments"

# Score every assignment
set spares [dict get $choice::free INVx1_ASAP7_75t_R]
set best ""
foreach first $spares {
  foreach second $spares {
    if {$first eq $second} {
      continue
    }
    choice::set_state [dict create eco_gate_0 $first eco_gate_1 $second]
    set each [choice::evaluate]
    puts [format "eco_choose_test: %-16s %-16s %8.1f ps" [$first getName] [$second getName] [lindex $each 0]]
    if {$best eq "" || [choice::better $each $best]} {
      set best $each
      set best_pair "[$first getName] [$second getName]"
    }
  }
}
puts "eco_choose_test: best $best_pair at [format %.1f [lindex $best 0]] ps"

# Judge
set failed 0
if {[choice::better $best $score]} {
  puts "eco_choose_test: the result misses the best assignment: FAIL"
  set failed 1
}
if {[lindex $best 0] - [lindex $distance 0] < 5.0} {
  puts "eco_choose_test: the distance choice is within 5 ps of the best, so the case tells nothing: FAIL"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "eco_choose_test: PASS"
