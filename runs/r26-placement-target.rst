========================================
r26: a placement repair target of 160 ps
========================================

Cause
=====

r22 left the default draw 25.5 ps off its placement margin. Its placement figure, 126.8 ps, was the slack of one
path, ``u_missq/install_word_q[3]``, whose ``AND3x1`` driver in low Vt pulled 10.5 fF of wire with a 134 ps slew,
9 ps below the next endpoint. The other draws read 139.4 to 148.9 ps at placement on walls of endpoints from other
units. Every repair aimed at 80 ps, which the flow's rule (``flow/load.tcl``, runs r07 and r08) puts above the slack
that layouts reach unrepaired. With the release 1.1 RTL the placements reach 127 to 149 ps unrepaired, so placement
repair did nothing, and the placement figure was whichever path the placer happened to leave worst.

Change
======

Placement repair (both rounds in ``flow/repair.tcl``) aimed at a target of its own, 160 ps, above those 149 ps. The
later stages kept 80 ps. Four draws of the changed flow were built (``make layout PLACE_SEED=N
BUILD=build/r26/seedN``, the default draw with no seed) and timed by ``signoff run signoff/stlb.toml -D
layout=build/r26/seedN --only slack``.

Result
======

Stage WNS with its error against sign-off WNS in brackets, in ps; area of standard cells in um2:

======= ============== ============== ============= ============== ============= ========= ========= =====
Draw    Placement      Clock tree     Global route  Global route   Route         Sign-off  Hold (FF) Area
                                      unrepaired    after repair
======= ============== ============== ============= ============== ============= ========= ========= =====
default 184.8 (+69.1)  109.6 (-6.1)   82.9          110.6 (-5.1)   106.2 (-9.5)  115.7     20.7      8,003
2       186.4 (+97.6)  112.0 (+23.2)  38.4          97.3 (+8.5)    84.4 (-4.4)   88.8      14.4      8,212
3       199.7 (+95.8)  99.6 (-4.3)    51.5          94.9 (-9.0)    92.0 (-11.9)  103.9     16.2      8,098
4       192.1 (+97.8)  121.2 (+26.9)  63.3          88.2 (-6.1)    87.5 (-6.8)   94.3      17.3      7,981
======= ============== ============== ============= ============== ============= ========= ========= =====

Placement repair overshot its target to 185 to 200 ps, and the placement errors of seeds 2 to 4 now agreed within
2.0 ps. But sign-off WNS spread from 88.8 to 115.7 ps, and the default draw was again the best. With the margins of
seeds 2 to 4 (``scripts/stage_margin.py calibrate`` into ``build/r26/calibration``)::

    stage_margin: placement       margin    97.1 ps, errors 95.8 to 97.8 ps, spread 2.0 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin    15.3 ps, errors -4.3 to 26.9 ps, spread 31.2 ps (limit 25.0): FAIL
    stage_margin: placement       WNS   184.8 ps, margin   97.1 ps, off by  -28.0 ps: FAIL

The spread moved to the stages after placement. At 80 ps the target still lay inside the slack that the layouts
reach unrepaired after the tree (100 to 121 ps, none repaired) and at global route (38 to 83 ps, three of four
repaired), so those stages still passed on whatever each draw happened to reach. r27 raises the common target above
them.

The layout picture is ``r26-layout.png`` (default draw).
