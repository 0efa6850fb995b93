# Compact tile trial B: the goal's outline, 1.08 um margin and halos, 0.54 um grid halo
source [file dirname [info script]]/../../flow/compact.tcl
source [file dirname [info script]]/r50.tcl
