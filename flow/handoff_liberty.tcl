# Timing model of the routed block at one corner

source [file dirname [info script]]/handoff_load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Check that the view constraints left out the port drivers
# A driving cell on the clock port would be counted into every arc of the model.
if {![info exists ::env(STLB_VIEW)] || $::env(STLB_VIEW) ne "1"} {
  error "handoff_liberty: STLB_VIEW must be 1 for a timing model"
}
if {[llength $corners] != 1} {
  error "handoff_liberty: one corner a session, not $corners"
}

# Write the model
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name stlb_$corner -cell_name stlb $out_dir/stlb_$corner.lib
puts "handoff: $corner timing model written to $out_dir/stlb_$corner.lib"
