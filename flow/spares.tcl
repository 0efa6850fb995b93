# Spare cells for metal-only ECOs

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spares_grid.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set db [ord::get_db]

# Group composition
# A patch of this RTL maps mostly to polarity fixes and enable or select terms:
# inverters first, NAND and NOR pairs for the terms, AOI21 and OAI21 for the
# and-or of an enable or a two-way select, one XOR for a parity or compare bit,
# buffers to drive a wire across a channel and two scan flops for a new state or
# pipeline bit. Each group has its own TIEHI and TIELO, so that 21 cells make a
# group.
set composition {inv 4 nand 3 nor 3 aoi 2 oai 2 xor 1 buf 2 sdff 2 tiehi 1 tielo 1}
set cells_per_group 0
foreach {type count} $composition {
  incr cells_per_group $count
}

# Spares are 1% of the standard cells of the placed design
set spare_share 0.01

# Bins fuller than this are channels or clusters with no room to spare
# Global placement (flow/place.tcl) spreads the cells to a density of 0.62 of the
# rows, so most bins with logic read 0.55 to 0.63, and a bin above 0.64 is one
# that the placer could not spread to its target.
set density_limit 0.64

# Half the groups are spread evenly over the row bands, the other half go to the
# bins with the most control cells.
set even_share 0.5

# Control cells
# The units that decide (register file, lookup pipeline, miss and prefetch queues,
# walker and APB bridge) hold most of the state machines, valid bits, pointers and
# counters that a function change touches. Their wide registers (32 bits and over:
# queue entries, keys, translations, request words and data) and the array,
# buffer, predictor and port units are data paths. A control cell is a cell of a
# control unit that is not a flop of such a wide register.
set control_units {u_regs u_lookup u_missq u_pfq u_walk u_apb}
set wide_register_bits 32

# Rows of the cluster that a group forms, at most this wide
set cluster_width 3.0

# Count the standard cells and their masters
proc flavour_of {name} {
  if {[regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name found base flavour]} {
    return [list $base $flavour]
  }
  return [list $name ""]
}
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_count 0
set flavours [dict create]
set bases [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  if {[llength [spare_parse [$inst getName]]]} {
    error "spares: the input database already holds [$inst getName]"
  }
  incr cell_count
  lassign [flavour_of [$master getName]] base flavour
  dict incr flavours $flavour
  dict incr bases $base
  if {[regexp {^(SDF|DFF)} $base]} {
    set stem [regsub -all {\\?\[[^]]*\\?\]} [regsub {\$.*$} [$inst getName] ""] ""]
    dict incr registers $stem
  }
}

# Take the flavour that most cells use
set flavour ""
set most 0
dict for {name count} $flavours {
  if {$count > $most} {
    set flavour $name
    set most $count
  }
}
puts "spares: $cell_count standard cells, [format %.1f [expr {100.0 * $most / $cell_count}]]% of them $flavour"

# Take for each type the size that the design uses most
# Sizes that synthesis and repair may not use are passed by, except for the scan
# flop, all of whose sizes are held from repair, and the ties. A type that the
# design does not use takes the smallest usable size of its family.
set masters [dict create]
foreach type $::spare_types {
  set pattern $::spare_family($type)
  set best ""
  set best_count 0
  dict for {base count} $bases {
    if {![regexp $pattern $base]} {
      continue
    }
    set name ${base}_ASAP7_75t_$flavour
    if {[$db findMaster $name] eq "NULL"} {
      continue
    }
    if {$type ni {sdff tiehi tielo} && $name in $::setup(dont_use)} {
      continue
    }
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    set width 0
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        lassign [flavour_of [$master getName]] base master_flavour
        if {$master_flavour eq $flavour && [regexp $pattern $base] && [$master getName] ni $::setup(dont_use)
            && ($best eq "" || [$master getWidth] < $width)} {
          set best [$master getName]
          set width [$master getWidth]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no cell of type $type ($pattern) in flavour $flavour"
  }
  dict set masters $type [$db findMaster $best]
  puts "spares: $type as $best, used $best_count times in the design"
}

# Size the spares
set target [expr {round($spare_share * $cell_count)}]
set group_count [expr {max(1, round(double($target) / $cells_per_group))}]
puts "spares: $group_count groups of $cells_per_group cells for a target of $target"

# Find the halo around the macros
# The taps cut the rows a halo away from each macro, so the halo is read as the
# gap between a macro and the nearest row beside it (across) and above or below
# it (along).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_x ""
set halo_y ""
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      foreach gap [list [expr {[$box xMin] - [$row_box xMax]}] [expr {[$row_box xMin] - [$box xMax]}]] {
        if {$gap >= 0 && ($halo_x eq "" || $gap < $halo_x)} {
          set halo_x $gap
        }
      }
    }
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
      foreach gap [list [expr {[$box yMin] - [$row_box yMax]}] [expr {[$row_box yMin] - [$box yMax]}]] {
        if {$gap >= 0 && ($halo_y eq "" || $gap < $halo_y)} {
          set halo_y $gap
        }
      }
    }
  }
}
if {$halo_x eq "" || $halo_y eq ""} {
  error "spares: no row beside a macro, so the halo cannot be read"
}
puts "spares: [llength $macros] macros, rows kept [format %.3f [expr {$halo_x / double($dbu)}]] um across and [format %.3f [expr {$halo_y / double($dbu)}]] um along"

