# Technology set-up generation

set out_dir [file normalize [lindex $argv 0]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
file mkdir $out_dir/lib

# Copy one Liberty file, unzipped
proc stage_liberty {source} {
  global out_dir
  set name [file tail $source]
  if {[string match *.gz $name]} {
    set name [file rootname $name]
    set input [open "| gzip -dc $source" r]
  } else {
    set input [open $source r]
  }
  set target $out_dir/lib/$name
  set output [open $target w]
  fcopy $input $output
  close $input
  close $output
  return $target
}

# Stage the standard-cell corners
set groups {
  AO     211120 gz
  INVBUF 220122 gz
  OA     211120 gz
  SIMPLE 211120 gz
  SEQ    220123 plain
}
set vt_tags {L LVT R RVT SL SLVT}
set setup [dict create]
foreach corner {SS TT FF} {
  set files {}
  foreach {tag vt} $vt_tags {
    foreach {group date packing} $groups {
      set source $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
      if {$packing eq "gz"} {
        append source .gz
      }
      if {![file exists $source]} {
        error "missing Liberty file $source"
      }
      lappend files [stage_liberty $source]
    }
  }
  dict set setup lib_[string tolower $corner] $files
  puts "setup: [llength $files] Liberty files at $corner"
}

# Stage the macro views
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [stage_liberty $lib_dir/$macro.lib]
  lappend macro_lefs $lef_dir/$macro.lef
}
dict set setup macros $macros
dict set setup macro_libs $macro_libs
dict set setup macro_lefs $macro_lefs

# Collect physical views
dict set setup tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
dict set setup cell_lefs $cell_lefs
dict set setup tracks $platform/openRoad/make_tracks.tcl
dict set setup site asap7sc7p5t
dict set setup tap_cell TAPCELL_ASAP7_75t_R
dict set setup tie_high {TIEHIx1_ASAP7_75t_R H}
dict set setup tie_low {TIELOx1_ASAP7_75t_R L}

# Read the cell names of one Liberty file
proc liberty_cells {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

set all_cells {}
foreach file [dict get $setup lib_ss] {
  foreach {match cell} [liberty_cells $file] {
    lappend all_cells $cell
  }
}

# Build the dont-use list
# Positive flops with Q only (DFFHQx4) and the falling-edge flops have no scan twin.
# Cells below x1 drive and the xp delay cells are the kit's pin-access problem cells.
# Scan flops are placed only by the scan replacement step, never by optimization.
set dont_use_patterns {
  DFFHQx4_* DFFLQx4_* DFFLQNx*_* SDFL* SDFH*
  *x1p*_ASAP7_* *xp*_ASAP7_* ICGx*DC_*
}

# Add the dont-use patterns of a speed grade
if {[info exists ::env(GRADE_DONT_USE)]} {
  lappend dont_use_patterns {*}$::env(GRADE_DONT_USE)
}
set dont_use {}
foreach cell $all_cells {
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $cell]} {
      lappend dont_use $cell
      break
    }
  }
}
dict set setup dont_use [lsort -unique $dont_use]
dict set setup dont_use_patterns $dont_use_patterns

# Build the clock-cell list
set clock_cells {}
foreach cell $all_cells {
  if {![regexp {_ASAP7_75t_(L|R)$} $cell]} {
    continue
  }
  if {[regexp {^(BUFx\d+f?|CKINVDCx[0-9p]+|INVx\d+|ICGx\d+)_} $cell] && [lsearch -exact $dont_use $cell] < 0} {
    lappend clock_cells $cell
  }
}
dict set setup clock_cells [lsort -unique $clock_cells]

# Scan flop twins
dict set setup scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Set the routing layers
dict set setup signal_layers {M2 M7}
dict set setup clock_layers {M4 M7}
dict set setup power_layers {M8 M9}
dict set setup pin_layers {M4 M5}

# Write the per-layer RC
# M8 and M9 get the extraction rules' resistance because the kit gives them none,
# which stops the power-grid analysis.
# The kit's wire values read the worst 1,000 setup endpoints of routed layouts 25
# to 31 ps more pessimistic than the sign-off extraction, mostly in long nets on
# the upper layers. Scaled as below, the mean difference over three layouts was
# under 5 ps for both estimates (runs/r05-stage-draws.rst).
set signal_scale {0.8 0.9}
set layer_scale {0.8 0.85}
set rc_file $out_dir/rc.tcl
set handle [open $platform/setRC.tcl r]
set kit_rc [read $handle]
close $handle
set output [open $rc_file w]
puts $output "# Per-layer RC for estimation"
set scaled 0
foreach line [split $kit_rc \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[1-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line found layer resistance capacitance]} {
    lassign $layer_scale r_scale c_scale
    puts $output [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $layer \
      [expr {$resistance * $r_scale}] [expr {$capacitance * $c_scale}]]
    incr scaled
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line found resistance capacitance]} {
    lassign $signal_scale r_scale c_scale
    puts $output [format "set_wire_rc -signal -resistance %.6g -capacitance %.6g" \
      [expr {$resistance * $r_scale}] [expr {$capacitance * $c_scale}]]
    incr scaled
  } elseif {[regexp {^\s*set_(layer|wire)_rc} $line]} {
    puts $output $line
  }
}
if {$scaled != 8} {
  error "setup: scaled $scaled wire values in $platform/setRC.tcl, expected M1 to M7 and the signal wire"
}
puts $output "set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.3e-01"
puts $output "set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.3e-01"
puts $output "set_wire_rc -clock -layer M5"
close $output
dict set setup rc $rc_file

# Write the set-up as Tcl
set output [open $out_dir/setup.tcl w]
puts $output "# Technology set-up"
dict for {key value} $setup {
  puts $output [list set ::setup($key) $value]
}
close $output

# Write the set-up as make variables
set output [open $out_dir/setup.mk w]
puts $output "# Technology set-up"
foreach key {lib_ss lib_tt lib_ff macro_libs macro_lefs tech_lef cell_lefs rc} {
  puts $output "SETUP_[string toupper $key] := [dict get $setup $key]"
}
puts $output "SETUP_DONT_USE := [dict get $setup dont_use]"
close $output

puts "setup: [llength [dict get $setup dont_use]] dont-use cells, [llength [dict get $setup clock_cells]] clock cells"
puts "setup: written to $out_dir"
