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
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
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

# Read the spare map
# Without a map the stage makes the distance choice of release 1.2. A map must
# name a free spare of the right master for every patch cell, and each spare once.
set spare_map [dict create]
set map_buffers {}
if {[info exists ::env(ECO_CHOICE_MAP)] && $::env(ECO_CHOICE_MAP) ne ""} {
  source $::env(ECO_CHOICE_MAP)
  set plan_digest [lindex [exec sha256sum $::env(PATCH_PLAN)] 0]
  if {$eco_choice_base ne $digest || $eco_choice_plan ne $plan_digest} {
    error "metal_eco: $::env(ECO_CHOICE_MAP) was made for another base or plan"
  }
  set masters [dict create]
  foreach gate $eco_gates {
    dict set masters [lindex $gate 0] [lindex $gate 1]
  }
  foreach flop $eco_flops {
    dict set masters [lindex $flop 0] [lindex $flop 1]
  }
  set roles [lmap pair $eco_choice_cells {lindex $pair 0}]
  if {[lsort $roles] ne [lsort [dict keys $masters]]} {
    error "metal_eco: the map names cells {$roles}, the plan has {[dict keys $masters]}"
  }
  set seen {}
  foreach pair [concat $eco_choice_cells [lmap buffer $eco_choice_buffers {list "[lindex $buffer 0] buffer" [lindex $buffer 1]}]] {
    lassign $pair role spare_name
    set inst [$block findInst $spare_name]
    if {$inst eq "NULL" || $spare_name in $seen} {
      error "metal_eco: the map gives $role the missing or reused spare $spare_name"
    }
    lappend seen $spare_name
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $role] && [dict get $masters $role] ne $master} {
      error "metal_eco: the map gives $role ([dict get $masters $role]) the $master spare $spare_name"
    }
    if {![dict exists $free $master] || $inst ni [dict get $free $master]} {
      error "metal_eco: the map gives $role the spare $spare_name, which is not free"
    }
    dict set spare_map $role $inst
  }
  set buffered_loads {}
  foreach buffer $eco_choice_buffers {
    lassign $buffer net_name spare_name loads
    if {![string match BUF* [[[$block findInst $spare_name] getMaster] getName]]} {
      error "metal_eco: the map buffers $net_name with $spare_name, which is no buffer"
    }
    foreach load $loads {
      if {$load in $buffered_loads} {
        error "metal_eco: the map puts [join $load /] behind two buffers"
      }
      lappend buffered_loads $load
    }
  }
  set map_buffers $eco_choice_buffers
  puts "metal_eco: spares from $::env(ECO_CHOICE_MAP)"
}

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

