# Spare choice of the metal ECO

namespace eval choice {
  variable cells [dict create]
  variable order {}
  variable assign [dict create]
  variable owner [dict create]
  variable buffers {}
  variable ties [dict create]
  variable free [dict create]
  variable groups [dict create]
  variable base_nets [dict create]
  variable hold_floor 10.0
  variable evaluations 0
  variable eval_limit 4000
  variable time_limit 900
  variable started 0
  variable stopped_by ""
  variable candidate_count 8
  variable group_tries 4
  variable buffer_tries 3
  variable step_limit 0
  variable patch_cap Inf
  variable slew_floor -Inf
  variable base_violations 0
  variable tie_masters {}
}

# Tell a tie net
proc choice::tie_net {net} {
  variable tie_masters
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

proc choice::group {inst} {
  if {[regexp {_g(\d+)_} [$inst getName] found number]} {
    return $number
  }
  return -
}

proc choice::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc choice::centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Collect the free spares and the plan
# A spare is free while every input sits on a tie net. Its tie nets are kept so
# that a spare can be put back as it was found.
proc choice::init {block pattern plan_gates plan_flops plan_moves tie_master_names} {
  variable cells
  variable order
  variable ties
  variable free
  variable base_nets
  variable tie_masters $tie_master_names
  variable moves $plan_moves
  variable targets [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] in $tie_masters} {
      continue
    }
    set inputs 0
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        if {[tie_net [$iterm getNet]]} {
          lappend tied [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
      }
    }
    if {$inputs && [llength $tied] == $inputs} {
      dict lappend free [[$inst getMaster] getName] $inst
      dict set ties [$inst getName] $tied
    }
  }
  foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
  }
  foreach gate $plan_gates {
    lassign $gate name master pins
    dict set cells $name [list gate $master $pins]
    lappend order $name
  }
  foreach flop $plan_flops {
    lassign $flop name master d_net q_net clock_nets
    dict set cells $name [list flop $master [list [list D $d_net] [list QN $q_net]] $clock_nets]
    lappend order $name
  }
  foreach move $plan_moves {
    lassign $move inst_name pin from to
    lassign [[$block findInst $inst_name] getLocation] x y
    dict lappend targets $to [list $x $y]
  }
}

# Anchor a cell at the base pins of its nets
# Spares are passed over, because the choice moves them.
proc choice::net_points {name} {
  global block
  variable targets
  variable ties
  set points {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $ties [$inst getName]]} {
        lappend points [$inst getLocation]
      }
    }
  }
  if {[dict exists $targets $name]} {
    lappend points {*}[dict get $targets $name]
  }
  return $points
}

# Anchor a cell at the other pins of its nets
# The anchor follows the current choice: the spares of the cells beside it and a
# buffer in front of its loads count, its own spare does not.
proc choice::anchor {cell} {
  global block
  variable cells
  variable assign
  set own ""
  if {[dict exists $assign $cell]} {
    set own [[dict get $assign $cell] getName]
  }
  set points {}
  foreach pair [lindex [dict get $cells $cell] 2] {
    set net [$block findNet [lindex $pair 1]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] ne $own && ![dict exists $choice::ties [$inst getName]]} {
        lappend points [$inst getLocation]
      } elseif {[$inst getName] ne $own && [dict exists $choice::owner [$inst getName]]} {
        lappend points [$inst getLocation]
      }
    }
  }
  if {![llength $points]} {
    set points [lmap inst [dict values $assign] {$inst getLocation}]
  }
  return [centroid $points]
}

# Find or make a net
proc choice::net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Connect a pin across dont-touch marks
# Clock gates and tie nets of the base are dont-touch, so the marks are lifted
# for the change alone.
proc choice::attach {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  if {$net ne "NULL"} {
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
  }
  $inst setDoNotTouch $held_inst
}

# Nearest clock leaf of a register spare
proc choice::clock_leaf {inst clock_nets} {
  global block
  set point [$inst getLocation]
  set best NULL
  foreach net_name $clock_nets {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance $point [[$iterm getInst] getLocation]]
        if {$best eq "NULL" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
    }
  }
  return $best
}

