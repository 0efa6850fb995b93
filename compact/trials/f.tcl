# Compact tile trial F: the goal's outline with the review's fixes, as flow/compact.tcl sets it
source [file dirname [info script]]/../../flow/compact.tcl
