# Global placement and scan stitching

source [file dirname [info script]]/load.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
set db [ord::get_db]

# Place
# The placer's own repair would buffer scan_en by fanout alone, so the net is
# held until its tree is built from the flop locations below.
set_dont_touch [get_nets scan_en]
set draw_args {}
if {[info commands placement_draw_args] ne ""} {
  set draw_args [placement_draw_args]
}
global_placement -timing_driven -density 0.62 {*}$draw_args
unset_dont_touch [get_nets scan_en]

source [file dirname [info script]]/scan_trace.tcl

# Sort the scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    error "scan: [$inst getName] is clocked from '$source', neither clk nor pclk"
  }
  dict lappend flops $source $inst
}

# Order flops by location within each chain
# Chains on clk take vertical stripes of equal count, and inside a stripe the
# order snakes through bands 5 um high.
proc snake_order {insts} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (5 * $dbu)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# Cut the clk flops into stripes of equal count
set keyed [lmap inst [dict get $flops clk] {list [lindex [$inst getLocation] 0] $inst}]
set clk_flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set chain_count 8
set total [llength $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [snake_order [lrange $clk_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [snake_order [dict get $flops pclk]]

# Give an output pin a net
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# A chain never ends on the first stage of a synchronizer, whose output is
# metastable in functional mode, so such a flop trades places with the one before.
set report [open $out_dir/chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  if {[string match *stage1_q* [$last getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Hand the chain end to the output port buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set port_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]]} {
    set input [$port_driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$port_driver ne ""} {
      odb::dbInst_destroy $port_driver
    }
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts $report "chain $chain [expr {$chain < $chain_count ? "clk" : "pclk"}] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "scan: [llength $chains] chains stitched, [llength $clk_flops] flops on clk, [llength [dict get $flops pclk]] on pclk"

# Buffer one level of a fanout tree
# Sinks are split into columns and then into runs of at most fanout pins. Each run
# gets a buffer at its centre, and the buffer inputs are returned as the next level.
proc buffer_level {sinks fanout master level} {
  global block
  set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set keyed [lmap sink $sinks {list {*}[$sink getAvgXY] $sink}]
  set keyed [lsort -integer -index 1 $keyed]
  set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
  set inputs {}
  set index 0
  for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set run [lrange $column $first [expr {$first + $fanout - 1}]]
      set name "scan_en_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $run {
        lassign $item found x y sink
        $sink disconnect
        $sink connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

# Buffer scan_en
set scan_enable [$block findNet scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
while {[llength $sinks] > 16} {
  set sinks [buffer_level $sinks 16 $buffer_master $level]
  incr level
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $scan_enable
}
puts "scan: scan_en tree of $level levels"
global_connect

# Check the constraints
check_setup -verbose > $out_dir/check_setup.rpt
if {[file size $out_dir/check_setup.rpt] > 0} {
  error "place: check_setup found problems, see $out_dir/check_setup.rpt"
}

write_db $out_dir/stlb.odb
write_def $out_dir/stlb.def
puts "place: written to $out_dir"
