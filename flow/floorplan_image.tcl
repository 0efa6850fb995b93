# Floorplan picture

source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_def $::env(DEF_FILE)
source $::env(REGIONS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]

# Show cells as outlines, without routing, supplies or pins
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Misc/Regions" color "#3070ff30"

# Draw outlines as obstructions on spare layers
# This GUI paints the hatch of placement blockages into unrelated tiles of a saved
# picture, so blockages stay hidden. Halos are drawn on the Pad layer, which the
# block does not use, and region edges on V9, whose vias belong to the hidden
# supply nets.
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Layers/Pad" visible true
gui::set_display_controls "Layers/Pad" color "#ff6000"
gui::set_display_controls "Layers/V9" visible true
gui::set_display_controls "Layers/V9" color "#0030c0"

# Draw a ring of the given width just inside a box in database units
proc add_ring {layer x0 y0 x1 y1 ring} {
  global block
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $ring}]
  odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $ring}] $x1 $y1
  odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $ring}] [expr {$x0 + $ring}] [expr {$y1 - $ring}]
  odb::dbObstruction_create $block $layer [expr {$x1 - $ring}] [expr {$y0 + $ring}] $x1 [expr {$y1 - $ring}]
}

# Write a label of several lines centred on a point in microns
proc add_lines {x y size lines} {
  global microns_per_pixel
  set step [expr {1.7 * $size * $microns_per_pixel}]
  set line_y [expr {$y + $step * ([llength $lines] - 1) / 2.0}]
  foreach line $lines {
    add_label -position [list $x $line_y] -color black -size $size $line
    set line_y [expr {$line_y - $step}]
  }
}

# Outline and name the regions
# The name of a region narrower than 30 um is written one word a line.
set titles {north {north band} south {south band} compare0 {channel 0} compare1 {channel 1} east {east strip}}
foreach name [lsort [array names ::regions]] {
  lassign $::regions($name) x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  add_ring [$tech findLayer V9] {*}$box [expr {round(0.5 * $dbu)}]
  set title [expr {[dict exists $titles $name] ? [dict get $titles $name] : $name}]
  set lines [expr {$x1 - $x0 < 30.0 ? [split $title] : [list $title]}]
  add_lines [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] 10 $lines
}

# Fill and name the macros, and ring them with their halos
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  add_ring [$tech findLayer Pad] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $margin
  gui::highlight_inst [$inst getName] 0
  add_lines [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 8 \
    [split [$inst getName] /]
}

save_image -width $width -area $area [file normalize $::env(IMAGE_FILE)]
puts "floorplan_image: written to $::env(IMAGE_FILE)"
