# Compact tile trial E: a thin margin, wider halos than the goal's, and the rows fuller
source [file dirname [info script]]/../../flow/compact.tcl
source [file dirname [info script]]/r50.tcl
set ::plan(core_margin) 0.54
set ::plan(halo) 1.62
set ::plan(channel) 17.24
set ::plan(frozen_width) 193.968
set ::plan(frozen_height) 121.230
set ::plan(target_utilization) 0.572
