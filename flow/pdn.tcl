# Power grid

source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 carry the rails and M8 and M9 distribute. The M5 straps are the only
# ones between: the rails need a vertical layer to stack up to M8, and the same
# straps cross the macros to reach their M4 supply stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
if {![info exists m8_pitch]} {
  set m8_pitch 21.6
  set m8_offset 4.0
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts for the kit's via rules
# The default arrays place V6 and V8 cuts closer than the deck allows.
# The M5 to M8 stacks are held to eight rows of cuts, because a stack as tall as
# the 1.6 um strap leaves a 1.54 um M6 pad where the deck allows 0.64. Eight rows
# give a 0.60 um pad, and the V7 rows then line up with the V6 rows, so the M7
# pad encloses the end cuts by 11 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# Denser M5 straps over each SRAM land on its M4 stripes. The grid halo is half
# the row halo so that the core straps still reach the rails next to a macro. A
# tile's settings may give its own (::plan(grid_halo)).
if {[info exists ::plan(grid_halo)]} {
  set grid_halo $::plan(grid_halo)
} elseif {[info exists ::plan(halo)]} {
  set grid_halo [expr {$::plan(halo) / 2.0}]
} else {
  set grid_halo 1.0
}
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

# Check each supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
puts "pdn: written to $out_dir"
