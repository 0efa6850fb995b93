# Compact tile trial D: the goal's margin and halos on a smaller core, 17% below the 800 MHz tile
source [file dirname [info script]]/../../flow/compact.tcl
source [file dirname [info script]]/r50.tcl
set ::plan(frozen_width) 190.080
set ::plan(frozen_height) 118.800
set ::plan(target_utilization) 0.583
