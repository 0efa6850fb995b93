# Port timing of the routed block at one corner

set out_file $::env(VIEW_TIMING)
foreach file [list $::env(INPUT_DB) $::env(VIEW_SPEF)] {
  if {![file exists $file]} {
    puts "views: missing input $file: FAIL"
    exit 1
  }
}

# Load the block with the view constraints
set ::env(STLB_VIEW) 1
set ::env(STLB_MODE) func
source [file dirname [info script]]/../flow/handoff_load.tcl
if {[llength $corners] != 1} {
  error "check_views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
puts "views: timing the block at $corner"

# Leave out the clock uncertainty
# A timing model holds none, since the top sets its own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Lift the setup bounds set from the ports
# The resets are bounded by set_max_delay -ignore_clock_latency, which no Liberty
# arc can hold, so the model carries their recovery check against the clock and
# the top restates the bound.
unset_path_exceptions -setup -from [all_inputs]

# Collect the worst path of each clock from or to a port
proc worst_paths {direction port delay} {
  set found {}
  foreach path_end [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    if {![llength $points]} {
      continue
    }
    lappend found $path_end
  }
  return $found
}

set handle [open $out_file.part w]
puts $handle "kind,port,clock,edge,value_ps,data_slew_ps,clock_slew_ps,load_ff"
set input_count 0
set output_count 0

# Time the setup and hold needs of each input
# The need is counted from the clock edge at the clock port. Setup is the capture
# period less the latest arrival that still meets it, and hold is the earliest
# arrival that meets it.
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind delay} {setup max hold min} {
      foreach path_end [worst_paths ${edge}_from $port $delay] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set path_delay [expr {[get_property $path_end arrival] - $start}]
        set required [get_property $path_end required]
        if {$kind eq "setup"} {
          set value [expr {[get_property $clock period] - ($required - $path_delay)}]
        } else {
          set value [expr {$required - $path_delay}]
        }
        set clock_port [lindex [get_property $clock sources] 0]
        puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f," $kind $name [get_name $clock] $edge $value \
          [get_property $port slew_max_$edge] [get_property $clock_port slew_max_rise]]
        incr input_count
      }
    }
  }
}

# Time the clock to output of each output
# The delay arcs of a timing model hold no on-chip variation derate, because the
# top derates them as its own cells, so the outputs are timed without derates.
# Both clocks rise at time 0, so the arrival at an output is its clock to output.
unset_timing_derate
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach edge {rise fall} {
    foreach {kind delay} {late max early min} {
      foreach path_end [worst_paths ${edge}_to $port $delay] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set clock_port [lindex [get_property $clock sources] 0]
        puts $handle [format "%s,%s,%s,%s,%.3f,,%.3f,%.4f" $kind $name [get_name $clock] $edge \
          [get_property $path_end arrival] [get_property $clock_port slew_max_rise] $load]
        incr output_count
      }
    }
  }
}
close $handle
file rename -force $out_file.part $out_file
puts "views: $corner block timed, $input_count input and $output_count output values in $out_file"
