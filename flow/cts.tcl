# Clock tree

source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set db [ord::get_db]

# Take the SRAM clock pins off their clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Hold the clock gates to the L flavour
# The tree builder resizes clock gates and takes SLVT ones too, which the clock
# network must not use, so every gate is set back to L and kept as it is.
set clock_gates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_SL$} $name found size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    puts "cts: [$inst getName] changed from $name to ${size}_ASAP7_75t_L"
  }
  if {[string match ICG* $name]} {
    lappend clock_gates [$inst getName]
  }
}
set_dont_touch [get_cells $clock_gates]

# Build the tree
# Only buffers and inverters of the L and R libraries are offered. The skew bound
# keeps the port registers near the mean arrival, which the tree would otherwise
# trade away for setup slack.
set tree_cells [lsearch -all -inline -not $::setup(clock_cells) ICG*]
set max_skew 35
clock_tree_synthesis -buf_list $tree_cells -max_skew $max_skew
report_cts -out_file $out_dir/cts.rpt

# Take off the model of the tree
# A latency left on a clock-gate pin would stand in for the built tree below it.
if {[llength $gate_clocks]} {
  unset_clock_latency $gate_clocks
}
foreach clock {clk pclk} {
  unset_clock_transition [get_clocks $clock]
}

# Read one clock arrival, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text found early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Average the arrival over the registers of clk
# SRAMs and clock gates are left out, as they are from the port budgets.
proc mean_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Hang each SRAM on the register tree of its own clock net
# Only tree buffers and inverters are followed from the net that fed the SRAM,
# never a clock gate, so that the SRAM keeps exactly the enable it had. The SRAM
# clock pin loads 25 fF, as much as fifty flops, so it gets a strong cell of its
# own on the input net of a leaf driver, an inverter where that net is inverted.
estimate_parasitics -placement
set register_mean [mean_arrival ss]
set index 0
foreach item $srams {
  lassign $item sram net_name
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Find the leaf drivers and the polarity at their inputs
  set root [$block findNet $net_name]
  set pending [list [list $root "" 0 0]]
  set leaves {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver input_inverted inverted
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[lsearch -exact $tree_cells $cell] >= 0} {
        lappend pending [list [[$load findITerm Y] getNet] $load $inverted [expr {$inverted ^ [string match *INV* $cell]}]]
      } else {
        set has_sink 1
      }
    }
    if {$has_sink && $driver ne ""} {
      lappend leaves [list $driver $input_inverted]
    }
  }
  if {![llength $leaves]} {
    $pin connect $root
    puts "cts: [$sram getName] has no tree behind $net_name and goes back on it"
    continue
  }

  # Pick a leaf driver near the pin and near the mean latency
  # Leaves differ by a whole stage where some sit behind leaf clock gates, so the
  # leaf is chosen by its own output arrival, at 1 ps for each micron away.
  set best ""
  set best_cost 0
  foreach leaf $leaves {
    set driver [lindex $leaf 0]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [clock_arrival [get_pins [$driver getName]/Y] ss]
    if {$arrival eq ""} {
      set arrival $register_mean
    }
    set cost [expr {abs($arrival - $register_mean) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_distance $distance
    }
  }
  lassign $best driver input_inverted
  if {$input_inverted} {
    set master [$db findMaster CKINVDCx10_ASAP7_75t_L]
  } else {
    set master [$db findMaster BUFx12f_ASAP7_75t_L]
  }

  # Drive the SRAM from the leaf driver's input net
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the cell just outside the pin edge
  set box [$sram getBBox]
  set offset [expr {3 * $dbu}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$master getName] beside [$driver getName], [format %.1f $best_distance] um away"
  incr index
}
global_connect

# Keep the clock network out of repair
# Repair may size any cell into SLVT, which the clock network must not use.
set clock_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_insts [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells [lsort -unique $clock_insts]]
puts "cts: [llength [lsort -unique $clock_insts]] clock cells kept as they are"

# Read the constraints again
# Port budgets are taken from the mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable for repair
# Functional mode holds scan_en low, which hides the shift paths from hold repair.
unset_case_analysis [get_ports scan_en]
set ::scan_enable_free 1

