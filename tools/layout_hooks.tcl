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
