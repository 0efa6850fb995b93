# Metal-only ECO on spare cells

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan_trace.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set db [ord::get_db]
set_propagated_clock [all_clocks]

# Refuse a base other than the recorded one
set sha_file $::env(ECO_BASE_SHA)
if {![file exists $sha_file]} {
  error "metal_eco: no recorded base checksum $sha_file"
}
set handle [open $sha_file r]
set recorded [lindex [read $handle] 0]
close $handle
set digest [lindex [exec sha256sum $::env(BASE_DEF)] 0]
if {$digest ne $recorded} {
  error "metal_eco: $::env(BASE_DEF) has checksum $digest, $sha_file records $recorded"
}
puts "metal_eco: base matches $sha_file"

source $::env(PATCH_PLAN)

# Worst slack of the paths through some pins
proc worst_through {delay corner pins} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -through $pins]
  if {![llength $ends]} {
    return NaN
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Record the placement
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Time the base on its own parasitics
read_spef $::env(BASE_SPEF)
set moved_pins [lmap move $eco_moves {get_pins "[lindex $move 0]/[lindex $move 1]"}]
report_checks -path_delay max -corner ss -through $moved_pins -fields {slew cap fanout} > $out_dir/timing_before.rpt
report_checks -path_delay min -corner ff -through $moved_pins >> $out_dir/timing_before.rpt
set before_setup [sta::worst_slack -max -corner ss]
set before_hold [sta::worst_slack -min -corner ff]
set moved_setup [worst_through max ss $moved_pins]
set moved_hold [worst_through min ff $moved_pins]

# Find the free spares
# A spare is free while every input sits on a tie net, so spares that an earlier
# ECO used are passed over.
set tie_masters [list [lindex $::setup(tie_high) 0] [lindex $::setup(tie_low) 0]]
proc tie_net {net} {
  global tie_masters
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
      return 1
    }
  }
  return 0
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match $eco_spare_pattern [$inst getName]] || [[$inst getMaster] getName] in $tie_masters} {
    continue
  }
  set inputs 0
  set tied 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      incr tied [tie_net [$iterm getNet]]
    }
  }
  if {$inputs && $tied == $inputs} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_before [dict map {master insts} $free {llength $insts}]
puts "metal_eco: free spares [dict size $free] masters, [tcl::mathop::+ {*}[dict values $free_before]] cells"

# Place of a net by its base pins
proc net_points {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }
  return $points
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Take the nearest free spare of a master
proc take_spare {master point} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "metal_eco: no free spare $master left"
  }
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# Anchor each patch cell at the pins of its nets
# The moved loads count for the net that they move to. Gates come in the order of
# their drivers, so that the spares already taken pull the next ones near them.
set targets [dict create]
foreach move $eco_moves {
  lassign $move inst_name pin from to
  lassign [[$block findInst $inst_name] getLocation] x y
  dict lappend targets $to [list $x $y]
}
proc anchor {nets} {
  global targets
  set points {}
  foreach net $nets {
    lappend points {*}[net_points $net]
    if {[dict exists $targets $net]} {
      lappend points {*}[dict get $targets $net]
    }
  }
  return $points
}
set all_points {}
foreach gate $eco_gates {
  lappend all_points {*}[anchor [lmap pair [lindex $gate 2] {lindex $pair 1}]]
}

global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Free a spare from its ties
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}

# Move a pin to another net
# Clock gates and tie nets of the base are dont-touch, which blocks any change of
# their pins, so the marks are lifted for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  set held_new [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_new
  $inst setDoNotTouch $held_inst
  touch $net
}

proc plan_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  touch $net
  return $net
}

# Connect the patch gates
set used {}
set patched_insts {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set points [anchor [lmap pair $pins {lindex $pair 1}]]
  if {![llength $points]} {
    set points $all_points
  }
  set inst [take_spare $master [centroid $points]]
  release $inst
  foreach pair $pins {
    lassign $pair pin net_name
    [$inst findITerm $pin] connect [plan_net $net_name]
  }
  lappend used [list $name [$inst getName] $master]
  lappend patched_insts $inst
  puts "metal_eco: $name as [$inst getName] ($master)"
}

