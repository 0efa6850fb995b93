===========================================
r19: setup repair of the failing paths only
===========================================

The setup repair on the global routes sized all cells together and ended between 79 and 112 ps on the four draws of
r18, whatever it started from. In this run it changed only the cells of paths under the 80 ps target
(``repair_timing -setup -setup_margin 80 -few_cells`` in ``flow/route.tcl``), on the same placements and trees
(``build/p5``, ``build/r19/seedN``). Errors of stage WNS less sign-off WNS, in ps:

===== ========== ========== ============ ========== ========= ========= ==================
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Route repair
===== ========== ========== ============ ========== ========= ========= ==================
1     +54.9      +15.8      -0.6         -17.7      92.4 ps   16.7 ps   99.1 to 91.8
2     +48.4      +18.8      -10.8        -3.9       86.8 ps   17.9 ps   72.0 to 76.0
3     +4.0       -11.5      -19.9        -17.0      121.4 ps  10.9 ps   64.2 to 101.5
4     +17.3      +3.0       -29.1        -4.2       119.8 ps  16.7 ps   56.3 to 90.7
===== ========== ========== ============ ========== ========= ========= ==================

On seeds 3 and 4 the repair changed five cells each and the WNS jumped to the next path, near 100 ps, and both ended
near 120 ps at sign-off. The spread at placement grew to 44.4 ps::

    stage_margin: placement       margin    23.2 ps, errors 4.0 to 48.4 ps, spread 44.4 ps (limit 25.0): FAIL
    stage_margin: clock_tree      margin     3.4 ps, errors -11.5 to 18.8 ps, spread 30.3 ps (limit 25.0): FAIL

The layouts' own slack after the repair is therefore as uneven as the sign-off WNS, and the repair of r18 had only
hidden part of it. The placement WNS (125 to 147 ps) runs against the sign-off WNS: the default draw has the most
slack at placement and the least at sign-off. Its tree took 39 ps from the paths out of the miss queue into the
counters, against 15 ps on seeds 3 and 4, which points at the skew between the branches of the tree. The change was
taken back, and standard-cell power on the default draw was 7.21 mW, as in r18.
