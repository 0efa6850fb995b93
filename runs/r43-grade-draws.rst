=====================================
r43: first draws of the 1 GHz grade
=====================================

The stage margins of the grade need three draws of its flow. Placer seeds 2 to 4 were laid out with the r42 grid
and targets (100 ps at placement, 60 ps after) and signed off for setup slack, each into a folder of its own, and
``scripts/stage_margin.py calibrate`` compared each stage's setup WNS with the sign-off WNS.

==============  =========  ==========  ============  ==========  =========
Draw            Placement  Clock tree  Global route  Final       Sign-off
==============  =========  ==========  ============  ==========  =========
seed 2          +90.3      +80.0       +67.4         +50.8       +51.5
seed 3          +84.9      +80.1       +71.2         +66.8       +72.7
seed 4          +77.7      +73.3       +68.0         +55.9       +63.1
==============  =========  ==========  ============  ==========  =========

::

    stage_margin: placement       margin    21.9 ps, errors 12.2 to 38.8 ps, spread 26.6 ps (limit 25.0): FAIL
    stage_margin: clock_tree      margin    15.4 ps, errors 7.4 to 28.5 ps, spread 21.1 ps (limit 25.0): PASS
    stage_margin: global_route    margin     6.4 ps, errors -1.5 to 15.9 ps, spread 17.4 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin    -4.6 ps, errors -7.2 to -0.7 ps, spread 6.5 ps (limit 25.0): PASS

Two causes spread the placement errors. Placement repair stopped short of its 100 ps aim on every draw (78 to 91 ps),
so the placement figure was whatever path each draw left worst, as in release 1.1 before r26. Detailed routing then
took 4 to 17 ps from the draws (seed 2 lost 16.6 ps between global route and extraction), and the routing stage
repairs after extraction only a negative slack, so the sign-off figures spread by 21 ps and the seed with the best
placement signed off worst.

The grade's settings now aim placement repair at 75 ps, which every draw reaches, and repair each layout after
extraction up to the 60 ps target (``extracted_repair_floor``, which the 800 MHz flow leaves at 0). r44 repeats the
draws with them.
