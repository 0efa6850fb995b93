# Picture of a layout with its spare cells marked
# Runs in the OpenROAD GUI (openroad -gui, QT_QPA_PLATFORM=offscreen), which alone
# can highlight; DEF_FILE and IMAGE_FILE as for flow/image.tcl. Wires are hidden,
# so that the cells show: spare gates in the first highlight colour, spare flops
# in the second, ties in the third, each group labelled by its number.

source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_def $::env(DEF_FILE)
source [file dirname [info script]]/../flow/spares_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  catch {gui::set_display_controls $control visible false}
}

# Mark the spares and label the groups
set counts [dict create]
array set group_x {}
array set group_y {}
array set group_n {}
foreach inst [$block getInsts] {
  set parsed [spare_parse [$inst getName]]
  if {![llength $parsed]} {
    continue
  }
  lassign $parsed group type
  set colour [expr {$type eq "sdff" ? 1 : ($type in {tiehi tielo} ? 2 : 0)}]
  gui::highlight_inst [$inst getName] $colour
  dict incr counts $type
  set box [$inst getBBox]
  set group_x($group) [expr {[info exists group_x($group)] ? $group_x($group) + [$box xMax] : [$box xMax]}]
  set group_y($group) [expr {[info exists group_y($group)] ? $group_y($group) + [$box yMax] : [$box yMax]}]
  incr group_n($group)
}
foreach group [array names group_n] {
  set x [expr {$group_x($group) / double($group_n($group)) / $dbu + 1.5}]
  set y [expr {$group_y($group) / double($group_n($group)) / $dbu + 1.0}]
  add_label -position [list $x $y] -color white -size 12 "g$group"
}
set die [$block getDieArea]
add_label -position [list 1.0 [expr {[$die yMax] / double($dbu) - 1.0}]] -anchor "top left" -color white -size 12 \
  "[array size group_n] spare groups: gates green, flops yellow, ties cyan"
puts "spare_image: [array size group_n] groups, $counts"

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $width [file normalize $::env(IMAGE_FILE)]
exit
