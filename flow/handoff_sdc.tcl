# Constraints of one mode on the routed block

source [file dirname [info script]]/handoff_load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Write the constraints as the timer holds them
# The port budgets are then numbers against a named register clock pin, taken
# from the clock tree of this layout at every corner read.
set mode $::env(STLB_MODE)
write_sdc -digits 4 $out_dir/stlb_$mode.sdc
puts "handoff: $mode constraints written to $out_dir/stlb_$mode.sdc"
