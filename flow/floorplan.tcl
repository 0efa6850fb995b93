# Floorplan

source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Round a length in um down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Plan figures
# A compare channel is 18 um between macros, which leaves 14 um of rows inside
# the halos, because shorter rows beside a macro get no tap. A tile's settings
# file (GRADE_TCL, read by load.tcl) may set any of these in ::plan first.
proc plan_default {name value} {
  if {![info exists ::plan($name)]} {
    set ::plan($name) $value
  }
}
plan_default target_utilization 0.52
plan_default aspect 1.6
plan_default halo 2.0
plan_default channel 18.0
plan_default core_margin 4.32
plan_default south_utilization 0.55
plan_default frozen_width 200.934
plan_default frozen_height 125.550
plan_default pin_scale 0
set target_utilization $::plan(target_utilization)
set aspect $::plan(aspect)
set halo $::plan(halo)
set channel $::plan(channel)
set core_margin $::plan(core_margin)
set south_utilization $::plan(south_utilization)
set site_width 0.054
set row_height 0.27

# Macros go on a grid common to the sites, the rows and the M4 and M5 tracks, so
# that their M4 pins land on tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16

# Find the macros by master
# The plan places a fixed number of each master, so another count, or a macro of
# another master, stops the floorplan.
set macros_by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros_by_master [$master getName] [$inst getName]
  }
}
set macro_counts {fakeram_256x128 4 fakeram7_64x256 2 fakeram_256x64 1}
dict for {master_name names} $macros_by_master {
  if {![dict exists $macro_counts $master_name]} {
    error "floorplan: the netlist holds [llength $names] $master_name macros, which the plan does not place"
  }
}

# Return the macros of one master in the order of their units, way 0 before way 1
proc macros_of {master_name} {
  global macros_by_master macro_counts
  set names [expr {[dict exists $macros_by_master $master_name] ? [dict get $macros_by_master $master_name] : {}}]
  if {[llength $names] != [dict get $macro_counts $master_name]} {
    error "floorplan: the netlist holds [llength $names] $master_name macros, the plan places [dict get $macro_counts $master_name]"
  }
  set units {}
  foreach name $names {
    lappend units [list [string range $name 0 [string last / $name]] $name]
  }
  set names {}
  foreach unit [lsort -dictionary -index 0 $units] {
    lappend names [lindex $unit 1]
  }
  puts "floorplan: $master_name at $names"
  return $names
}
set way_names [macros_of fakeram_256x128]
set buffer_names [macros_of fakeram7_64x256]
set table_names [macros_of fakeram_256x64]