# Keep-outs: each macro with its halo, and the placement blockages
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut the core into bins and tiles
# Each bin holds three by three tiles, and a group goes into its emptiest tile.
set grid [spare_grid $block]
lassign $grid core_x0 core_y0 core_x1 core_y1 columns rows
set tiles 3
set tile_columns [expr {$columns * $tiles}]
set tile_rows [expr {$rows * $tiles}]
set tile_grid [list $core_x0 $core_y0 $core_x1 $core_y1 $tile_columns $tile_rows]
array set tile_row_area {}
array set tile_cell_area {}
array set bin_cells {}
array set bin_control {}
array set bin_units {}
for {set r 0} {$r < $tile_rows} {incr r} {
  for {set c 0} {$c < $tile_columns} {incr c} {
    set tile_row_area($r,$c) 0.0
    set tile_cell_area($r,$c) 0.0
  }
}

# Row area of each tile
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [spare_bin $tile_grid [$box xMin] $y] r first
  lassign [spare_bin $tile_grid [expr {[$box xMax] - 1}] $y] r last
  for {set c $first} {$c <= $last} {incr c} {
    lassign [spare_bin_box $tile_grid $r $c] x0 y0 x1 y1
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} {
      set tile_row_area($r,$c) [expr {$tile_row_area($r,$c) + double($overlap) * [$box dy]}]
    }
  }
}

# Cell area, control cells and units of each tile and bin
proc is_control {name} {
  global control_units registers wide_register_bits
  if {[spare_unit $name] ni $control_units} {
    return 0
  }
  set stem [regsub -all {\\?\[[^]]*\\?\]} [regsub {\$.*$} $name ""] ""]
  if {[dict exists $registers $stem] && [dict get $registers $stem] >= $wide_register_bits} {
    return 0
  }
  return 1
}
set control_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [spare_bin $tile_grid $x $y] r c
  set tile_cell_area($r,$c) [expr {$tile_cell_area($r,$c) + double([$box dx]) * [$box dy]}]
  if {[$master getType] in $physical_types} {
    continue
  }
  set bin [list [expr {$r / $tiles}] [expr {$c / $tiles}]]
  incr bin_cells($bin)
  set name [$inst getName]
  dict incr bin_units($bin) [spare_unit $name]
  if {[is_control $name]} {
    incr bin_control($bin)
    incr control_total
  }
}
puts "spares: $control_total control cells of $cell_count"

# Judge each bin
set eligible {}
set skipped [dict create keepout 0 rows 0 full 0]
array set bin_density {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set bin [list $row $column]
    lassign [spare_bin_box $grid $row $column] x0 y0 x1 y1
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx0 < $x1 && $kx1 > $x0 && $ky0 < $y1 && $ky1 > $y0} {
        set blocked 1
        break
      }
    }
    set row_area 0.0
    set cell_area 0.0
    for {set r [expr {$row * $tiles}]} {$r < ($row + 1) * $tiles} {incr r} {
      for {set c [expr {$column * $tiles}]} {$c < ($column + 1) * $tiles} {incr c} {
        set row_area [expr {$row_area + $tile_row_area($r,$c)}]
        set cell_area [expr {$cell_area + $tile_cell_area($r,$c)}]
      }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
    set bin_density($bin) $density
    if {$blocked} {
      dict incr skipped keepout
    } elseif {$row_area < 0.9 * ($x1 - $x0) * ($y1 - $y0)} {
      dict incr skipped rows
    } elseif {$density > $density_limit} {
      dict incr skipped full
    } else {
      lappend eligible $bin
    }
    if {![info exists bin_control($bin)]} {
      set bin_control($bin) 0
      set bin_cells($bin) 0
      set bin_units($bin) {}
    }
  }
}
puts "spares: [expr {$rows * $columns}] bins of $rows rows and $columns columns, [llength $eligible] free, skipped [dict get $skipped keepout] at macros and blockages, [dict get $skipped rows] short of rows, [dict get $skipped full] above density $density_limit"
if {[llength $eligible] < $group_count} {
  error "spares: [llength $eligible] free bins for $group_count groups"
}

