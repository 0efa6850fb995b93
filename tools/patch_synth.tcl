# Patch synthesis with gatesyn

set patch_dir $::env(PATCH_DIR)
source $::env(SETUP_DIR)/setup.tcl
set_thread_count 1

# Read the slow corner
read_liberty $::setup(lib_ss)

# Map onto the free spare masters alone
set handle [open $patch_dir/patch_cells.txt r]
set cells [split [string trim [read $handle]] \n]
close $handle
set_dont_use -quiet *
unset_dont_use $cells
set_port_buffer -none

# Synthesize for area
read_rtl -top eco_patch $patch_dir/patch.v
synthesize -goal area
write_netlist -flat -noattr $patch_dir/patch_mapped.v
report_cell_usage > $patch_dir/patch_cells.rpt
