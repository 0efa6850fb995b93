# Spare cell names, types and regions
# Shared by the spares stage (flow/spares.tcl) and the spare report
# (scripts/spare_report.tcl), so that both name and place the spares alike.
# Every spare is spare_g<N>_<type><k>: group N, a type below, k counting from 0
# within the group. Types carry no digits, so the name splits unambiguously.

set ::spare_prefix spare_g

# Type of each spare, its cell family and the inputs tied high
# Each input sits at the gate's non-controlling value for its first use, so that
# an ECO rewires only the pins it uses: the NAND's inputs and the OAI's B go to
# the group's TIEHI (a NAND with one input high is an inverter, an OAI with B high
# a NOR), every other input to its TIELO (the NOR, AOI, XOR, inverter and buffer
# then need nothing more, and the AOI's A pair low frees B as an inverter). The
# spare flops take CLK, D, SI and SE low.
set ::spare_types {inv nand nor aoi oai xor buf sdff tiehi tielo}
array set ::spare_family {
  inv   {^INVx[0-9]+$}
  nand  {^NAND2x[0-9]+$}
  nor   {^NOR2x[0-9]+$}
  aoi   {^AOI21x[0-9]+$}
  oai   {^OAI21x[0-9]+$}
  xor   {^XOR2x[0-9]+$}
  buf   {^BUFx[0-9]+f?$}
  sdff  {^SDFHx[0-9]+$}
  tiehi {^TIEHIx[0-9]+$}
  tielo {^TIELOx[0-9]+$}
}
array set ::spare_tie_high {
  nand {*}
  oai  {B}
}

# Split a spare's name into group, type and index; empty if it is no spare
proc spare_parse {name} {
  if {[regexp "^${::spare_prefix}(\\d+)_(\[a-z\]+)(\\d+)\$" $name found group type index]
      && $type in $::spare_types} {
    return [list $group $type $index]
  }
  return {}
}

# Region grid
# The core is cut into bins of about 10 um, and the bins into six row bands from
# south (band 0) to north. A region is named by its bin, r<row>c<column>.
set ::spare_bin_um 10.0
set ::spare_band_count 6

proc spare_grid {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / double($dbu) / $::spare_bin_um))}]
  set rows [expr {max(1, round([$core dy] / double($dbu) / $::spare_bin_um))}]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $columns $rows]
}

# Bin row and column of a point in database units
proc spare_bin {grid x y} {
  lassign $grid x0 y0 x1 y1 columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $x0) * $columns / double($x1 - $x0))))}]
  set row [expr {min($rows - 1, max(0, int(($y - $y0) * $rows / double($y1 - $y0))))}]
  return [list $row $column]
}

# Box of a bin in database units
proc spare_bin_box {grid row column} {
  lassign $grid x0 y0 x1 y1 columns rows
  return [list [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
    [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
}

proc spare_band {grid row} {
  lassign $grid x0 y0 x1 y1 columns rows
  return [expr {$row * $::spare_band_count / $rows}]
}

# Top-level unit of an instance, "top" for the cells outside the units
proc spare_unit {name} {
  set unit [lindex [split $name /] 0]
  if {![string match u_* $unit]} {
    return top
  }
  return $unit
}

# Unit of a region from the unit counts of its bin
# The cells outside the units ("top") are glue that synthesis flattened across
# them and, after repair, its buffers, so a bin is named by the unit with most
# cells in it, and "top" only when it holds no cell of a unit.
proc spare_region_unit {counts} {
  set unit top
  set most 0
  dict for {name count} $counts {
    if {$name ne "top" && $count > $most} {
      set unit $name
      set most $count
    }
  }
  return $unit
}