# Spread the even share over the row bands
# Each band takes the same number of groups, at even steps along its free bins.
# A band with too few free bins leaves its groups to the control share.
set chosen {}
set even_total [expr {int(round($group_count * $even_share))}]
set per_band [expr {$even_total / $::spare_band_count}]
set even_total [expr {$per_band * $::spare_band_count}]
for {set band 0} {$band < $::spare_band_count} {incr band} {
  set band_bins {}
  foreach bin $eligible {
    if {[spare_band $grid [lindex $bin 0]] == $band} {
      lappend band_bins $bin
    }
  }
  set band_bins [lsort -integer -index 1 [lsort -integer -index 0 $band_bins]]
  set take [expr {min($per_band, [llength $band_bins])}]
  for {set k 0} {$k < $take} {incr k} {
    lappend chosen [lindex $band_bins [expr {int(($k + 0.5) * [llength $band_bins] / $take)}]]
  }
}

set picks [dict create]
foreach bin $chosen {
  dict set picks $bin even
}

# Give the rest to the control logic
# Each band takes a share of the rest in proportion to the control cells in its
# free bins (largest remainders first), and inside a band the bins with the most
# control cells take them. A first pass keeps a free bin between groups, so that
# a share spreads over its band's control logic rather than piling up in one
# corner; a second pass, and then the other bands, fill up what is left.
proc next_to_chosen {bin} {
  global chosen
  lassign $bin row column
  foreach other $chosen {
    if {abs([lindex $other 0] - $row) <= 1 && abs([lindex $other 1] - $column) <= 1} {
      return 1
    }
  }
  return 0
}
proc take_control {bins count} {
  global chosen picks bin_control
  set ranked {}
  foreach bin $bins {
    if {$bin ni $chosen} {
      lappend ranked [list $bin_control($bin) $bin]
    }
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set taken 0
  foreach pass {apart any} {
    foreach item $ranked {
      set bin [lindex $item 1]
      if {$taken >= $count} {
        return $taken
      }
      if {$bin in $chosen || ($pass eq "apart" && [next_to_chosen $bin])} {
        continue
      }
      lappend chosen $bin
      dict set picks $bin control
      incr taken
    }
  }
  return $taken
}
set rest [expr {$group_count - [llength $chosen]}]
set band_control [dict create]
set free_control 0
for {set band 0} {$band < $::spare_band_count} {incr band} {
  dict set band_control $band 0
}
foreach bin $eligible {
  dict incr band_control [spare_band $grid [lindex $bin 0]] $bin_control($bin)
  incr free_control $bin_control($bin)
}
set shares {}
set given 0
dict for {band control} $band_control {
  set exact [expr {$free_control > 0 ? double($rest) * $control / $free_control : double($rest) / $::spare_band_count}]
  dict set band_share $band [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend shares [list $band [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $rest} {
    break
  }
  dict incr band_share [lindex $item 0]
  incr given
}
dict for {band share} $band_share {
  set band_bins {}
  foreach bin $eligible {
    if {[spare_band $grid [lindex $bin 0]] == $band} {
      lappend band_bins $bin
    }
  }
  take_control $band_bins $share
}
take_control $eligible [expr {$group_count - [llength $chosen]}]
set chosen [lsort -integer -index 1 [lsort -integer -index 0 $chosen]]

# Row of the core at a height, with its orientation
proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return ""
}

# Make one group in a bin
# The cells stand side by side in rows of at most the cluster width, centred on
# the emptiest tile of the bin, with the ties in the middle rows. Legalization in
# the repair stage puts them on sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spares {}
set table [open $out_dir/spares.tsv w]
puts $table [join {name group type master x_um y_um row column band unit} \t]
set group 0
foreach bin $chosen {
  lassign $bin row column
  # Emptiest tile of the bin by cell area over row area
  set best ""
  for {set r [expr {$row * $tiles}]} {$r < ($row + 1) * $tiles} {incr r} {
    for {set c [expr {$column * $tiles}]} {$c < ($column + 1) * $tiles} {incr c} {
      if {$tile_row_area($r,$c) <= 0} {
        continue
      }
      set fill [expr {$tile_cell_area($r,$c) / $tile_row_area($r,$c)}]
      if {$best eq "" || $fill < $best_fill} {
        set best [list $r $c]
        set best_fill $fill
      }
    }
  }
  lassign [spare_bin_box $tile_grid {*}$best] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]

  # Create the ties and cells in the order they are laid out
  set order {}
  foreach {type count} $composition {
    for {set k 0} {$k < $count} {incr k} {
      lappend order [list $type $k]
    }
  }
  set middle [expr {[llength $order] / 2}]
  set ties [lsearch -all -inline -regexp $order {^tie}]
  set order [lsearch -all -inline -not -regexp $order {^tie}]
  set order [linsert $order $middle {*}$ties]
  set members {}
  foreach item $order {
    lassign $item type k
    set inst [odb::dbInst_create $block [dict get $masters $type] ${::spare_prefix}${group}_$type$k]
    lappend members [list $type $inst]
  }

  # Lay the group out in rows
  set lines {{}}
  set width 0
  foreach member $members {
    set cell_width [[[lindex $member 1] getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $cluster_width * $dbu} {
      lappend lines {}
      set width 0
    }
    lset lines end [concat [lindex $lines end] [list $member]]
    incr width $cell_width
  }
  set first_y [expr {$core_y0 + (($centre_y - $core_y0) / $row_height - [llength $lines] / 2) * $row_height}]
  set first_y [expr {max($core_y0, min($first_y, $core_y1 - [llength $lines] * $row_height))}]
  set line_index 0
  foreach line $lines {
    set width 0
    foreach member $line {
      incr width [[[lindex $member 1] getMaster] getWidth]
    }
    set x [expr {$core_x0 + (($centre_x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set x [expr {max($core_x0, min($x, $core_x1 - $width))}]
    set y [expr {$first_y + $line_index * $row_height}]
    set core_row [row_at $x $y]
    if {$core_row eq ""} {
      error "spares: group $group has no row at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    foreach member $line {
      set inst [lindex $member 1]
      $inst setOrient [$core_row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr line_index
  }

  # Tie every input
  set low [odb::dbNet_create $block ${::spare_prefix}${group}_lo]
  set high [odb::dbNet_create $block ${::spare_prefix}${group}_hi]
  foreach member $members {
    lassign $member type inst
    if {$type eq "tielo"} {
      [$inst findITerm [lindex $::setup(tie_low) 1]] connect $low
      continue
    }
    if {$type eq "tiehi"} {
      [$inst findITerm [lindex $::setup(tie_high) 1]] connect $high
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set to_high 0
      if {[info exists ::spare_tie_high($type)]} {
        foreach pattern $::spare_tie_high($type) {
          if {[string match $pattern $pin]} {
            set to_high 1
          }
        }
      }
      $iterm connect [expr {$to_high ? $high : $low}]
    }
  }

  # Record the group
  set unit [spare_region_unit $bin_units($bin)]
  foreach member $members {
    lassign $member type inst
    lassign [$inst getLocation] x y
    lappend spares [list [$inst getName] $group $type [[$inst getMaster] getName] $x $y $row $column [spare_band $grid $row] $unit]
    puts $table [join [list [$inst getName] $group $type [[$inst getMaster] getName] \
      [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
      $row $column [spare_band $grid $row] $unit] \t]
  }
  set group_info($group) [list $bin $unit [format %.3f [expr {$centre_x / double($dbu)}]] [format %.3f [expr {$centre_y / double($dbu)}]] [llength $lines]]
  incr group
}
close $table

# Keep the gates and ties as they are
# The spare flops stay free: the clock tree builder stops on a dont-touch flop
# (ODB-0370). The tie nets are kept too, so that repair neither buffers nor splits
# them.
set kept {}
set free {}
foreach spare $spares {
  lassign $spare name group type
  if {$type eq "sdff"} {
    lappend free $name
  } else {
    lappend kept $name
  }
}
set_dont_touch [get_cells $kept]
set tie_nets {}
for {set g 0} {$g < $group_count} {incr g} {
  lappend tie_nets ${::spare_prefix}${g}_lo ${::spare_prefix}${g}_hi
}
set_dont_touch [get_nets $tie_nets]
global_connect
puts "spares: [llength $spares] spares in $group_count groups, [llength $kept] kept, [llength $free] flops free"

# Check that no spare is on a scan chain or on scan_en
set on_chains 0
foreach name $free {
  set inst [$block findInst $name]
  foreach pin {SI SE CLK D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match ${::spare_prefix}*_lo [$net getName]]} {
      incr on_chains
    }
  }
  if {[[$inst findITerm QN] getNet] ne "NULL"} {
    incr on_chains
  }
}
if {$on_chains} {
  error "spares: $on_chains spare flop pins are off their ties"
}

# Report
set report [open $out_dir/spares.rpt w]
puts $report "Spare cells"
puts $report ""
puts $report "standard cells counted        $cell_count (placed, without taps and macros)"
puts $report "flavour                       $flavour ([format %.1f [expr {100.0 * [dict get $flavours $flavour] / $cell_count}]]% of the cells)"
puts $report "target                        $target (share $spare_share)"
puts $report "groups                        $group_count of $cells_per_group cells"
puts $report "spares                        [llength $spares] ([format %.2f [expr {100.0 * [llength $spares] / $cell_count}]]% of the cells)"
puts $report "composition                   $composition"
puts $report "tied high                     [array get ::spare_tie_high], every other input low"
puts $report "macro halo read from rows     [format %.3f [expr {$halo_x / double($dbu)}]] um across, [format %.3f [expr {$halo_y / double($dbu)}]] um along"
puts $report "bins                          $rows rows x $columns columns, [llength $eligible] free, skipped: $skipped (density limit $density_limit)"
puts $report "control cells                 $control_total in $control_units, without registers of $wide_register_bits bits or more"
puts $report ""
puts $report "Masters"
dict for {type master} $masters {
  set base [lindex [flavour_of [$master getName]] 0]
  puts $report [format "  %-6s %-24s used %5d times in the design" $type [$master getName] [expr {[dict exists $bases $base] ? [dict get $bases $base] : 0}]]
}
puts $report ""
puts $report "By type"
foreach type $::spare_types {
  puts $report [format "  %-6s %4d" $type [llength [lsearch -all -index 2 $spares $type]]]
}
puts $report [format "  %-6s %4d" total [llength $spares]]
puts $report ""
puts $report "Groups (region = bin r<row>c<column>, band, unit with most cells in the bin; pick: even share or control share)"
puts $report [format "  %-5s %-7s %4s %-12s %-8s %8s %8s %5s %8s %7s %5s" group region band unit pick x_um y_um rows control density cells]
for {set g 0} {$g < $group_count} {incr g} {
  lassign $group_info($g) bin unit x y lines
  lassign $bin row column
  puts $report [format "  %-5d %-7s %4d %-12s %-8s %8s %8s %5d %8d %7.2f %5d" $g r${row}c$column [spare_band $grid $row] $unit [dict get $picks $bin] $x $y $lines \
    $bin_control($bin) $bin_density($bin) [llength [lsearch -all -index 1 $spares $g]]]
}
puts $report ""
puts $report "By band (band 0 south)"
set eligible_control 0
foreach bin $eligible {
  incr eligible_control $bin_control($bin)
}
for {set band 0} {$band < $::spare_band_count} {incr band} {
  set groups 0
  set control 0
  foreach g [array names group_info] {
    if {[spare_band $grid [lindex $group_info($g) 0 0]] == $band} {
      incr groups
    }
  }
  foreach bin $eligible {
    if {[spare_band $grid [lindex $bin 0]] == $band} {
      incr control $bin_control($bin)
    }
  }
  puts $report [format "  band %d  groups %2d  control cells in free bins %5d (%4.1f%%)" $band $groups $control [expr {100.0 * $control / max(1, $eligible_control)}]]
}
puts $report ""
puts $report "By unit of the bin"
set by_unit [dict create]
foreach g [array names group_info] {
  dict incr by_unit [lindex $group_info($g) 1]
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "  %-12s groups %2d" $unit [dict get $by_unit $unit]]
}
set chosen_control 0
foreach bin $chosen {
  incr chosen_control $bin_control($bin)
}
puts $report ""
puts $report [format "Control cells per group bin %.0f, per free bin %.0f" \
  [expr {double($chosen_control) / [llength $chosen]}] [expr {double($eligible_control) / [llength $eligible]}]]

# Map of the bins, north at the top: density in percent, "--" at macros and
# blockages, the group number in brackets where a group went
puts $report ""
puts $report "Bin map (north up; density %, -- keep-out, \[N\] group N)"
set group_of [dict create]
for {set g 0} {$g < $group_count} {incr g} {
  dict set group_of [lindex $group_info($g) 0] $g
}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "  r%-2d" $row]
  for {set column 0} {$column < $columns} {incr column} {
    set bin [list $row $column]
    if {[dict exists $group_of $bin]} {
      append line [format " \[%2d\]" [dict get $group_of $bin]]
    } elseif {$bin ni $eligible} {
      append line "   --"
    } else {
      append line [format "  %3.0f" [expr {100.0 * $bin_density($bin)}]]
    }
  }
  puts $report $line
}
set line "     "
for {set column 0} {$column < $columns} {incr column} {
  append line [format "  c%-2d" $column]
}
puts $report $line
close $report

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
puts "spares: written to $out_dir"
