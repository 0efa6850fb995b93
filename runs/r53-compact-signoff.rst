=========================================
r53: sign-off of the compact tile
=========================================

The default draw of the compact flow with every stage after placement aimed at 165 ps (flow of ``5d10f18``) was
built with ``make compact-layout compact-views`` and signed off with
``signoff run signoff/stlb_compact.toml --record``, which wrote the compact rows of ``runs/signoff.csv``. Its DEF is
``97568deb...``, and the picture is ``r53-compact.png``. Placer seeds 2 to 4 of the same flow were built and signed off for
setup slack alone, and their stage errors are the margins in ``compact/stage_margins.csv``.

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 620 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS stlb_compact: 30 passed; not applicable: frozen, antenna, levels, record

==================================  ==============  ==============  ==============  ==========
Figure                              800 MHz (r35)   Compact (r51)   Compact (r53)   Limit
==================================  ==============  ==============  ==============  ==========
Die area                            28,123 um2      23,883 um2      23,883 um2      23,904 um2
Setup slack, SS                     +136.1 ps       +146.6 ps       +175.4 ps       0
Hold slack, FF                      +18.4 ps        +20.2 ps        +20.4 ps        0
Standard-cell power                 7.617 mW        7.168 mW        7.124 mW        9.79 mW
IR drop, VDD and VSS                1.27%, 1.60%    1.08%, 1.11%    1.00%, 1.12%    2%
Port skew                           21.6 ps         17.5 ps         23.6 ps         62.5 ps
Final cell area                     8,224 um2       7,997 um2       8,000 um2
SLVT share                          2.58%           3.29%           3.36%           25%
Idle power of full load             8.5%            10.4%           10.5%           15%
Correlation, mean                   9.5 ps          21.5 ps         11.7 ps         25 ps
Within 60 ps                        99.7%           99.9%           99.5%           95%
==================================  ==============  ==============  ==============  ==========

``make compact-checks`` then ran the own checks on the same layout. Every one passed except the stage margins::

    slvt_share: SLVT share 3.36% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 10.5% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 11.7 ps (limit 25.0), 99.5% within 60.0 ps (limit 95.0%): PASS
    scan_shift: 9 of 9 chains shift correctly, 8583 flops: PASS
    xprop: 199 core samples, 0 unknown controls, 0 unknown data: PASS
    check_plan: 26 passed, 0 failed
    check-outline: doc/outline_compact.rst matches build/stlb_compact/final/stlb.def: PASS
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS
    stage_margin: clock_tree has a calibration spread of 27.6 ps: FAIL
    stage_margin: global_route has a calibration spread of 27.1 ps: FAIL
    stage_margin: 5 stages, largest error -7.5 ps (limit 25.0): FAIL

The layout's own stage errors are all within 7.5 ps of the margins, but the margins themselves spread by more than
the 25 ps that the check allows at two stages:

=====  ==========  ==========  ==============  ==========  ==============  ====================
Draw   Placement   Tree        Global route    Routing     Sign-off setup  Sign-off worst path
=====  ==========  ==========  ==============  ==========  ==============  ====================
1      +188.0 ps   +191.0 ps   +166.2 ps       +161.6 ps   +175.4 ps       S1 to the counters
2      +186.9 ps   +189.4 ps   +172.9 ps       +175.0 ps   +191.6 ps       S1 to the counters
3      +187.6 ps   +187.9 ps   +177.9 ps       +160.4 ps   +169.5 ps       walker input
4      +177.5 ps   +188.4 ps   +168.2 ps       +166.6 ps   +163.0 ps       walker input
=====  ==========  ==========  ==============  ==========  ==============  ====================

Every stage of every draw now ends near its aim, so the flow is repeatable, and the spread comes from sign-off. The
walker input paths are held to 625 ps counted from the clock arrival at a reference register that the constraints
choose near the mean arrival. The flow and sign-off each choose it on their own parasitics, and the same walker path
of ptw_req_ready read 175.0 ps in the flow and 194.7 ps at sign-off on seed 2, but 166.6 ps and 163.0 ps on seed 4.
This is the third attempt on the compact stage margins (r51 spread 25.7 ps at the tree, r52 34.5 ps at placement,
r53 27.6 ps at the tree). The miss stays open.

The worst setup path at sign-off runs from the S1 slot valid bit through the counter increment, timed again with the
sign-off parasitics (175.3 ps there):

==================================  ==========
Part                                Delay
==================================  ==========
Launch clock, at the slot register  345.5 ps
Clock to QN                         73.2 ps
Logic, 33 cells                     873.3 ps
Wire                                15.0 ps
Capture clock, at the counter       273.3 ps (72.2 ps earlier than launch)
Uncertainty                         30.0 ps
Setup                               28.2 ps
Slack                               +175.3 ps
==================================  ==========

The worst hold path at sign-off is a scan hop from ``u_pfq/fill_translation_q[52]`` to the SI pin of
``u_missq/entry_store[0].translation_q[47]`` at FF:

==================================  ==========
Part                                Delay
==================================  ==========
Launch clock                        152.7 ps
Clock to QN                         34.0 ps
Logic, three hold buffers           38.0 ps
Wire                                0.2 ps
Capture clock                       195.6 ps (42.9 ps later than launch)
Uncertainty less reconvergence      -0.2 ps
Hold                                9.3 ps
Slack                               +20.4 ps
==================================  ==========

``make compact-spare-report`` found the 504 spares free, unresized and unmoved from placement repair to the end, in
every stage. The sign-off DRC ran on a sample of the die's 260 windows, as it samples them.
