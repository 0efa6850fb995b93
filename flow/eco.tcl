# Timing ECO on the routed design

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]

# Repair hold under 15 ps as well
# A chip top reads hold 4 to 6 ps worse inside a block than the block alone, and
# sign-off read hold at FF up to 3 ps worse than this extraction. Five layouts
# signed off at 9 to 15 ps with a floor of 5, so the floor is 15 and repair aims
# at 20 (runs/r06-estimates.rst).
set hold_floor 15.0
set hold_margin 20

# Free the scan enable for repair
# Functional mode holds scan_en low, which hides the shift paths from hold repair.
unset_case_analysis [get_ports scan_en]
set ::scan_enable_free 1

# Keep the routed design as it came
# Extraction drops the router's patches, so the database is written first and
# written again only after the ECO has been routed.
write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def

# Time the extracted wires
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/stlb.spef
read_spef $out_dir/stlb.spef
follow_port_budgets
set setup_wns [sta::worst_slack -max -corner ss]
set hold_wns [sta::worst_slack -min -corner ff]
puts "eco: start setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
set report [open $out_dir/rounds.rpt w]
puts $report [format "%-6s %10s %10s %10s %6s" round setup_ps hold_ps cells drc]
puts $report [format "%-6s %10.1f %10.1f %10d %6s" start $setup_wns $hold_wns [llength [$block getInsts]] -]

# Repair and route the touched nets
# Setup repair keeps logic and pin order, so that few nets change, and hold
# repair follows. Cells that repair left alone are locked while new and resized
# ones are legalized, and every net that gained, lost or moved a pin loses its
# wires, which the router would otherwise keep as they stood.
set rounds 2
set drc_count 0
for {set round 1} {$round <= $rounds && ($setup_wns < 0 || $hold_wns < $hold_floor)} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
  }

  # Keep the setup slack that the route left, up to the target
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {min($::setup_target, max($setup_wns, 0.0))}]

  # Legalize the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Clear the wires of the touched nets
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round touched [dict size $touched] nets"

  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
  write_db $out_dir/stlb.odb
  write_def $out_dir/stlb.def

  # Time the new wires
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/stlb.spef
  read_spef $out_dir/stlb.spef
  follow_port_budgets
  set setup_wns [sta::worst_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  puts $report [format "%-6s %10.1f %10.1f %10d %6d" $round $setup_wns $hold_wns [llength [$block getInsts]] $drc_count]
  puts "eco: round $round setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, $drc_count violations"
}
close $report

# Write the stage summary
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set summary [format "stage eco setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f overflow - drc %d area_um2 %.1f utilization_pct %.1f" \
  $setup_wns [sta::total_negative_slack -max -corner ss] \
  $hold_wns [sta::total_negative_slack -min -corner ff] \
  $drc_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set handle [open $out_dir/summary.rpt w]
puts $handle $summary
close $handle
puts "eco: $summary"

# Write the worst paths
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/hold_paths.rpt

if {$drc_count > 0} {
  error "eco: $drc_count routing violations left, see $out_dir/drc.rpt"
}
puts "eco: written to $out_dir"
