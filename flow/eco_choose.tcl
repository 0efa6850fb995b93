# Spare choice of the metal ECO

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_choice.tcl
set out_dir $::env(CHOICE_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]

# Refuse a base other than the recorded one
set handle [open $::env(ECO_BASE_SHA) r]
set recorded [lindex [read $handle] 0]
close $handle
set digest [lindex [exec sha256sum $::env(BASE_DEF)] 0]
if {$digest ne $recorded} {
  error "eco_choose: $::env(BASE_DEF) has checksum $digest, $::env(ECO_BASE_SHA) records $recorded"
}

source $::env(PATCH_PLAN)
read_spef $::env(BASE_SPEF)
set base_setup [sta::worst_slack -max -corner ss]
set base_hold [sta::worst_slack -min -corner ff]
set base_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set base_slew [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]

# Set the bounds
set choice::eval_limit $::env(ECO_CHOICE_EVALS)
set choice::time_limit $::env(ECO_CHOICE_SECONDS)
set choice::hold_floor [expr {min(10.0, $base_hold)}]
set choice::base_violations $base_violations
set choice::slew_floor [expr {min(0.1 * $slew_limit, $base_slew)}]
set choice::patch_cap [expr {$base_setup + 25.0}]
set tie_masters [list [lindex $::setup(tie_high) 0] [lindex $::setup(tie_low) 0]]
choice::init $block $eco_spare_pattern $eco_gates $eco_flops $eco_moves $tie_masters
puts "eco_choose: [llength $choice::order] patch cells, [tcl::mathop::+ {*}[lmap {master insts} $choice::free {llength $insts}]] free spares"

# Search
set started [clock milliseconds]
set score [choice::search]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set plan_digest [lindex [exec sha256sum $::env(PATCH_PLAN)] 0]
choice::write_map $out_dir/choice.tcl $digest $plan_digest

# Write the choice report
set handle [open $out_dir/choice.rpt w]
puts $handle "Spare choice"
puts $handle ""
puts $handle [format "%-26s %s" base $::env(BASE_DEF)]
puts $handle [format "%-26s %.1f ps setup, %.1f ps hold" "base worst slack" $base_setup $base_hold]
puts $handle [format "%-26s %.1f ps" "hold floor" $choice::hold_floor]
puts $handle [format "%-26s %.1f ps (limit %.1f ps, base %.1f ps)" "slew slack floor" $choice::slew_floor $slew_limit $base_slew]
puts $handle [format "%-26s %d" "base slew and load faults" $base_violations]
puts $handle [format "%-26s %.1f ps" "patch paths counted to" $choice::patch_cap]
puts $handle [format "%-26s %d of %d" "assignments scored" $choice::evaluations $choice::eval_limit]
puts $handle [format "%-26s %.1f s" "time taken" $seconds]
puts $handle [format "%-26s %s" "stopped by" [expr {$choice::stopped_by eq "" ? "no better move" : $choice::stopped_by}]]
puts $handle ""
puts $handle [format "  %-10s %9s %9s %9s %10s %10s %7s %9s" step setup_ps hold_ps patch_ps wire_um spread_um faults slew_ps]
foreach step $choice::report {
  lassign $step name step_score
  lassign $step_score step_setup step_hold patch wire spread violations slew
  puts $handle [format "  %-10s %9.1f %9.1f %9.1f %10.1f %10.1f %7d %9.1f" $name $step_setup $step_hold $patch \
    [expr {$wire / double($dbu)}] [expr {$spread / double($dbu)}] $violations $slew]
}
puts $handle ""
puts $handle "Cells"
foreach cell $choice::order {
  set inst [dict get $choice::assign $cell]
  puts $handle [format "  %-40s %-20s group %-4s %7.1f um from anchor" $cell [$inst getName] [choice::group $inst] \
    [expr {[choice::distance [$inst getLocation] [choice::anchor $cell]] / double($dbu)}]]
}
puts $handle ""
puts $handle "Buffers"
foreach buffer $choice::buffers {
  lassign $buffer net_name inst loads
  puts $handle [format "  %-24s %-20s group %-4s %d loads" $net_name [$inst getName] [choice::group $inst] [llength $loads]]
}
close $handle
puts "eco_choose: [format %.1f [lindex $choice::report 0 1 0]] ps by distance, [format %.1f [lindex $score 0]] ps chosen, $choice::evaluations assignments in $seconds s"

# Stop on the time limit
# The count bounds the search so that a run repeats, and a search cut short by
# the clock would give a choice that another run does not.
if {[string match "time limit*" $choice::stopped_by]} {
  error "eco_choose: stopped by the $choice::stopped_by after $choice::evaluations assignments"
}
if {![choice::feasible $score]} {
  puts "eco_choose: the choice misses a bar (hold [format %.1f [lindex $score 1]] ps, [lindex $score 5] slew or load faults, slew slack [format %.1f [lindex $score 6]] ps)"
}
