# Spare cells of a layout, by type and region, free and used
#
# INPUT_DB     database to report (any stage from spares on, or an ECO's result)
# SPARE_RPT    report to write
# SPARE_TABLE  optional: spares.tsv of the spares stage, to find spares that were
#              removed, resized or moved since
# SPARE_REFERENCE_DEF  optional: DEFs of later stages (the legalized spares of
#              the repair stage, the clock tree, routing), to tell legalization
#              apart from later moves
#
# A spare is free while every input sits on a tie net (a net driven by a tie cell)
# and its output drives nothing; otherwise it is used. Groups and regions are
# those of flow/spares_grid.tcl.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $::env(SETUP_DIR)/setup.tcl
read_lef $::setup(tech_lef)
foreach file [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $file
}
read_db $::env(INPUT_DB)
source $flow_dir/scan_trace.tcl
source $flow_dir/spares_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [spare_grid $block]
set far_um 5.0

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Net driven by a tie cell
proc is_tie_net {net} {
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

# Find the spares, the standard cells and the units of each bin
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set spares {}
set cell_count 0
array set bin_units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  incr cell_count
  set name [$inst getName]
  set parsed [spare_parse $name]
  if {[llength $parsed]} {
    lappend spares [list $inst {*}$parsed]
    continue
  }
  set box [$inst getBBox]
  set bin [spare_bin $grid [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr bin_units($bin) [spare_unit $name]
}

# Group centres and their regions
array set group_x {}
array set group_y {}
array set group_n {}
foreach spare $spares {
  lassign $spare inst group
  lassign [$inst getLocation] x y
  set group_x($group) [expr {[info exists group_x($group)] ? $group_x($group) + $x : $x}]
  set group_y($group) [expr {[info exists group_y($group)] ? $group_y($group) + $y : $y}]
  incr group_n($group)
}
array set group_region {}
foreach group [array names group_n] {
  set bin [spare_bin $grid [expr {$group_x($group) / $group_n($group)}] [expr {$group_y($group) / $group_n($group)}]]
  set unit [spare_region_unit [expr {[info exists bin_units($bin)] ? $bin_units($bin) : {}}]]
  set group_region($group) [list r[lindex $bin 0]c[lindex $bin 1] [spare_band $grid [lindex $bin 0]] $unit]
}

# Judge each spare
set rows {}
set spare_area 0.0
set used_list {}
set free_list {}
foreach spare $spares {
  lassign $spare inst group type index
  set master [[$inst getMaster] getName]
  set inputs 0
  set tied 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {[is_tie_net $net]} {
        incr tied
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
  }
  if {$type in {tiehi tielo}} {
    # A tie is used once it drives a cell that is no spare
    set state free
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![llength [spare_parse [[$other getInst] getName]]]} {
            set state used
          }
        }
      }
    }
  } else {
    set state [expr {$tied == $inputs && $loads == 0 ? "free" : "used"}]
  }
  lassign [$inst getLocation] x y
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  lappend rows [list [$inst getName] $group $type $master $state [$inst isDoNotTouch] $x $y $inputs $tied $loads]
  if {$state eq "used"} {
    lappend used_list [list [$inst getName] $master $tied $inputs $loads]
  } else {
    lappend free_list [list [$inst getName] $master [um $x] [um $y]]
  }
}

# Compare with the spares stage and a reference layout
proc read_table {file} {
  set places [dict create]
  set handle [open $file r]
  gets $handle header
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set places [lindex $fields 0] [list [lindex $fields 3] [expr {round([lindex $fields 4] * $::dbu)}] [expr {round([lindex $fields 5] * $::dbu)}]]
  }
  close $handle
  return $places
}
proc read_def_spares {file} {
  set places [dict create]
  set handle [open $file r]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {$inside && [regexp "^\\s*-\\s+(${::spare_prefix}\\S+)\\s+(\\S+).*\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)" $line found name master x y]} {
      dict set places $name [list $master $x $y]
    }
  }
  close $handle
  return $places
}
proc compare_places {label places} {
  global block report far_um dbu
  set missing {}
  set resized {}
  set far {}
  set sum 0.0
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name place} $places {
    lassign $place master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name $master>[[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] now_x now_y
    set distance [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]
    set sum [expr {$sum + $distance}]
    incr count
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
    if {$distance > $far_um} {
      lappend far [format "%s %.2f um" $name $distance]
    }
  }
  set mean [expr {$count ? $sum / $count : 0.0}]
  puts $report [format "%-28s %4d spares, %d removed, %d resized, moved mean %.2f um, worst %.2f um (%s), %d over %.1f um" \
    $label [dict size $places] [llength $missing] [llength $resized] $mean $worst $worst_name [llength $far] $far_um]
  foreach item [concat $missing] {
    puts $report "  removed $item"
  }
  foreach item $resized {
    puts $report "  resized $item"
  }
  foreach item [lrange $far 0 19] {
    puts $report "  moved $item"
  }
  puts "spare_report: $label: [dict size $places] spares, [llength $missing] removed, [llength $resized] resized, worst move [format %.2f $worst] um, [llength $far] over $far_um um"
}

