# Compact tile trial C: the halos of the 800 MHz tile kept, a thin margin, and the rows fuller
# The core is as tall as the bank stack with 2 um halos and both bands needs.
source [file dirname [info script]]/../../flow/compact.tcl
source [file dirname [info script]]/r50.tcl
set ::plan(core_margin) 0.27
set ::plan(halo) 2.0
set ::plan(channel) 18.0
set ::plan(frozen_width) 194.832
set ::plan(frozen_height) 121.770
set ::plan(target_utilization) 0.587