# Take the mapped spare of a cell, or else the nearest free one of its master
proc take_spare {role master point} {
  global free spare_map
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "metal_eco: no free spare $master left"
  }
  if {[dict exists $spare_map $role]} {
    set best [dict get $spare_map $role]
  } else {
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
  set inst [take_spare $name $master [centroid $points]]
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
  set inst [take_spare $name $master [centroid $points]]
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

# Buffer the patch nets
# Without a map, a net that takes more than four moved loads gets the free spare
# buffer nearest to those loads in front of them, since every spare gate is of
# the weakest size. A map names each buffer, its net and its loads.
set buffered_by {}
if {![llength [dict keys $spare_map]]} {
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
    set inst [take_spare - $master [centroid $points]]
    lappend map_buffers [list $net_name [$inst getName] [lmap iterm $iterms {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    lappend buffered_by [list $net_name $inst $iterms]
  }
} else {
  foreach buffer $map_buffers {
    lassign $buffer net_name spare_name loads
    set inst [dict get $spare_map "$net_name buffer"]
    set master [[$inst getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    set iterms {}
    foreach load $loads {
      lassign $load ref pin
      set load_inst [$block findInst $ref]
      if {[dict exists $spare_map $ref] && [lsearch -exact [lmap gate $eco_gates {lindex $gate 0}] $ref] >= 0} {
        set load_inst [dict get $spare_map $ref]
      }
      if {$load_inst eq "NULL"} {
        error "metal_eco: the map buffers a load of the missing cell $ref"
      }
      lappend iterms [$load_inst findITerm $pin]
    }
    lappend buffered_by [list $net_name $inst $iterms]
  }
}
set buffer_count [dict create]
foreach item $buffered_by {
  lassign $item net_name inst iterms
  release $inst
  dict incr buffer_count $net_name
  set index [dict get $buffer_count $net_name]
  set buffered [plan_net [expr {$index == 1 ? "${net_name}_buffer" : "${net_name}_buffer$index"}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [plan_net $net_name]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  foreach iterm $iterms {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "metal_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on $net_name, the map is stale"
    }
    reconnect $iterm $buffered
  }
  lappend used [list [$buffered getName] [$inst getName] [[$inst getMaster] getName]]
  lappend patched_insts $inst
  puts "metal_eco: [llength $iterms] loads of $net_name behind [$inst getName] ([[$inst getMaster] getName])"
}

# Write the applied choice as a map
set handle [open $out_dir/choice.tcl w]
puts $handle "# Spare map of the metal ECO"
puts $handle [list set eco_choice_base $digest]
puts $handle [list set eco_choice_plan [lindex [exec sha256sum $::env(PATCH_PLAN)] 0]]
puts $handle [list set eco_choice_cells [lmap item [lrange $used 0 [expr {[llength $eco_gates] + [llength $eco_flops] - 1}]] {lrange $item 0 1}]]
puts $handle [list set eco_choice_buffers $map_buffers]
close $handle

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

# Time each path through the patch
# A path is the worst setup path through the driver of a net that the patch
# drives into the base or into a new register. New wire is the wire of the nets
# that the patch made, estimated from their pins or taken from the routing.
proc patch_chains {routed} {
  global block dbu eco_moves eco_flops patched_insts base_nets used
  set spares [dict create]
  foreach inst $patched_insts {
    dict set spares [$inst getName] [$inst getName]
  }
  foreach item $used {
    if {[dict exists $spares [lindex $item 0]]} {
      dict set spares [lindex $item 0] [lindex $item 1]
    }
  }
  set nets {}
  foreach move $eco_moves {
    lappend nets [lindex $move 3]
  }
  foreach flop $eco_flops {
    lappend nets [lindex $flop 2] [lindex $flop 3]
  }
  set result [dict create]
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::db_to_sta_pin $iterm]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set ends [find_timing_paths -path_delay max -corner ss -through $driver -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set path_end [lindex $ends 0]
    set cells {}
    set wire 0.0
    set seen {}
    set start ""
    set pins [lreverse [[$path_end path] pins]]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set start [$inst getName]
      }
      if {[dict exists $spares [$inst getName]] && [$iterm isOutputSignal]} {
        set spare [dict get $spares [$inst getName]]
        regexp {_g(\d+)_} $spare found group
        lappend cells "$spare:g$group"
      }
      set pin_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $pin_net ne "NULL" && ![dict exists $base_nets [$pin_net getName]] && [$pin_net getName] ni $seen} {
        lappend seen [$pin_net getName]
        if {$routed && [$pin_net getWire] ne "NULL"} {
          set wire [expr {$wire + [[$pin_net getWire] getLength] / double($dbu)}]
        } else {
          set xs {}
          set ys {}
          foreach net_iterm [$pin_net getITerms] {
            lassign [[$net_iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
          set xs [lsort -integer $xs]
          set ys [lsort -integer $ys]
          set wire [expr {$wire + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        }
      }
    }
    if {$start eq ""} {
      set start [get_full_name [lindex $pins 0]]
    }
    set end [get_full_name [lindex $pins end]]
    dict set result $net_name [list [sta::time_sta_ui [$path_end slack]] $start $end $cells $wire $driver]
  }
  return $result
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

# Estimate the paths through the patch as before the reroute
# The estimate is made from the pins alone, so it can follow the routing, and
# made there it cannot sway the router. The timer's own estimate of a changed
# net is run first, so that the placement estimate stands, as in the spare choice.
sta::max_slew_check_slack
dict for {name net} $touched {
  if {[$net getSigType] ni {POWER GROUND} && ![tie_net $net]} {
    est::estimate_parasitic_net $net
  }
}
set chains_before [patch_chains 0]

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

# Write the chain report
set chains_after [patch_chains 1]
set handle [open $out_dir/patch_chains.rpt w]
puts $handle "Paths through the patch, setup at SS"
puts $handle ""
puts $handle [format "%-22s %9s %9s %9s %9s %9s  %s" net est_ps routed_ps moved_ps wire_um est_um path]
set worst_net ""
dict for {net_name after} $chains_after {
  lassign $after slack start end cells wire driver
  set estimate NaN
  set estimate_wire NaN
  if {[dict exists $chains_before $net_name]} {
    lassign [dict get $chains_before $net_name] estimate - - - estimate_wire
  }
  puts $handle [format "%-22s %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" $net_name $estimate $slack [expr {$slack - $estimate}] \
    $wire $estimate_wire $start $end]
  puts $handle [format "%-22s spares %s" "" [expr {[llength $cells] ? [join $cells " "] : "none"}]]
  if {$worst_net eq "" || $slack < $worst_slack} {
    set worst_net $net_name
    set worst_slack $slack
    set worst_driver $driver
  }
}
close $handle
if {$worst_net ne ""} {
  report_checks -path_delay max -corner ss -through $worst_driver -fields {slew cap fanout} > $out_dir/worst_chain.rpt
  puts "metal_eco: worst path through the patch on $worst_net, [format %.1f $worst_slack] ps"
}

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