# Put a cell on a spare
proc choice::place {cell inst} {
  variable cells
  variable assign
  variable owner
  lassign [dict get $cells $cell] kind master pins clock_nets
  foreach pair $pins {
    attach [$inst findITerm [lindex $pair 0]] [net [lindex $pair 1]]
  }
  if {$kind eq "flop"} {
    attach [$inst findITerm CLK] [clock_leaf $inst $clock_nets]
  }
  dict set assign $cell $inst
  dict set owner [$inst getName] $cell
}

# Put a spare back on its ties
proc choice::unplace {cell} {
  global block
  variable cells
  variable assign
  variable owner
  variable ties
  set inst [dict get $assign $cell]
  set pins [lmap pair [lindex [dict get $cells $cell] 2] {lindex $pair 0}]
  if {[lindex [dict get $cells $cell] 0] eq "flop"} {
    lappend pins CLK
  }
  foreach pin $pins {
    attach [$inst findITerm $pin] NULL
  }
  foreach pair [dict get $ties [$inst getName]] {
    lassign $pair pin net_name
    attach [$inst findITerm $pin] [$block findNet $net_name]
  }
  dict unset assign $cell
  dict unset owner [$inst getName]
}

# Move the planned loads
proc choice::move_loads {} {
  global block
  variable moves
  foreach move $moves {
    lassign $move inst_name pin from to
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
      error "choice: $inst_name/$pin is not on $from, the plan is stale"
    }
    attach $iterm [net $to]
  }
}

# Resolve a load named by base instance or patch cell
proc choice::load_iterm {ref pin} {
  global block
  variable assign
  if {[dict exists $assign $ref]} {
    return [[dict get $assign $ref] findITerm $pin]
  }
  set inst [$block findInst $ref]
  if {$inst eq "NULL"} {
    error "choice: no instance $ref"
  }
  return [$inst findITerm $pin]
}

proc choice::buffer_net {net_name index} {
  if {$index == 0} {
    return ${net_name}_buffer
  }
  return ${net_name}_buffer[expr {$index + 1}]
}

# Put a spare buffer in front of loads
proc choice::add_buffer {net_name inst loads} {
  variable buffers
  variable owner
  set index [llength [lsearch -all -index 0 $buffers $net_name]]
  set buffered [net [buffer_net $net_name $index]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      attach $iterm [net $net_name]
    } elseif {[$iterm isOutputSignal]} {
      attach $iterm $buffered
    }
  }
  foreach load $loads {
    attach [load_iterm {*}$load] $buffered
  }
  lappend buffers [list $net_name $inst $loads [$buffered getName]]
  dict set owner [$inst getName] buffer
}

proc choice::remove_buffer {index} {
  global block
  variable buffers
  variable owner
  variable ties
  lassign [lindex $buffers $index] net_name inst loads buffered
  foreach load $loads {
    attach [load_iterm {*}$load] [net $net_name]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      attach $iterm NULL
    }
  }
  foreach pair [dict get $ties [$inst getName]] {
    lassign $pair pin tie_name
    attach [$inst findITerm $pin] [$block findNet $tie_name]
  }
  dict unset owner [$inst getName]
  set buffers [lreplace $buffers $index $index]
}

# Spares of a master not in use
proc choice::free_of {master} {
  variable free
  variable owner
  if {![dict exists $free $master]} {
    return {}
  }
  lmap inst [dict get $free $master] {
    if {[dict exists $owner [$inst getName]]} continue
    set inst
  }
}

proc choice::nearest {insts point count} {
  set ranked [lmap inst $insts {list [distance [$inst getLocation] $point] $inst}]
  lmap pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $pair 1}
}