# Connect the new registers
# A new register takes the nearest free spare flop to its patch gates, is renamed
# after the register of the new netlist so that both equivalence checks pair it,
# and joins the nearest leaf of the clock nets that its fellow registers use.
set flop_notes {}
foreach flop $eco_flops {
  lassign $flop name master d_net q_net clock_nets
  set points [anchor [list $d_net $q_net]]
  if {![llength $points]} {
    set points $all_points
  }
  set inst [take_spare $master [centroid $points]]
  set spare_name [$inst getName]
  release $inst
  if {![$inst rename $name]} {
    error "metal_eco: cannot rename $spare_name to $name"
  }
  lassign [$inst getLocation] x y

  # Nearest clock leaf by its driver
  set best ""
  foreach net_name $clock_nets {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  reconnect [$inst findITerm CLK] $best
  [$inst findITerm D] connect [plan_net $d_net]
  [$inst findITerm QN] connect [plan_net $q_net]

  # Stitch into the chain at the nearest flop on the same leaf
  # Taking that flop's scan input keeps its hold buffers in front of the new flop,
  # and the short hop after it runs on the same clock leaf.
  set next ""
  foreach iterm [$best getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set scan_net [[$other findITerm SI] getNet]
    if {$scan_net eq "NULL" || [tie_net $scan_net]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $other
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    error "metal_eco: no chain member on [$best getName] for $name"
  }
  set scan_net [[$next findITerm SI] getNet]
  reconnect [$inst findITerm SI] $scan_net
  reconnect [$next findITerm SI] [plan_net $q_net]

  # Nearest scan_en tree net
  set enable ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL" || [tie_net $net]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$enable eq "" || $distance < $enable_distance} {
      set enable $net
      set enable_distance $distance
    }
  }
  reconnect [$inst findITerm SE] $enable
  lappend used [list $name $spare_name $master]
  lappend patched_insts $inst
  lappend flop_notes "$name as $spare_name, clock [$best getName], scan after [$scan_net getName] and before [$next getName], enable [$enable getName]"
  puts "metal_eco: [lindex $flop_notes end]"
}

# Move the loads
set moved_pins [dict create]
foreach move $eco_moves {
  lassign $move inst_name pin from to
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "metal_eco: $inst_name/$pin is not on $from, the plan is stale"
  }
  reconnect $iterm [plan_net $to]
  dict lappend moved_pins $to $iterm
}

# Buffer the patch nets of many loads
# The spare gates are of the weakest size, so a net that takes more than four
# moved loads gets the free spare buffer nearest to those loads in front of them.
set buffer_masters [lsearch -all -inline -glob [dict keys $free] BUF*]
dict for {net_name iterms} $moved_pins {
  if {[llength $iterms] <= 4} {
    continue
  }
  set master ""
  foreach candidate $buffer_masters {
    if {[llength [dict get $free $candidate]]} {
      set master $candidate
      break
    }
  }
  if {$master eq ""} {
    puts "metal_eco: no free spare buffer for $net_name, its [llength $iterms] loads stay on the gate"
    continue
  }
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]
  set inst [take_spare $master [centroid $points]]
  release $inst
  set buffered [plan_net ${net_name}_buffer]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [plan_net $net_name]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  foreach iterm $iterms {
    reconnect $iterm $buffered
  }
  lappend used [list ${net_name}_buffer [$inst getName] $master]
  lappend patched_insts $inst
  puts "metal_eco: [llength $iterms] loads of $net_name behind [$inst getName] ($master)"
}

# Check that no cell was added, moved or resized
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst] ||
      [dict get $placed $inst] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $placed]} {
  error "metal_eco: $changed cells changed in placement or master"
}

# Route the touched nets again
set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "metal_eco: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set route_drc [detailed_route_num_drvs]
puts "metal_eco: detailed route left $route_drc violations"

