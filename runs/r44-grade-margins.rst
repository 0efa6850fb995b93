=============================================
r44: stage margins of the 1 GHz grade's flow
=============================================

The draws of r43 were repeated with the committed settings of the grade: placement repair aims at 75 ps, the later
stages at 60 ps, and the routing stage repairs each layout after extraction up to 60 ps. Each seed was built with
``make grade-layout GRADE_BUILD=build/g1draws/seedN PLACE_SEED=N`` and signed off with ``signoff run
signoff/stlb_1ghz.toml --only slack -D layout=build/g1draws/seedN``. The flow was that of commit ``e3546b0``.

==============  =========  ==========  ============  ==========  =========  =========
Draw            Placement  Clock tree  Global route  Final       Sign-off   Hold
==============  =========  ==========  ============  ==========  =========  =========
seed 2          +84.0      +80.1       +63.8         +61.9       +60.3      +24.6
seed 3          +82.3      +83.2       +66.5         +60.3       +56.9      +21.5
seed 4          +78.6      +69.8       +57.9         +60.9       +64.9      +24.2
==============  =========  ==========  ============  ==========  =========  =========

Setup is in ps at SS and hold at FF, both from the sign-off command's extraction in the last two columns. The
sign-off figures now spread by 8.0 ps, against 21.2 ps in r43, because every draw leaves routing at the 60 ps floor.

::

    stage_margin: placement       margin    20.9 ps, errors 13.7 to 25.4 ps, spread 11.7 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin    17.0 ps, errors 4.9 to 26.3 ps, spread 21.4 ps (limit 25.0): PASS
    stage_margin: global_route    margin     2.0 ps, errors -7.0 to 9.6 ps, spread 16.6 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin     1.3 ps, errors -4.0 to 6.3 ps, spread 10.3 ps (limit 25.0): PASS
    stage_margin: eco             margin     0.3 ps, errors -4.0 to 3.4 ps, spread 7.4 ps (limit 25.0): PASS
    stage_margin: calibration: PASS

The tables are ``grade_1ghz/stage_margins.csv`` and ``grade_1ghz/stage_margin_runs.csv``. The clock tree stage
spreads most (21.4 ps), because the tree stage repairs to 60 ps and seed 3 left it at 83.2 ps, above the target.
Placement repair still overshoots its 75 ps aim by 4 to 20 ps, and the default draw, which the release uses, leaves
placement at 94.6 ps. The check of the final layout (r45) judges it against these margins.