# Add up cell area by unit, with flops at their scan twin's size
set scan_map [dict create]
foreach {flop scan} $::setup(scan_map) {
  foreach tag {L R SL} {
    dict set scan_map ${flop}_ASAP7_75t_$tag ${scan}_ASAP7_75t_$tag
  }
}
set cell_area 0.0
set macro_halo_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_map $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Derive the core from 52% starting utilization
set core_area [expr {$macro_halo_area + $cell_area / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Keep room for the buffer stack and both bands
# A netlist far below the planned size gives a core too short for the macros, so
# the height is held to the macro stack and the utilization check then fails.
set buffer_stack [expr {2 * [[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu) + 4 * $halo + 20.0}]
if {$core_height < $buffer_stack} {
  puts "floorplan: warning, core height raised to the macro stack"
  set core_height [expr {ceil($buffer_stack / $macro_grid_y) * $macro_grid_y}]
  set core_width [snap [expr {$aspect * $core_height}] $macro_grid_x]
}
puts "floorplan: cells [format %.1f $cell_area] um2 after scan, macros with halos [format %.1f $macro_halo_area] um2"
puts "floorplan: derived core [format %.3f $core_width] x [format %.3f $core_height] um"

# Hold the outline frozen with the RTL
# The core was derived as above from the netlist at the RTL freeze and is kept
# since, so that a later change of synthesis or of its wire estimate moves the
# utilization rather than the outline. A netlist whose derived core differs by
# more than 1% in area stops the floorplan.
set frozen_width $::plan(frozen_width)
set frozen_height $::plan(frozen_height)
set area_change [expr {$core_width * $core_height / ($frozen_width * $frozen_height) - 1.0}]
if {abs($area_change) > 0.01} {
  error "floorplan: the derived core differs from the frozen one by [format %.1f [expr {100.0 * $area_change}]]% in area"
}
set core_width $frozen_width
set core_height $frozen_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, frozen"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $::setup(site)
source $::setup(tracks)
set_routing_layers -signal [join $::setup(signal_layers) -] -clock [join $::setup(clock_layers) -]

# Size the south band from the APB bridge and the registers
set south_area 0.0
foreach unit {u_apb u_regs} {
  if {[dict exists $unit_area $unit]} {
    set south_area [expr {$south_area + [dict get $unit_area $unit]}]
  }
}
set south_height [expr {max(10.0, $south_area / ($south_utilization * $core_width))}]

# Macro sizes
set way_master [[$block findInst [lindex $way_names 0]] getMaster]
set buffer_master [[$block findInst [lindex $buffer_names 0]] getMaster]
set table_master [[$block findInst [lindex $table_names 0]] getMaster]
set way_width [expr {[$way_master getWidth] / double($dbu)}]
set way_height [expr {[$way_master getHeight] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set table_width [expr {[$table_master getWidth] / double($dbu)}]

# Place the main array and the prefetch buffer
# Macro pins sit on the west edge in R0, so MY turns them east. The ways face each
# other in pairs across a compare channel and stand back to back between pairs.
# The buffer banks face east into the strip that holds their compares.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set base_y [expr {ceil(($core_y0 + $south_height + $halo) / $macro_grid_y) * $macro_grid_y}]
set x [expr {ceil(($core_x0 + $halo) / $macro_grid_x) * $macro_grid_x}]
foreach name $way_names orient {MY R0 MY R0} gap {channel back channel back} {
  place_macro -macro_name $name -location [list $x $base_y] -orientation $orient -exact
  if {$gap eq "channel"} {
    set step [expr {$way_width + $channel}]
  } else {
    set step [expr {$way_width + 2 * $halo}]
  }
  set x [expr {ceil(($x + $step) / $macro_grid_x) * $macro_grid_x}]
}
set buffer_x $x
lassign $buffer_names upper_bank lower_bank
place_macro -macro_name $lower_bank -location [list $buffer_x $base_y] -orientation MY -exact
set upper_y [expr {ceil(($base_y + $buffer_height + 2 * $halo) / $macro_grid_y) * $macro_grid_y}]
place_macro -macro_name $upper_bank -location [list $buffer_x $upper_y] -orientation MY -exact

# Place the predictor table
# It stands in the south-east corner of the east strip with its pins facing west,
# into the strip, so that the walker pins keep the east edge above it.
set table_x [snap [expr {$core_x1 - $halo - $table_width}] $macro_grid_x]
place_macro -macro_name [lindex $table_names 0] -location [list $table_x $base_y] -orientation R0 -exact

# Check the macros and fix them
# Each must lie inside the core, on the row and site grid, and at least two
# halos from every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] - $core_x0 * $dbu) / double($dbu)}]
  set y [expr {([$box yMin] - $core_y0 * $dbu) / double($dbu)}]
  if {$x < 0 || $y < 0 || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {abs($x / $site_width - round($x / $site_width)) > 1e-3 || abs($y / $row_height - round($y / $row_height)) > 1e-3} {
    error "floorplan: [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax]) / double($dbu)}]
    set gap_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax]) / double($dbu)}]
    if {max($gap_x, $gap_y) < 2 * $halo - 1e-3} {
      error "floorplan: [$inst getName] lies within two halos of [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Thin out the corners of each pin edge
# The lowest and highest pins of a macro leave along its edge and turn round its
# corners, so the halo row there is the busiest spot of the block. A soft
# blockage keeps the placer's cells off the corners to leave those wires room;
# the taps stay, which a hard or partial blockage would make illegal.
set corner 6.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set edge_x0 $x1
    set edge_x1 [expr {min($x1 + $corner, $core_x1)}]
  } else {
    set edge_x0 [expr {max($x0 - $corner, $core_x0)}]
    set edge_x1 $x0
  }
  foreach {corner_y0 corner_y1} [list [expr {max($y0 - $corner, $core_y0)}] $y0 $y1 [expr {min($y1 + $corner, $core_y1)}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($edge_x0 * $dbu)}] [expr {round($corner_y0 * $dbu)}] \
      [expr {round($edge_x1 * $dbu)}] [expr {round($corner_y1 * $dbu)}]]
    $blockage setSoft
  }
}

