# Congestion map picture

source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Route globally with the routing stage's layer derates
set_routing_layers -signal [join $::setup(signal_layers) -] -clock [join $::setup(clock_layers) -]
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.0
global_route -congestion_iterations 100 -allow_congestion

# Show the congestion heat map over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1200 [file normalize $::env(IMAGE_FILE)]
exit
