# Router hooks

# Placement draw
# The placer takes a seed of its own for its random choices. A layout of another
# draw is built with PLACE_SEED set, and the default draw is seed 1.
proc placement_draw_args {} {
  if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    return [list -random_seed $::env(PLACE_SEED)]
  }
  return {}
}

# Timing of the hand-off views
# The router's model writer charges joint switching at a gate that a port reaches
# on two paths of unequal length, where its timer charges almost none, so the
# views and their check time the inputs of each gate one by one, as OpenSTA does.
proc view_timing_setup {} {
  set_joint_inputs 0
}
