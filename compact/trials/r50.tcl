# Compact settings as the r50 trials ran

# Leave out what the review added after r50
unset -nocomplain ::plan(grid_halo)
set ::plan(cluster_depth) 0.0
set ::spares_fixed 0
set ::recover_to_target 0
