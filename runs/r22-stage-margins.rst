======================================
r22: stage margins of the final design
======================================

The RTL of commit ``7df0c6b`` changed the netlist again, so the stage margins were derived from three new draws of
it (``make layout PLACE_SEED=N BUILD=build/r21/seedN`` for seeds 2 to 4, each timed by ``signoff run
signoff/stlb.toml -D layout=build/r21/seedN --only slack``) with the flow of r18. The default draw (seed 1) is the
layout in ``build/stlb``, timed the same way into ``build/signoff/final_slack``. The table names the three draws by their
folders, ``r21-seed2`` to ``r21-seed4``. Errors of stage WNS less sign-off
WNS, in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +18.9      +1.3       -0.6         -15.1      107.9 ps  16.9 ps   8,027
2     +42.2      +5.6       -12.1        -12.1      97.2 ps   14.9 ps   8,073
3     +49.2      +8.3       -3.2         -17.0      99.7 ps   13.7 ps   8,074
4     +41.7      +14.3      -10.0        -17.9      105.4 ps  17.6 ps   7,929
===== ========== ========== ============ ========== ========= ========= =========

The three draws agreed far better than those of r18 and r19, and the calibration passed::

    stage_margin: placement       margin    44.4 ps, errors 41.7 to 49.2 ps, spread 7.5 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin     9.4 ps, errors 5.6 to 14.3 ps, spread 8.7 ps (limit 25.0): PASS
    stage_margin: global_route    margin    -8.4 ps, errors -12.1 to -3.2 ps, spread 8.9 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin   -15.7 ps, errors -17.9 to -12.1 ps, spread 5.8 ps (limit 25.0): PASS
    stage_margin: eco             margin   -15.7 ps, errors -17.9 to -12.1 ps, spread 5.8 ps (limit 25.0): PASS

The default draw misses at placement by 0.5 ps::

    stage_margin: sign-off WNS 107.9 ps from build/signoff/final_slack/report.json
    stage_margin: placement       WNS   126.8 ps, margin   44.4 ps, off by  -25.5 ps: FAIL
    stage_margin: clock_tree      WNS   109.2 ps, margin    9.4 ps, off by   -8.1 ps: PASS
    stage_margin: global_route    WNS   107.3 ps, margin   -8.4 ps, off by    7.8 ps: PASS
    stage_margin: detailed_route  WNS    92.8 ps, margin  -15.7 ps, off by    0.6 ps: PASS
    stage_margin: eco             WNS    92.8 ps, margin  -15.7 ps, off by    0.6 ps: PASS

Its placement WNS, 126.8 ps, lies 13 to 22 ps below those of the other draws (139.4 to 148.9 ps), while its sign-off
WNS is the highest. The tree took only 17.6 ps from it, against 27 to 41 ps on the others. The figure stays open in
``signoff/pending`` with its best value, 25.5 ps at placement, after the attempts of r18 to r20 and this one.