# Thin out the rows in front of dense pin clusters
# A tile's settings may ask for a soft blockage of the given depth in front of
# every run of at least 64 macro pins on adjacent tracks, where each pin's wire
# must turn onto its own vertical track next to the macro.
plan_default cluster_depth 0.0
if {$::plan(cluster_depth) > 0} {
  set clusters 0
  foreach inst $macros {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend pins [list $x $y]
        }
      }
    }
    set pins [lsort -integer -index 1 $pins]
    set runs {}
    set run [list [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
      if {[lindex $pin 1] - [lindex $run end 1] <= 0.05 * $dbu} {
        lappend run $pin
      } else {
        lappend runs $run
        set run [list $pin]
      }
    }
    lappend runs $run
    set depth [expr {round($::plan(cluster_depth) * $dbu)}]
    foreach run $runs {
      if {[llength $run] < 64} {
        continue
      }
      set y0 [lindex $run 0 1]
      set y1 [lindex $run end 1]
      if {[lindex $run 0 0] > ([$box xMin] + [$box xMax]) / 2} {
        set blockage [odb::dbBlockage_create $block [$box xMax] $y0 [expr {[$box xMax] + $depth}] $y1]
      } else {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] $y0 [$box xMin] $y1]
      }
      $blockage setSoft
      incr clusters
    }
  }
  puts "floorplan: soft blockages in front of $clusters pin clusters"
}

