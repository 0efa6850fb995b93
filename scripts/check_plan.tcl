# Floorplan and scan checks against the plan

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_db $::env(CHECK_DB)
source $flow_dir/scan_trace.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan figures
# A tile's settings file (GRADE_TCL) may give its own in ::plan.
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} {
  source $::env(GRADE_TCL)
}
proc plan_figure {name value} {
  return [expr {[info exists ::plan($name)] ? $::plan($name) : $value}]
}
set target_utilization [expr {100.0 * [plan_figure target_utilization 0.52]}]
set utilization_tolerance 1.0
set target_aspect [plan_figure aspect 1.6]
set aspect_tolerance 0.03
set halo [plan_figure halo 2.0]
set core_margin [plan_figure core_margin 4.32]
set least_channel 14.0
set clk_chains 8
set signal_top M7
set power_layers {M8 M9}
set supply_pin_layer M9

set passed 0
set failed 0

# Record one check
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Apply a deliberate fault for the checker's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_plan: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Check the outline
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set aspect [expr {$width / $height}]
check outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance && $width > $height}] \
  "core [format %.2f $width] x [format %.2f $height] um, aspect [format %.3f $aspect], long edges north and south"

# Check the core margin on each side
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
set margin_ok 1
foreach margin $margins {
  if {abs($margin - $core_margin) > 1e-3} {
    set margin_ok 0
  }
}
check margin $margin_ok "core margins west, south, east, north [join [lmap margin $margins {format %.3f $margin}] {, }] um against [format %.3f $core_margin]"

# Check starting utilization on the scan netlist
# The cells are those of the scan stage's DEF, before placement and repair add any.
set db [ord::get_db]
set cell_area 0.0
set handle [open $::env(START_DEF) r]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line found master_name]} {
    set master [$db findMaster $master_name]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $handle
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "starting utilization [format %.2f $utilization]% ([format %.1f $cell_area] um2 after scan replacement)"

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"

# Check each macro's place, grid and status
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set on_grid [expr {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 2e-6 && abs(fmod($y0 - $core_y0 + 1e-6, $row_height)) < 2e-6}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro_place [expr {$inside && $on_grid && $fixed}] \
    "[$inst getName] at ([format %.3f $x0], [format %.3f $y0]) [$inst getOrient], inside core $inside, on grid $on_grid, fixed $fixed"
}

# Check macro overlap with halos
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / double($dbu)}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / double($dbu)}]
    if {max($gap_x, $gap_y) < 2 * $halo - 1e-3} {
      incr overlaps
      puts "  [[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos"
    }
  }
}
check macro_spacing [expr {$overlaps == 0}] "$overlaps macro pairs closer than [expr {2 * $halo}] um"

# Check that each pin edge faces a logic channel
# The pin edge is found from the pins themselves. The free stretch in front of it,
# up to another macro or the core edge, must hold rows at least 14 um wide.
foreach inst $macros {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
  }
  set pin_x [expr {$sum / $count}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$pin_x < $centre} {
    set side west
    set edge [microns [$box xMin]]
    set reach [expr {$edge - $core_x0}]
  } else {
    set side east
    set edge [microns [$box xMax]]
    set reach [expr {$core_x1 - $edge}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {min($reach, $edge - [microns [$other_box xMax]])}]
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [microns [$other_box xMin]] - $edge)}]
    }
  }
  set channel [expr {$reach - 2 * $halo}]
  check macro_orientation [expr {$channel >= $least_channel}] \
    "[$inst getName] pins face $side into [format %.1f $channel] um of rows"
}

# Check keep-outs around macros
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set margin [expr {int($halo * $dbu) - 1}]
    if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
        [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
check keepout [expr {$intruders == 0}] "$intruders cells inside the [format %.0f $halo] um macro halos"

# Check pin sides
proc pin_side {bterm} {
  global dbu die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list [list north [expr {$die_y1 - $y}]] [list south $y] [list east [expr {$die_x1 - $x}]] [list west $x]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x]
}
set middle [expr {$die_x1 / 2.0}]
set rules {
  l1i_*   north west_half
  l1d_*   north east_half
  clk     north middle
  rst_n   north middle
  ptw_*   east  any
  apb_*   south any
  pclk    south any
  presetn south any
  scan_*  south any
}
set misplaced 0
set seen 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side span} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    incr seen
    lassign [pin_side $bterm] found x
    set ok [expr {$found eq $side}]
    if {$span eq "west_half"} {
      set ok [expr {$ok && $x < $middle}]
    } elseif {$span eq "east_half"} {
      set ok [expr {$ok && $x > $middle}]
    } elseif {$span eq "middle"} {
      set ok [expr {$ok && abs($x - $middle) < 0.1 * $die_x1}]
    }
    if {!$ok} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  $name is on the $found edge at x [format %.2f $x]"
      }
    }
    break
  }
}
check pin_sides [expr {$misplaced == 0 && $seen > 0}] "$seen ports checked, $misplaced on the wrong edge"