# Repair setup, then hold at both corners
# A tile may aim the tree stage above the common target (::clock_tree_target).
set tree_target [expr {[info exists ::clock_tree_target] ? $::clock_tree_target : $::setup_target}]
estimate_parasitics -placement
follow_port_budgets
repair_timing -setup -setup_margin $tree_target
set hold_margin 25
repair_timing -hold -hold_margin $hold_margin -setup_margin $tree_target
if {[info exists ::recover_to_target] && $::recover_to_target} {
  repair_timing -recover_power 100 -setup_margin $tree_target
}
detailed_placement

# Repair what legalization moved
estimate_parasitics -placement
follow_port_budgets
repair_timing -setup -setup_margin $tree_target
repair_timing -hold -hold_margin $hold_margin -setup_margin $tree_target
detailed_placement
check_placement -verbose
global_connect

# Write the clock reports
report_clock_skew -setup > $out_dir/clock_skew.rpt
report_clock_skew -hold >> $out_dir/clock_skew.rpt
report_clock_latency > $out_dir/clock_latency.rpt

# Collect the clock pins of the port registers
set port_inputs [get_ports {l1i_req_valid l1i_req_data[*] l1d_req_valid l1d_req_data[*] ptw_req_ready ptw_rsp_valid ptw_rsp_data[*]}]
set port_outputs [get_ports {l1i_req_ready l1i_rsp_valid l1i_rsp_data[*] l1d_req_ready l1d_rsp_valid l1d_rsp_data[*] ptw_req_valid ptw_req_data[*] ptw_rsp_ready}]
set port_pins [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  set inst [$pin instance]
  if {$inst eq "" || ![get_property $inst is_sequential]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $inst] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set port_pins [get_full_name $pin] $pin
  }
}

# Compare the port registers with the mean over all registers
# The mean is taken over every rising-edge register of clk, SRAMs and clock gates
# left out, as the port budgets are. The SRAMs are listed last, outside the limit.
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]
set report [open $out_dir/port_arrival.rpt w]
puts $report [format "%-60s %10s %10s %10s %10s" register ss_ps ss_off_ps ff_ps ff_off_ps]
set worst_offset 0.0
foreach corner {ss ff} {
  set mean($corner) [mean_arrival $corner]
}
foreach name [lsort [dict keys $port_pins]] {
  set pin [dict get $port_pins $name]
  set row [list $name]
  foreach corner {ss ff} {
    set arrival [clock_arrival $pin $corner]
    set offset [expr {$arrival - $mean($corner)}]
    set worst_offset [expr {max($worst_offset, abs($offset))}]
    lappend row $arrival $offset
  }
  puts $report [format "%-60s %10.1f %10.1f %10.1f %10.1f" {*}$row]
}
foreach item $srams {
  set pin [get_pins [[lindex $item 0] getName]/clk]
  set row [list [get_full_name $pin]]
  foreach corner {ss ff} {
    set arrival [clock_arrival $pin $corner]
    lappend row $arrival [expr {$arrival - $mean($corner)}]
  }
  puts $report [format "%-60s %10.1f %10.1f %10.1f %10.1f" {*}$row]
}
puts $report ""
puts $report "mean_arrival_ss_ps [format %.1f $mean(ss)]"
puts $report "mean_arrival_ff_ps [format %.1f $mean(ff)]"
puts $report "port_registers [dict size $port_pins]"
puts $report "worst_offset_ps [format %.1f $worst_offset]"
puts $report "limit_ps [format %.1f $limit]"
close $report
puts "cts: [dict size $port_pins] port registers, worst offset from the mean [format %.1f $worst_offset] ps (limit [format %.1f $limit])"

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
set summary [format "stage cts setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f overflow - drc - area_um2 %.1f utilization_pct %.1f port_offset_ps %.1f" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff] \
  $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $worst_offset]
set handle [open $out_dir/summary.rpt w]
puts $handle $summary
close $handle
puts "cts: $summary"

# Write the worst paths
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/hold_paths.rpt

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
puts "cts: written to $out_dir"
