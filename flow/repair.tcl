# Timing repair and detailed placement

source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Buffer every port
# Each port gets a buffer of its own next to its pin, so that the load seen
# from outside is one known input and no port net wanders into the block.
buffer_ports -inputs -outputs

# Keep the port buffers
# Setup repair takes out a buffer that it finds on a path with slack to spare,
# and took the one on rst_n in two of four layouts, so every port buffer is kept.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "repair: [llength $port_buffers] port buffers kept"

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::placement_target

# Give back the slack above the target
# A tile whose placements leave more slack than the target gives it back by
# downsizing, so that its placement figure stays near the target on every draw.
if {[info exists ::recover_to_target] && $::recover_to_target} {
  repair_timing -recover_power 100 -setup_margin $::placement_target
}

# Legalize
detailed_placement

# Repair what legalization moved
# The placer leaves some cells over the macros and in the gaps between them, and
# legalization moves those up to 30 um, which cost one layout 150 ps. A second
# round mends the paths that they lengthened.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::placement_target
detailed_placement
check_placement -verbose

# Hold the spares where legalization put them
# On the compact tile the hold buffers of the tree stage pushed the spare groups
# apart by up to 40 um, so a tile whose settings ask for it fixes every spare here
# and the later stages place around them.
if {[info exists ::spares_fixed] && $::spares_fixed} {
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "repair: $fixed spares fixed in place"
}

# Check supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def

# Leave the taps out of the netlist, which have no logic view
write_verilog -remove_cells [list $::setup(tap_cell)] $out_dir/stlb.v
puts "repair: written to $out_dir"