# Trace the scan chains and look for spares in them
set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set seen [dict create]
  while {$net ne "NULL"} {
    lassign [scan_loads $net] scan_inputs ports
    if {[llength $scan_inputs] != 1} {
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      break
    }
    dict set seen [$inst getName] 1
    if {[llength [spare_parse [$inst getName]]]} {
      incr chained
    }
    set net [[$inst findITerm QN] getNet]
  }
}
set on_scan_en 0
foreach row $rows {
  lassign $row name group type
  if {$type eq "sdff" && [clock_source [[[$block findInst $name] findITerm SE] getNet]] eq "scan_en"} {
    incr on_scan_en
  }
}

# Write the report
set report [open $::env(SPARE_RPT) w]
puts $report "Spare cells of $::env(INPUT_DB)"
puts $report ""
set free_count [llength [lsearch -all -index 4 $rows free]]
puts $report [format "spares %d in %d groups, %d free, %d used; %.2f%% of %d standard cells" \
  [llength $rows] [array size group_n] $free_count [expr {[llength $rows] - $free_count}] \
  [expr {$cell_count ? 100.0 * [llength $rows] / $cell_count : 0}] $cell_count]
set core [$block getCoreArea]
puts $report [format "area %.1f um2, %.2f%% of the core" $spare_area [expr {100.0 * $spare_area * $dbu * $dbu / [$core dx] / [$core dy]}]]
puts $report ""
puts $report "By type"
puts $report [format "  %-6s %-22s %6s %6s %6s %10s" type masters total free used dont_touch]
foreach type $::spare_types {
  set of_type [lsearch -all -inline -index 2 $rows $type]
  set masters [lsort -unique [lmap row $of_type {lindex $row 3}]]
  puts $report [format "  %-6s %-22s %6d %6d %6d %10d" $type [join $masters ,] [llength $of_type] \
    [llength [lsearch -all -index 4 $of_type free]] [llength [lsearch -all -index 4 $of_type used]] \
    [llength [lsearch -all -index 5 $of_type 1]]]
}
puts $report [format "  %-6s %-22s %6d %6d %6d %10d" total "" [llength $rows] $free_count [expr {[llength $rows] - $free_count}] \
  [llength [lsearch -all -index 5 $rows 1]]]
puts $report ""
puts $report "By region (bin r<row>c<column> of the group's centre, band 0 south, unit with most cells in the bin)"
puts $report [format "  %-5s %-7s %4s %-12s %5s %5s %5s" group region band unit cells free used]
foreach group [lsort -integer [array names group_n]] {
  lassign $group_region($group) region band unit
  set of_group [lsearch -all -inline -index 1 $rows $group]
  set free_here [llength [lsearch -all -index 4 $of_group free]]
  puts $report [format "  %-5d %-7s %4d %-12s %5d %5d %5d" $group $region $band $unit [llength $of_group] $free_here [expr {[llength $of_group] - $free_here}]]
}
puts $report ""
puts $report "By band"
for {set band 0} {$band < $::spare_band_count} {incr band} {
  set groups 0
  set cells 0
  set free_here 0
  foreach group [array names group_n] {
    if {[lindex $group_region($group) 1] == $band} {
      incr groups
      set of_group [lsearch -all -inline -index 1 $rows $group]
      incr cells [llength $of_group]
      incr free_here [llength [lsearch -all -index 4 $of_group free]]
    }
  }
  puts $report [format "  band %d  groups %2d  cells %4d  free %4d" $band $groups $cells $free_here]
}
puts $report ""
puts $report "By unit of the region"
set units [lsort -unique [lmap group [array names group_n] {lindex $group_region($group) 2}]]
foreach unit $units {
  set groups 0
  set cells 0
  set free_here 0
  foreach group [array names group_n] {
    if {[lindex $group_region($group) 2] eq $unit} {
      incr groups
      set of_group [lsearch -all -inline -index 1 $rows $group]
      incr cells [llength $of_group]
      incr free_here [llength [lsearch -all -index 4 $of_group free]]
    }
  }
  puts $report [format "  %-12s groups %2d  cells %4d  free %4d" $unit $groups $cells $free_here]
}
puts $report ""
puts $report "Since the spares stage"
if {[info exists ::env(SPARE_TABLE)] && [file exists $::env(SPARE_TABLE)]} {
  compare_places "spares stage (unlegalized)" [read_table $::env(SPARE_TABLE)]
} else {
  puts $report "  no table of the spares stage given"
}
if {[info exists ::env(SPARE_REFERENCE_DEF)]} {
  foreach file $::env(SPARE_REFERENCE_DEF) {
    if {[file exists $file]} {
      compare_places "[file tail [file dirname $file]] stage ([file tail $file])" [read_def_spares $file]
    }
  }
}
set lost [expr {[llength [lsearch -all -not -index 2 $rows sdff]] - [llength [lsearch -all -index 5 [lsearch -all -inline -not -index 2 $rows sdff] 1]]}]
puts $report "gates and ties without dont_touch: $lost"
puts $report "spare flops in the $chain_count scan chains: $chained, with SE from scan_en: $on_scan_en"
puts $report ""
puts $report "Used spares (name master tied_inputs/inputs output_loads)"
foreach item $used_list {
  lassign $item name master tied inputs loads
  puts $report "  $name $master $tied/$inputs $loads"
}
puts $report ""
puts $report "Free spares (name master x_um y_um)"
foreach item $free_list {
  puts $report "  [join $item " "]"
}
close $report
puts "spare_report: [llength $rows] spares in [array size group_n] groups, $free_count free, [expr {[llength $rows] - $free_count}] used, $lost gates and ties without dont_touch, $chained in scan chains"
puts "spare_report: written to $::env(SPARE_RPT)"
