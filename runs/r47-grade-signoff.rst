==================================
r47: sign-off of the 1 GHz grade
==================================

The default draw of the grade without the full adder (flow of ``43684c9``, margins of ``6d7a21d``) was built with
``make grade-layout grade-views`` and signed off with ``signoff run signoff/stlb_1ghz.toml --record``, which wrote
the grade's rows of ``runs/signoff.csv``. The views and the record were committed in ``24403c2``. The layout built
in another folder from the same scripts gave the same DEF, ``96948677...``. The picture is ``r47-grade.png``.

::

    PASS  slack        42 of 42 items passed, 369 s
    PASS  ir           2 of 2 items passed, 800 s
    PASS  clocks       16 of 16 items passed, 1595 s
    PASS  faults       2 of 2 items passed, 42 s
    SIGNOFF PASS stlb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

``make grade-checks`` then ran every own check of the grade on the same layout, and each passed::

    slvt_share: SLVT share 4.61% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 9.3% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 12.5 ps (limit 25.0), 99.5% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error -10.3 ps (limit 25.0): PASS
    check_plan: 25 passed, 0 failed
    check-outline: doc/outline.rst matches build/stlb_1ghz/final/stlb.def: PASS
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS

==================================  ==========  ==========  ==========
Figure                              r45         r47         Limit
==================================  ==========  ==========  ==========
Setup slack, SS                     +67.0 ps    +68.9 ps    0
Hold slack, FF                      +16.3 ps    +24.6 ps    0
Standard-cell power                 9.360 mW    9.503 mW    12.23 mW
IR drop, worst rail                 1.17%       0.92%       2%
Port skew                           20.5 ps     18.0 ps     50 ps
Synthesized cells                   45,033      45,580      100,000
Views against the block, worst      17.9 ps     1.0 ps      3 ps
==================================  ==========  ==========  ==========

The stage figures of the layout were 87.7 ps at placement, 78.9 ps after the tree, 61.8 ps at global route and
59.7 ps after routing, with the margins of r46. Mutants (96.7% and 100%) and coverage (100% and 99.3%) are those of
release 1.2, since the RTL is the same. The sign-off DRC ran on 59 of the die's 294 windows, as it samples them.
``make grade-spare-report`` found the 504 spares free, unmoved and unresized through every stage.

The worst path of each stage at placement, on the placement estimate with the pre-tree clock model, before any
repair in r39 and after placement repair on this layout (``make stage-budget``):

=====================  ===========  =============
Stage                  r39, placed  r47, repaired
=====================  ===========  =============
L1 request, cycle 0    +174.7 ps    +144.0 ps
S1                     -23.1 ps     +109.0 ps
S1 to S2 register      +82.9 ps     +173.4 ps
S2                     +54.4 ps     +140.1 ps
S2 register to S3      +22.4 ps     +149.1 ps
S3                     -22.3 ps     +114.1 ps
L1 response, cycle 4   +139.2 ps    +238.3 ps
Walker input           -63.7 ps     +87.7 ps
Walker output          +112.8 ps    +148.0 ps
Worst of the block     -155.9 ps    +87.7 ps
=====================  ===========  =============

The walker input, from ``ptw_req_ready`` into the walk request register, is now the worst path at placement, with
225.9 ps of logic in 12 cells after its 500 ps outside.