# Cut rows, place taps
tapcell -distance 25 -tapcell_master $::setup(tap_cell) -endcap_master $::setup(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo

# Place pins where release 1.0 froze them
# Release 1.0 placed the pins by edge (L1 ports north, clk and rst_n in the middle of
# that edge, walker east above the table macro, APB and scan south) and handed them
# over in its views, so every later netlist keeps them. The table comes from that
# layout's DEF (scripts/freeze_pins.py).
# A tile of another outline keeps each pin's edge and its order along the edge:
# the frozen places are scaled about the core onto the new one, put on the pin
# layer's tracks, and pushed apart to the frozen pins' least spacing of two tracks.
if {$::plan(pin_scale)} {
  rename place_pin frozen_place_pin
  set frozen_pins {}
  proc place_pin {args} {
    lappend ::frozen_pins [dict create {*}$args]
  }
  source [file dirname [info script]]/stlb_pins.tcl
  rename place_pin {}
  rename frozen_place_pin place_pin
  # The outline of release 1.0, where the table was taken
  set frozen_margin 4.32
  set pin_core_width 200.934
  set pin_core_height 125.550
  set frozen_die_y1 [expr {$pin_core_height + 2 * $frozen_margin}]
  set frozen_die_x1 [expr {$pin_core_width + 2 * $frozen_margin}]
  set edges [dict create]
  foreach pin $frozen_pins {
    lassign [dict get $pin -location] x y
    if {$y < 1.0} {
      set edge south
    } elseif {$y > $frozen_die_y1 - 1.0} {
      set edge north
    } elseif {$x > $frozen_die_x1 - 1.0} {
      set edge east
    } else {
      set edge west
    }
    dict lappend edges $edge $pin
  }
  set pin_count 0
  dict for {edge pins} $edges {
    set along [expr {$edge in {north south} ? 0 : 1}]
    set scale [expr {$along == 0 ? $core_width / $pin_core_width : $core_height / $pin_core_height}]
    set layer [[ord::get_db_tech] findLayer [dict get [lindex $pins 0] -layer]]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$along == 0 ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set origin [expr {$origin / double($dbu)}]
    set step [expr {$step / double($dbu)}]
    set order {}
    foreach pin $pins {
      set frozen [lindex [dict get $pin -location] $along]
      lappend order [list [expr {$core_margin + ($frozen - $frozen_margin) * $scale}] $pin]
    }
    set last -1
    foreach item [lsort -real -index 0 $order] {
      lassign $item place pin
      set track [expr {max(round(($place - $origin) / $step), $last + 2)}]
      set last $track
      set place [expr {$origin + $track * $step}]
      lassign [dict get $pin -location] x y
      switch $edge {
        south { set location [list $place $y] }
        north { set location [list $place [expr {$die_height - ($frozen_die_y1 - $y)}]] }
        east  { set location [list [expr {$die_width - ($frozen_die_x1 - $x)}] $place] }
        west  { set location [list $x $place] }
      }
      place_pin -pin_name [dict get $pin -pin_name] -layer [dict get $pin -layer] \
        -location $location -pin_size [dict get $pin -pin_size]
      incr pin_count
    }
    set span [expr {$along == 0 ? $die_width : $die_height}]
    if {$place > $span - 0.1} {
      error "floorplan: the $edge pins run off their edge at [format %.3f $place] um"
    }
  }
  puts "floorplan: $pin_count frozen pins scaled onto the outline"
} else {
  source [file dirname [info script]]/stlb_pins.tcl
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no frozen pin: [lrange $unplaced 0 9]"
}
puts "floorplan: [llength [$block getBTerms]] ports, signal pins at their frozen places"

# Record the regions
# Each region is a rectangle of rows, and its row utilization is reported after
# placement.
set array_top [expr {$base_y + $way_height + $halo}]
set array_bottom [expr {$base_y - $halo}]
set way_boxes {}
foreach name $way_names {
  set box [[$block findInst $name] getBBox]
  lappend way_boxes [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set buffer_east [expr {[[[$block findInst $upper_bank] getBBox] xMax] / double($dbu)}]
set regions [dict create]
dict set regions north [list $core_x0 $array_top $core_x1 $core_y1]
dict set regions south [list $core_x0 $core_y0 $core_x1 $array_bottom]
dict set regions compare0 [list [lindex $way_boxes 1] $array_bottom [lindex $way_boxes 2] $array_top]
dict set regions compare1 [list [lindex $way_boxes 5] $array_bottom [lindex $way_boxes 6] $array_top]
dict set regions east [list $buffer_east $array_bottom $core_x1 $array_top]

# Write the floorplan figures
set report [open $out_dir/floorplan.rpt w]
puts $report "cell_area_after_scan_um2 [format %.3f $cell_area]"
puts $report "macro_halo_area_um2 [format %.3f $macro_halo_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "aspect [format %.3f [expr {$core_width / $core_height}]]"
puts $report "starting_utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_halo_area)}]]"
puts $report "south_band_um [format %.3f $south_height]"
dict for {unit area} $unit_area {
  puts $report "unit_area_um2 $unit [format %.3f $area]"
}
close $report
set handle [open $out_dir/regions.tcl w]
dict for {name box} $regions {
  puts $handle [list set ::regions($name) $box]
}
close $handle

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
puts "floorplan: written to $out_dir"
