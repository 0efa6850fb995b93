=====================================
r07: one setup target for all repairs
=====================================

Every setup repair now aims at 50 ps, and every hold repair keeps 50 ps of setup slack (``-setup_margin``), so that
hold buffers no longer spend the setup slack of a shared path. The ECO keeps the setup slack that the route left, up
to the target. The same four seeds were run (``build/r06/seedN``). Errors are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +58.0      +25.9      +3.4         -1.4       52.7 ps   21.5 ps   7,819
2     +26.4      -1.3       -8.3         -10.4      83.9 ps   18.5 ps   7,731
3     +30.6      +5.5       -7.5         -10.9      71.7 ps   20.0 ps   7,755
4     +30.5      +20.0      -4.8         -12.2      72.1 ps   18.1 ps   7,730
===== ========== ========== ============ ========== ========= ========= =========

The sign-off WNS now lay between 52.7 and 83.9 ps, and the spreads fell to 31.6 ps at placement, 27.2 ps at the clock
tree, 11.7 ps at global route and 10.8 ps at route. Calibrated on seeds 2 to 4, the placement margin is 29.2 ps with a
spread of 4.2 ps, but seed 1 lands 28.8 ps off it, over the 25 ps limit.

Seed 1 shows why. Its global-route estimate read 51.4 ps before repair, just above the target, so repair did nothing
and the layout signed off at 52.7 ps. The other seeds read 28 to 46 ps there, repair raised them to 64 to 76 ps, and
they signed off 20 to 30 ps higher. The target was below what most layouts reach on their own, so whether a layout
was repaired at global route, and by how much, decided its sign-off WNS. r08 raises the target above the slack that
the layouts reach unrepaired, so that every layout is repaired to it at every stage.

The placement figure also read 102 to 111 ps, about 30 ps above sign-off on three seeds. Placement repair sizes the
whole netlist at once and overshoots its target, and the later hold repair may spend setup slack down to the target,
so that difference is the flow's own and belongs in the margin.
