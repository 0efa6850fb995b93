============================================================
r46: stage margins of the 1 GHz grade without the full adder
============================================================

r45 took the full adder out of the grade (``43684c9``), which changes every netlist of the grade, so the three
draws of r44 were repeated on that commit. Each seed was built with ``make grade-layout
GRADE_BUILD=build/g1draws_fa/seedN PLACE_SEED=N`` and signed off with ``signoff run signoff/stlb_1ghz.toml --only
slack -D layout=build/g1draws_fa/seedN``.

==============  =========  ==========  ============  ==========  =========  =========  =====
Draw            Placement  Clock tree  Global route  Final       Sign-off   Hold       SLVT
==============  =========  ==========  ============  ==========  =========  =========  =====
seed 2          +83.9      +80.7       +65.1         +61.7       +63.9      +25.6      13.7%
seed 3          +74.4      +91.6       +56.1         +66.7       +65.9      +19.8      11.8%
seed 4          +65.6      +75.6       +67.8         +60.6       +57.1      +23.6      13.8%
==============  =========  ==========  ============  ==========  =========  =========  =====

Setup is in ps at SS, hold at FF, and the SLVT share is that of the placed cells.

::

    stage_margin: placement       margin    12.3 ps, errors 8.5 to 20.0 ps, spread 11.5 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin    20.3 ps, errors 16.8 to 25.7 ps, spread 8.9 ps (limit 25.0): PASS
    stage_margin: global_route    margin     0.7 ps, errors -9.8 to 10.7 ps, spread 20.5 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin     0.7 ps, errors -2.2 to 3.5 ps, spread 5.7 ps (limit 25.0): PASS
    stage_margin: eco             margin     0.7 ps, errors -2.2 to 3.5 ps, spread 5.7 ps (limit 25.0): PASS
    stage_margin: calibration: PASS

The tables in ``grade_1ghz/`` now hold these runs. Seed 4 placed 9.4 ps below the 75 ps aim, so placement repair
does not reach its aim on every draw without the full adder. Its error still lies within the spread of the other two.
Global route spreads most (20.5 ps), because seed 3 left it 3.9 ps under the 60 ps target and seed 4 7.8 ps over it.