# Nets and pins that the choice changes
proc choice::changed_nets {} {
  global block
  variable assign
  variable buffers
  variable moves
  set nets [dict create]
  set insts [dict values $assign]
  foreach buffer $buffers {
    lappend insts [lindex $buffer 1]
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [tie_net $net]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  foreach move $moves {
    foreach name [lrange $move 2 3] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  return $nets
}

# Output pins of the changed nets
# The registers on the clock leaf of a new register see its load only in their
# clock paths, so their data pins are added.
proc choice::affected_pins {nets} {
  variable assign
  variable cells
  set pins {}
  dict for {cell inst} $assign {
    if {[lindex [dict get $cells $cell] 0] ne "flop"} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      set register [$iterm getInst]
      if {$register eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      foreach data [$register getITerms] {
        if {[[$data getMTerm] getName] in {D QN Q}} {
          set pin [sta::db_to_sta_pin $data]
          if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
          }
        }
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin ne "NULL" && $pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Estimate the changed nets
# A net whose pins change gets a cruder estimate of the timer's own at the next
# update, which then overrides one made before it. The update is run first, so
# that the placement estimate stands, as a second scoring of the same choice shows.
proc choice::estimate {nets} {
  sta::max_slew_check_slack
  dict for {name net} $nets {
    est::estimate_parasitic_net $net
  }
}

# Output pins of the patch cells and buffers
proc choice::patch_pins {} {
  variable assign
  variable buffers
  set insts [dict values $assign]
  foreach buffer $buffers {
    lappend insts [lindex $buffer 1]
  }
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc choice::worst_through {delay corner pins} {
  if {![llength $pins]} {
    return [list Inf {}]
  }
  set ends [find_timing_paths -path_delay $delay -corner $corner -through $pins -group_path_count 1]
  if {![llength $ends]} {
    return [list Inf {}]
  }
  return [list [sta::time_sta_ui [[lindex $ends 0] slack]] [lindex $ends 0]]
}

# Score the current choice
# The changed nets lose their extracted parasitics and take the router's
# placement estimate, so every candidate is judged on the same footing. A base
# path through a changed net can be the worst one while the choice barely moves
# it, so the worst path through the patch cells themselves comes second.
proc choice::evaluate {} {
  variable evaluations
  variable assign
  variable patch_cap
  incr evaluations
  estimate [changed_nets]
  set nets [changed_nets]
  set pins [affected_pins $nets]
  set setup [lindex [worst_through max ss $pins] 0]
  set hold [lindex [worst_through min ff $pins] 0]
  set patch [expr {min([lindex [worst_through max ss [patch_pins]] 0], $patch_cap)}]
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slew [sta::max_slew_check_slack]
  set wire 0
  dict for {name net} $nets {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    if {[llength $points] > 1} {
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      incr wire [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
  }
  set spread 0
  dict for {cell inst} $assign {
    incr spread [distance [$inst getLocation] [anchor $cell]]
  }
  return [list $setup $hold $patch $wire $spread $violations $slew]
}

# Tell a choice that keeps the bars
proc choice::feasible {score} {
  variable hold_floor
  variable slew_floor
  variable base_violations
  lassign $score setup hold patch wire spread violations slew
  expr {$hold >= $hold_floor && $violations <= $base_violations && $slew >= $slew_floor}
}

# Compare two scores
proc choice::better {score other} {
  lassign $score setup hold patch wire spread violations slew
  lassign $other other_setup other_hold other_patch other_wire other_spread other_violations other_slew
  set ok [feasible $score]
  set other_ok [feasible $other]
  if {$ok != $other_ok} {
    return $ok
  }
  if {!$ok} {
    if {$violations != $other_violations} {
      return [expr {$violations < $other_violations}]
    }
    if {abs($setup - $other_setup) > 0.5} {
      return [expr {$setup > $other_setup}]
    }
    if {abs($slew - $other_slew) > 0.5} {
      return [expr {$slew > $other_slew}]
    }
    if {abs($hold - $other_hold) > 0.5} {
      return [expr {$hold > $other_hold}]
    }
  }
  if {abs($setup - $other_setup) > 0.5} {
    return [expr {$setup > $other_setup}]
  }
  if {abs($patch - $other_patch) > 0.5} {
    return [expr {$patch > $other_patch}]
  }
  if {$wire != $other_wire} {
    return [expr {$wire < $other_wire}]
  }
  return [expr {$spread < $other_spread}]
}

# Spend the assignment count
# Each step of the search gets its own share of the count, so the buffers are
# never starved by the moves before them.
proc choice::budget_left {} {
  variable evaluations
  variable eval_limit
  variable step_limit
  variable time_limit
  variable started
  variable stopped_by
  if {$evaluations >= $eval_limit} {
    set stopped_by "assignment count $eval_limit"
    return 0
  }
  if {$evaluations >= $step_limit} {
    return 0
  }
  if {[clock seconds] - $started >= $time_limit} {
    set stopped_by "time limit $time_limit s"
    return 0
  }
  return 1
}

proc choice::step_share {share} {
  variable evaluations
  variable eval_limit
  variable step_limit
  set step_limit [expr {min($eval_limit, $evaluations + int($share * $eval_limit))}]
}

# Make the distance choice
# As the layout stage of release 1.2: cells in plan order take the nearest free
# spare of their master, then every net of more than four moved loads gets the
# spare buffer nearest to them.
proc choice::distance_start {} {
  global block
  variable order
  variable cells
  variable moves
  variable free
  variable legacy_points {}
  foreach cell $order {
    if {[lindex [dict get $cells $cell] 0] eq "gate"} {
      foreach pair [lindex [dict get $cells $cell] 2] {
        lappend legacy_points {*}[net_points [lindex $pair 1]]
      }
    }
  }
  foreach cell $order {
    set master [lindex [dict get $cells $cell] 1]
    set spare [nearest [free_of $master] [anchor_legacy $cell] 1]
    if {$spare eq ""} {
      error "choice: no free spare $master left"
    }
    place $cell $spare
  }
  move_loads
  set moved [dict create]
  foreach move $moves {
    dict lappend moved [lindex $move 3] [list [lindex $move 0] [lindex $move 1]]
  }
  dict for {net_name loads} $moved {
    if {[llength $loads] <= 4} {
      continue
    }
    set spare ""
    foreach master [lsearch -all -inline -glob [dict keys $free] BUF*] {
      set points [lmap load $loads {[[load_iterm {*}$load] getInst] getLocation}]
      set spare [nearest [free_of $master] [centroid $points] 1]
      if {$spare ne ""} {
        break
      }
    }
    if {$spare ne ""} {
      add_buffer $net_name $spare $loads
    }
  }
}

# Anchor as the release 1.2 stage took it
# The distance choice was made with the patch cells placed so far pulling on the
# next ones, so it is made again in the same order and on the same pins.
proc choice::anchor_legacy {cell} {
  global block
  variable cells
  variable targets
  lassign [dict get $cells $cell] kind master pins
  set points {}
  foreach pair $pins {
    set name [lindex $pair 1]
    if {$kind eq "flop" && [lindex $pair 0] ni {D QN}} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
      }
    }
    if {[dict exists $targets $name]} {
      lappend points {*}[dict get $targets $name]
    }
  }
  if {![llength $points]} {
    return [centroid $choice::legacy_points]
  }
  return [centroid $points]
}

# Candidate spares of a cell
# The nearest free spares of its master, and every spare of its master in the
# groups where it and the patch cells on its nets now sit.
proc choice::candidates {cell} {
  variable cells
  variable free
  variable candidate_count
  variable related
  variable assign
  set master [lindex [dict get $cells $cell] 1]
  set all [dict get $free $master]
  set picked [nearest $all [anchor $cell] $candidate_count]
  set groups [lmap inst $picked {group $inst}]
  foreach other [concat [list $cell] [dict get $related $cell]] {
    lappend groups [group [dict get $assign $other]]
  }
  foreach inst $all {
    if {[group $inst] in $groups && $inst ni $picked} {
      lappend picked $inst
    }
  }
  return $picked
}

# Cells joined by patch nets
proc choice::relate {} {
  variable cells
  variable order
  variable related
  variable base_nets
  set by_net [dict create]
  foreach cell $order {
    foreach pair [lindex [dict get $cells $cell] 2] {
      set name [lindex $pair 1]
      if {![dict exists $base_nets $name]} {
        dict lappend by_net $name $cell
      }
    }
  }
  set related [dict create]
  foreach cell $order {
    dict set related $cell {}
  }
  dict for {name members} $by_net {
    foreach cell $members {
      foreach other $members {
        if {$other ne $cell && $other ni [dict get $related $cell]} {
          dict lappend related $cell $other
        }
      }
    }
  }
}

# Keep buffered loads that are pins of moving cells
# A buffer's load may be an input of a patch cell. When that cell changes spare,
# the input follows it onto the buffer's net again.
proc choice::hold_buffer_loads {moving} {
  variable buffers
  set held {}
  foreach buffer $buffers {
    lassign $buffer net_name inst loads buffered
    foreach load $loads {
      if {[lindex $load 0] in $moving} {
        lappend held [list $load $buffered]
      }
    }
  }
  return $held
}

proc choice::restore_buffer_loads {held} {
  foreach pair $held {
    lassign $pair load buffered
    attach [load_iterm {*}$load] [net $buffered]
  }
}

# Move to another assignment
proc choice::set_state {target} {
  variable assign
  set moving {}
  dict for {cell inst} $target {
    if {[dict get $assign $cell] ne $inst} {
      lappend moving $cell
    }
  }
  set held [hold_buffer_loads $moving]
  foreach cell $moving {
    unplace $cell
  }
  foreach cell $moving {
    place $cell [dict get $target $cell]
  }
  restore_buffer_loads $held
}

# Score changes and make the best one
# A change is an apply script and an undo script. Each is scored and undone,
# and the winner is made again.
proc choice::try_best {current changes} {
  set best ""
  set best_score $current
  foreach change $changes {
    if {![budget_left]} {
      break
    }
    lassign $change apply undo
    uplevel #0 $apply
    set score [evaluate]
    uplevel #0 $undo
    if {[better $score $best_score]} {
      set best $change
      set best_score $score
    }
  }
  if {$best ne ""} {
    uplevel #0 [lindex $best 0]
  }
  return [list $best $best_score]
}

proc choice::state_change {target} {
  variable assign
  list [list choice::set_state $target] [list choice::set_state $assign]
}

# Moves of one cell
proc choice::cell_moves {cell} {
  variable cells
  variable assign
  variable owner
  set master [lindex [dict get $cells $cell] 1]
  set current [dict get $assign $cell]
  set changes {}
  foreach inst [candidates $cell] {
    if {$inst eq $current} {
      continue
    }
    set target $assign
    dict set target $cell $inst
    if {[dict exists $owner [$inst getName]]} {
      set other [dict get $owner [$inst getName]]
      if {$other eq "buffer" || [lindex [dict get $cells $other] 1] ne $master} {
        continue
      }
      dict set target $other $current
    }
    lappend changes [state_change $target]
  }
  return $changes
}

# Move a run of path cells into one spare group
# A spare of the group held by another patch cell is taken by exchange, and
# that cell gets the spare that the run leaves.
proc choice::run_moves {run} {
  variable cells
  variable assign
  variable owner
  variable free
  variable group_tries
  set centre [centroid [lmap cell $run {[dict get $assign $cell] getLocation}]]
  set ranked {}
  set seen {}
  dict for {master insts} $free {
    foreach inst $insts {
      set number [group $inst]
      if {$number ni $seen} {
        lappend seen $number
        lappend ranked [list [distance [$inst getLocation] $centre] $number]
      }
    }
  }
  set changes {}
  foreach pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$group_tries - 1}]] {
    set number [lindex $pair 1]
    set target $assign
    set taken {}
    set fits 1
    foreach cell $run {
      set master [lindex [dict get $cells $cell] 1]
      set pick ""
      foreach inst [dict get $free $master] {
        if {[group $inst] ne $number || $inst in $taken} {
          continue
        }
        set holder [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : ""}]
        if {$holder eq "buffer"} {
          continue
        }
        if {$holder eq "" || $holder eq $cell || $holder ni $run} {
          set pick $inst
          break
        }
      }
      if {$pick eq ""} {
        set fits 0
        break
      }
      lappend taken $pick
      set holder [expr {[dict exists $owner [$pick getName]] ? [dict get $owner [$pick getName]] : ""}]
      if {$holder ne "" && $holder ne $cell} {
        dict set target $holder [dict get $assign $cell]
      }
      dict set target $cell $pick
    }
    if {$fits && $target ne $assign} {
      lappend changes [state_change $target]
    }
  }
  return $changes
}

# Cells on the worst paths
# Both the worst path through the changed nets and the worst one through the
# patch cells are taken, for the two leading terms of the score, with the patch
# cells whose inputs load a net of the path.
proc choice::worst_paths {} {
  variable owner
  set paths {}
  foreach pins [list [affected_pins [changed_nets]] [patch_pins]] {
    set path_end [lindex [worst_through max ss $pins] 1]
    if {$path_end eq ""} {
      continue
    }
    set on_path {}
    set loading {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $owner $name] && [dict get $owner $name] ne "buffer" && [dict get $owner $name] ni $on_path} {
        lappend on_path [dict get $owner $name]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {[$load isInputSignal] && [dict exists $owner $load_name] && [dict get $owner $load_name] ne "buffer" &&
              [dict get $owner $load_name] ni $loading} {
            lappend loading [dict get $owner $load_name]
          }
        }
      }
    }
    lappend paths [list $on_path $loading]
  }
  return $paths
}

