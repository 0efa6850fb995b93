=====================================
r20: a tighter skew bound on the tree
=====================================

r19 pointed at the tree: on the default draw it took 39 ps from the paths out of the miss queue into the counters,
and 14 to 15 ps on seeds 3 and 4. The tree of the default draw had a skew of 28.1 ps under the bound of 35 ps. This
run set the bound to 15 ps (``max_skew`` in ``flow/cts.tcl``) on the placements of r18 (``build/p6``,
``build/r20/seedN``), with the route repair of r18.

============ ===================== ===================== ====================
Seed         Tree skew, latency    Tree stage WNS        Route stage WNS
============ ===================== ===================== ====================
1            18.1 ps, 303-321 ps   106.3 ps (r18 108.2)  71.1 ps (r18 78.3)
2 to 4       unchanged             105.6, 109.9, 122.8   80.3, 100.8, 108.0
============ ===================== ===================== ====================

The trees of seeds 2 to 4 came out identical to r18's, DEF for DEF, because their skew was already under the new
bound. On the default draw the tree met it with 33 ps more latency, and the draw lost 7 ps more by the route stage.
The bound does not make the draws alike, so the slack checks were stopped and the change was taken back.

The stage-margin figure therefore stays open for release 1.1. The default draw, with the margins of r18's seeds 2 to
4, lies 29.7 ps from its sign-off WNS at placement, against the limit of 25 ps, and the other stages lie within
10.4 ps of theirs. The four draws spread by 22 ps in placement WNS and by 37 ps in sign-off WNS, and the
two run against each other.
