# Floorplan faults written into a database

source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_db $::env(PLAN_DB)
source flow/scan_trace.tcl
set block [ord::get_db_block]

# Apply the edit and save it over the database
puts "plan_fault: applying $::env(PLAN_EDIT) to $::env(PLAN_DB)"
source $::env(PLAN_EDIT)
write_db $::env(PLAN_DB)
puts "plan_fault: $::env(PLAN_DB) written"