# Check placement and supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing
drt::check_drc -output_file $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt r]
set drc_count [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "metal_eco: $drc_count routing violations, $antennas antenna violations"

# Write the final database, DEF and netlist
write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
write_verilog -remove_cells [concat $::setup(tap_cell) $fillers] $out_dir/stlb.v

# Follow a net through buffers and inverters to scan inputs and ports
# Repair may put clock-strength inverters on a flop output that a chain also
# uses, so those are followed too.
proc chain_loads {net} {
  set scan_inputs {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $scan_inputs $ports]
}

# Write the scan chains as traced
set chain_file [open $out_dir/chains.rpt w]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set members {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    lassign [chain_loads $net] scan_inputs ports
    if {[llength $scan_inputs] != 1} {
      break
    }
    set member [[lindex $scan_inputs 0] getInst]
    if {$member in $members} {
      error "metal_eco: chain $chain loops at [$member getName]"
    }
    lappend members $member
    set net [[$member findITerm QN] getNet]
  }
  # A chain end may also reach a functional port through the flop's own loads
  if {"scan_out\[$chain\]" ni $ports} {
    error "metal_eco: chain $chain ends at '$ports' after [llength $members] flops"
  }
  set clock [clock_source [[[lindex $members 0] findITerm CLK] getNet]]
  puts $chain_file "chain $chain $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $chain_file

# Extract the wires
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/stlb.spef
read_spef $out_dir/stlb.spef

# Time the functional mode
set setup_wns [sta::worst_slack -max -corner ss]
set setup_tns [sta::total_negative_slack -max -corner ss]
set hold_wns [sta::worst_slack -min -corner ff]
set hold_tns [sta::total_negative_slack -min -corner ff]
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Time the paths through the patch
set patch_pins {}
foreach inst $patched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set moved_pins [lmap move $eco_moves {get_pins "[lindex $move 0]/[lindex $move 1]"}]
report_checks -path_delay max -corner ss -through $moved_pins -fields {slew cap fanout} > $out_dir/timing_after.rpt
report_checks -path_delay min -corner ff -through $moved_pins >> $out_dir/timing_after.rpt
report_checks -path_delay max -corner ss -through $patch_pins -group_path_count 3 -fields {slew cap fanout} >> $out_dir/timing_after.rpt
report_checks -path_delay min -corner ff -through $patch_pins -group_path_count 3 >> $out_dir/timing_after.rpt
set patch_setup [worst_through max ss $patch_pins]
set patch_hold [worst_through min ff $patch_pins]

# Time the shift mode
set ::env(STLB_MODE) shift
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set shift_setup_wns [sta::worst_slack -max -corner ss]
set shift_hold_wns [sta::worst_slack -min -corner ff]
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/shift_hold_paths.rpt

# Write the ECO report
set free_after [dict map {master insts} $free {llength $insts}]
set handle [open $out_dir/eco.rpt w]
puts $handle "Metal ECO"
puts $handle ""
puts $handle [format "%-28s %s" base $::env(BASE_DEF)]
puts $handle [format "%-28s %s" "base checksum" $digest]
puts $handle [format "%-28s %d" "nets rerouted" [llength $rerouted]]
puts $handle [format "%-28s %.1f ps (before %.1f)" "setup WNS at SS" $setup_wns $before_setup]
puts $handle [format "%-28s %.1f ps (before %.1f)" "hold WNS at FF" $hold_wns $before_hold]
puts $handle [format "%-28s %.1f ps (before %.1f through the moved loads)" "setup through the patch" $patch_setup $moved_setup]
puts $handle [format "%-28s %.1f ps (before %.1f through the moved loads)" "hold through the patch" $patch_hold $moved_hold]
puts $handle ""
puts $handle "Spares by master"
puts $handle [format "  %-24s %6s %6s %6s" master free used left]
dict for {master count} $free_before {
  puts $handle [format "  %-24s %6d %6d %6d" $master $count [expr {$count - [dict get $free_after $master]}] [dict get $free_after $master]]
}
puts $handle ""
puts $handle "Patch cells"
foreach item $used {
  lassign $item name spare master
  puts $handle [format "  %-40s %-22s %s" $name $spare $master]
}
puts $handle ""
puts $handle "New registers"
foreach note $flop_notes {
  puts $handle "  $note"
}
puts $handle ""
puts $handle "Moved loads"
foreach move $eco_moves {
  puts $handle "  [lindex $move 0]/[lindex $move 1] from [lindex $move 2] to [lindex $move 3]"
}
puts $handle ""
puts $handle "Rerouted nets"
foreach name [lsort $rerouted] {
  puts $handle "  $name"
}
close $handle

# Write the names for the picture
set handle [open $out_dir/patch_names.tcl w]
puts $handle [list set patch_cells [lmap inst $patched_insts {$inst getName}]]
puts $handle [list set patch_nets [lsort $rerouted]]
close $handle

# Write the stage summary
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && [lsearch -exact $fillers [$master getName]] < 0} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set summary [format "stage metal_eco setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f overflow - drc %d area_um2 %.1f utilization_pct %.1f shift_setup_wns_ps %.1f shift_hold_wns_ps %.1f antennas %d spares_used %d nets_rerouted %d" \
  $setup_wns $setup_tns $hold_wns $hold_tns $drc_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $shift_setup_wns $shift_hold_wns $antennas [llength $used] [llength $rerouted]]
set handle [open $out_dir/summary.rpt w]
puts $handle $summary
close $handle
puts "metal_eco: $summary"

if {$drc_count > 0 || $antennas > 0 || $route_drc > 0} {
  error "metal_eco: $drc_count routing and $antennas antenna violations"
}
puts "metal_eco: written to $out_dir"
