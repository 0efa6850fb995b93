# Picture of the metal ECO

source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_def $::env(DEF_FILE)
source $::env(NAMES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hide the wires so that the patch shows
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  catch {gui::set_display_controls $control visible false}
}

# Mark the patch cells and their nets
# Highlighted nets are drawn although their kind is hidden.
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $patch_cells {
  gui::highlight_inst $name 0
  set box [[$block findInst $name] getBBox]
  add_label -position [list [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]] \
    -color white -size 10 $name
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
foreach name $patch_nets {
  gui::highlight_net $name 1
}
set die [$block getDieArea]
add_label -position [list 1.0 [expr {[$die yMax] / double($dbu) - 1.0}]] -anchor "top left" -color white -size 12 \
  "metal ECO: [llength $patch_cells] patch cells in the first colour, [llength $patch_nets] rerouted nets in the second"

# Save the block and the patch region
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $width [file normalize $::env(IMAGE_FILE)]
set margin [expr {15 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {expr {$value / double($dbu)}}]
save_image -area $area -width $width [file normalize [file rootname $::env(IMAGE_FILE)]_zoom.png]
puts "metal_eco_image: [llength $patch_cells] cells and [llength $patch_nets] nets marked"
exit