# Walk the moves on the worst paths
proc choice::improve {score} {
  while {[budget_left]} {
    set changes {}
    set cells {}
    foreach path [worst_paths] {
      lassign $path on_path loading
      foreach cell [concat $on_path $loading] {
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
      for {set length 2} {$length <= 4} {incr length} {
        for {set first 0} {$first + $length <= [llength $on_path]} {incr first} {
          lappend changes {*}[run_moves [lrange $on_path $first [expr {$first + $length - 1}]]]
        }
      }
    }
    foreach cell $cells {
      lappend changes {*}[cell_moves $cell]
    }
    lassign [try_best $score $changes] best best_score
    if {$best eq ""} {
      break
    }
    set score $best_score
  }
  return $score
}

# Loads of a net as cell and pin names
proc choice::net_loads {net_name} {
  global block
  variable owner
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $owner $name]} {
      if {[dict get $owner $name] eq "buffer"} {
        continue
      }
      set name [dict get $owner $name]
    }
    lappend loads [list $name [[$iterm getMTerm] getName]]
  }
  return $loads
}

proc choice::load_points {loads} {
  lmap load $loads {[[load_iterm {*}$load] getInst] getLocation}
}

# Split loads at the widest gap along their longer spread
proc choice::split_loads {loads} {
  set points [load_points $loads]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ranked [lsort -integer -index 0 [lmap load $loads point $points {list [lindex $point $axis] $load}]]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ranked]} {incr index} {
    set gap [expr {[lindex $ranked $index 0] - [lindex $ranked [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  list [lmap pair [lrange $ranked 0 [expr {$cut - 1}]] {lindex $pair 1}] \
       [lmap pair [lrange $ranked $cut end] {lindex $pair 1}]
}

# Buffer choices
# Every net that a spare gate drives and every base net that feeds a patch input
# is tried with a spare buffer near its driver, half way and near its loads, in
# front of all its loads, of its base loads alone, of its patch loads alone or
# of each cluster of its loads.
proc choice::buffer_changes {} {
  global block
  variable cells
  variable assign
  variable free
  variable buffers
  variable buffer_tries
  variable base_nets
  variable owner
  set changes {}
  set masters [lsearch -all -inline -glob [dict keys $free] BUF*]
  if {![llength $masters]} {
    return {}
  }
  set master [lindex $masters 0]
  set nets {}
  dict for {cell inst} $assign {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [tie_net $net]} {
        continue
      }
      if {([$iterm isOutputSignal] && [lindex [dict get $cells $cell] 0] eq "gate") ||
          ([$iterm isInputSignal] && [dict exists $base_nets [$net getName]])} {
        if {[$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
  }
  # Take the nets behind buffers too, for repeaters on a long run
  foreach buffer $buffers {
    if {[lindex $buffer 3] ni $nets} {
      lappend nets [lindex $buffer 3]
    }
  }
  foreach net_name $nets {
    if {[lsearch -index 0 $buffers $net_name] >= 0} {
      continue
    }
    set loads [net_loads $net_name]
    if {![llength $loads]} {
      continue
    }
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
      }
    }
    set groups [list $loads]
    set patch_loads [lmap load $loads {expr {[dict exists $assign [lindex $load 0]] ? $load : [continue]}}]
    set base_loads [lmap load $loads {expr {[dict exists $assign [lindex $load 0]] ? [continue] : $load}}]
    if {[llength $patch_loads] && [llength $base_loads]} {
      lappend groups $patch_loads $base_loads
    }
    foreach group_loads $groups {
      set centre [centroid [load_points $group_loads]]
      set spots [list $centre]
      if {$driver ne ""} {
        lappend spots $driver [centroid [list $driver $centre]]
      }
      set tried {}
      foreach spot $spots {
        foreach spare [nearest [free_of $master] $spot $buffer_tries] {
          if {$spare in $tried} {
            continue
          }
          lappend tried $spare
          lappend changes [list \
            [list choice::add_buffer $net_name $spare $group_loads] \
            [list choice::remove_buffer end]]
        }
      }
    }
    if {[llength $loads] >= 4} {
      lassign [split_loads $loads] first second
      set first_spare [nearest [free_of $master] [centroid [load_points $first]] 1]
      set second_spare [nearest [lsearch -all -inline -not -exact [free_of $master] $first_spare] [centroid [load_points $second]] 1]
      if {$first_spare ne "" && $second_spare ne ""} {
        lappend changes [list \
          [list choice::add_buffer_pair $net_name $first_spare $first $second_spare $second] \
          [list choice::remove_buffer_pair]]
      }
    }
  }
  for {set index 0} {$index < [llength $buffers]} {incr index} {
    lassign [lindex $buffers $index] net_name inst loads buffered

    # Keep a buffer that feeds a repeater
    if {[lsearch -index 0 $buffers $buffered] >= 0} {
      continue
    }
    lappend changes [list \
      [list choice::remove_buffer $index] \
      [list choice::add_buffer_at $index $net_name $inst $loads]]
  }
  return $changes
}

proc choice::add_buffer_pair {net_name first_spare first second_spare second} {
  add_buffer $net_name $first_spare $first
  add_buffer $net_name $second_spare $second
}

proc choice::remove_buffer_pair {} {
  remove_buffer end
  remove_buffer end
}

proc choice::add_buffer_at {index net_name inst loads} {
  variable buffers
  add_buffer $net_name $inst $loads
  set added [lindex $buffers end]
  set buffers [linsert [lrange $buffers 0 end-1] $index $added]
}

# Choose the spares
proc choice::search {} {
  variable started [clock seconds]
  variable stopped_by ""
  variable report {}
  distance_start
  relate
  step_share 1.0
  set score [evaluate]
  lappend report [list distance $score]

  # Moves and runs on the worst paths
  step_share 0.4
  set score [improve $score]
  lappend report [list moves $score]

  # Buffers
  step_share 0.3
  while {[budget_left]} {
    lassign [try_best $score [buffer_changes]] best best_score
    if {$best eq ""} {
      break
    }
    set score $best_score
  }
  lappend report [list buffers $score]

  # Moves again around the buffers
  step_share 1.0
  set score [improve $score]
  lappend report [list final $score]
  return $score
}

# Write the choice as a map
proc choice::write_map {file_name base_digest plan_digest} {
  variable order
  variable assign
  variable buffers
  set handle [open $file_name w]
  puts $handle "# Spare map of the metal ECO"
  puts $handle [list set eco_choice_base $base_digest]
  puts $handle [list set eco_choice_plan $plan_digest]
  puts $handle [list set eco_choice_cells [lmap cell $order {list $cell [[dict get $assign $cell] getName]}]]
  puts $handle [list set eco_choice_buffers [lmap buffer $buffers {list [lindex $buffer 0] [[lindex $buffer 1] getName] [lindex $buffer 2]}]]
  close $handle
}
