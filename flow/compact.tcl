# Compact 800 MHz tile settings

# Outline
# The core keeps 1.6:1 and the die lands under 23,904 um2, 15% below the
# 800 MHz tile. The margin holds only the pins, 0.084 um deep, with no ring, and
# the halos are 1.08 um. The compare channels keep 14 um of rows between halos.
# The starting utilization follows from the scan netlist on this core
# (doc/plan.rst, Compact tile).
set ::plan(core_margin) 1.08
set ::plan(halo) 1.08
set ::plan(channel) 16.16
set ::plan(frozen_width) 192.672
set ::plan(frozen_height) 120.420
set ::plan(target_utilization) 0.554
set ::plan(pin_scale) 1
set ::plan(grid_halo) 1.0
set ::plan(cluster_depth) 4.32

# Straps
# M8 straps every 10.8 um, as on the 1 GHz grade, for the denser rows.
set m8_pitch 10.8
set m8_offset 3.8

# Spares
# The compact rows leave the tree stage's hold buffers no room beside the spare
# groups, so the spares are fixed after placement repair.
set ::spares_fixed 1

# Repair
# Compact placements and trees leave 150 to 200 ps unrepaired, above the common
# targets, so each of those stages also gives back the slack above its target.
# The later stages aim at 165 ps, above what the trees of four draws left: with
# the common 125 ps aim the draws ended the tree stage at 141 to 155 ps and the
# routes at 126 to 167 ps, each at its own figure, and their stage errors spread
# by up to 34.5 ps (runs/r51-compact-signoff.rst, runs/r52-compact-draws.rst).
set ::recover_to_target 1
set ::setup_target 165

# Aim placement repair above every draw
# Placement repair of the release 1.6 RTL stops at 143 to 171 ps on the walker
# input paths into the walk request register. Aimed at 145 ps, it acted on some
# draws and not on others, and the placement figures spread by 34.1 ps against
# sign-off (runs/r60-release-1-6.rst), so it aims at 160 ps, as before.
set ::placement_target 160

# Routing
# The hold buffers of the global-route stage left one horizontal track over above
# bank 0 on one draw in four, so up to four overflowing tracks go on to detailed
# routing, which must end with no violation.
set ::overflow_limit 4
