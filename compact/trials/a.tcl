# Compact tile trial A: wide margin and halos, the utilization of the scan netlist at 55%
source [file dirname [info script]]/../../flow/compact.tcl
source [file dirname [info script]]/r50.tcl
set ::plan(core_margin) 2.16
set ::plan(halo) 2.0
set ::plan(channel) 18.0
set ::plan(frozen_width) 197.856
set ::plan(frozen_height) 123.660
set ::plan(target_utilization) 0.552