# Trace the scan chains
set chain_count [expr {$clk_chains + 1}]
set in_chain [dict create]
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $clk_chains ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    lassign [scan_loads $net] scan_inputs ports
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1} {
      incr chain_faults
      puts "  chain $chain forks after [llength $scan_inputs] scan inputs"
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $in_chain [$inst getName]]} {
      incr chain_faults
      puts "  chain $chain meets [$inst getName] twice"
      break
    }
    dict set in_chain [$inst getName] $chain
    lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    incr chain_faults
    puts "  chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list $expected]} {
    incr chain_faults
    puts "  chain $chain runs on clocks {$clocks}, not $expected"
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    incr chain_faults
    puts "  chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "  chain $chain on $expected: $length flops"
}
check chain_trace [expr {$chain_faults == 0}] "$chain_count chains traced from scan_in to scan_out, $chain_faults faults"

set clk_lengths [lrange $lengths 0 [expr {$clk_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
check chain_balance [expr {$spread <= 1}] "clk chain lengths $clk_lengths, spread $spread"

# Tell spare flops by their clock pin, which a tie cell holds low
# A spare that an ECO has taken is clocked, and is then held to the chain rules.
proc spare_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Check that every scan flop is stitched and no reset synchronizer is
set loose 0
set synchronizers 0
set spares 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell] && [spare_flop $inst]} {
    incr spares
    continue
  }
  if {[string match SDFH* $cell] && ![dict exists $in_chain [$inst getName]]} {
    incr loose
  }
  if {[string match *rstsync* [$inst getName]] && [dict exists $in_chain [$inst getName]]} {
    incr synchronizers
  }
}
check chain_cover [expr {$loose == 0 && $synchronizers == 0}] "$loose scan flops outside the chains, $synchronizers reset synchronizer flops inside, $spares unclocked spare flops left out"

# Check that every test enable comes from scan_en
set stray 0
set enables 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDFH* $cell] && ![string match ICG* $cell]} {
    continue
  }
  if {[string match SDFH* $cell] && [spare_flop $inst]} {
    continue
  }
  incr enables
  if {[clock_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr stray
    if {$stray <= 5} {
      puts "  [$inst getName] takes its test enable from elsewhere"
    }
  }
}
check scan_enable [expr {$stray == 0}] "$enables scan flops and clock gates, $stray not driven from scan_en"

# Check the routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set layer_faults 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && $level > $top_level} {
        incr layer_faults
        puts "  signal pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
      if {$supply && [[$shape getTechLayer] getName] ne $supply_pin_layer} {
        incr layer_faults
        puts "  supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr layer_faults
      }
    }
  }
}

# Only rails, the M5 straps and the top mesh may run as straps
# Other supply shapes are the landing pads of via stacks, a few um long at most.
set strap_layers {}
set stray_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M1 M2 M5 M8 M9}} {
        lappend strap_layers $layer
      } elseif {max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
        incr stray_straps
      }
    }
  }
}
if {$stray_straps > 0} {
  incr layer_faults
  puts "  $stray_straps supply straps on layers kept for signals"
}
set strap_layers [lsort -unique $strap_layers]
foreach layer $power_layers {
  if {$layer ni $strap_layers} {
    incr layer_faults
    puts "  no supply straps on $layer"
  }
}
if {$::setup(signal_layers) ne [list M2 $signal_top] || $::setup(power_layers) ne $power_layers} {
  incr layer_faults
  puts "  set-up layers are signal $::setup(signal_layers), power $::setup(power_layers)"
}
check routing_layers [expr {$layer_faults == 0}] "signal up to $signal_top, supply straps on {$strap_layers}, supply pins on $supply_pin_layer"

# Report row utilization by region
if {[info exists ::env(REGIONS)] && [file exists $::env(REGIONS)]} {
  source $::env(REGIONS)
  foreach name [lsort [array names ::regions]] {
    lassign $::regions($name) x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set left [expr {max($x0, [microns [$box xMin]])}]
      set right [expr {min($x1, [microns [$box xMax]])}]
      if {$right > $left && [microns [$box yMin]] >= $y0 - 1e-3 && [microns [$box yMax]] <= $y1 + 1e-3} {
        set row_area [expr {$row_area + ($right - $left) * $row_height}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
      }
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
      }
    }
    if {$row_area > 0} {
      puts "REGION $name row utilization [format %.1f [expr {100.0 * $used / $row_area}]]%"
    }
  }
}

puts "check_plan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
