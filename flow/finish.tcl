# Finishing

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fillers only, since decap cells placed after routing can break spacing
# to the wires. Each threshold flavour needs its own, to continue the implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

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
puts "finish: $drc_count routing violations, $antennas antenna violations"

# Write the final database, DEF and netlist
# Both layouts are written before extraction, which drops the router's patches.
write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
write_verilog -remove_cells [concat $::setup(tap_cell) $fillers] $out_dir/stlb.v

# Extract the wires
# The kit has one set of extraction rules, so one SPEF serves every corner.
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/stlb.spef
read_spef $out_dir/stlb.spef
follow_port_budgets

# Time the functional mode
set setup_wns [sta::worst_slack -max -corner ss]
set setup_tns [sta::total_negative_slack -max -corner ss]
set hold_wns [sta::worst_slack -min -corner ff]
set hold_tns [sta::total_negative_slack -min -corner ff]

# Write the worst paths and clock skew
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_skew -setup > $out_dir/clock_skew.rpt
report_clock_skew -hold >> $out_dir/clock_skew.rpt

# Time the shift mode
set ::env(STLB_MODE) shift
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set shift_setup_wns [sta::worst_slack -max -corner ss]
set shift_hold_wns [sta::worst_slack -min -corner ff]
report_checks -path_delay min -corner ff -group_path_count 3 > $out_dir/shift_hold_paths.rpt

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
set summary [format "stage finish setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f overflow - drc %d area_um2 %.1f utilization_pct %.1f shift_setup_wns_ps %.1f shift_hold_wns_ps %.1f antennas %d" \
  $setup_wns $setup_tns $hold_wns $hold_tns $drc_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $shift_setup_wns $shift_hold_wns $antennas]
set handle [open $out_dir/summary.rpt w]
puts $handle $summary
close $handle
puts "finish: $summary"

if {$drc_count > 0 || $antennas > 0} {
  error "finish: $drc_count routing and $antennas antenna violations"
}
puts "finish: written to $out_dir"
