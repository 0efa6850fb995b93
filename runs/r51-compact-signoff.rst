=====================================================
r51: first sign-off and draws of the compact tile
=====================================================

The default draw of the compact flow (settings of ``36c510d``, picture ``r51-compact.png``) was built with
``make compact-layout compact-views`` and signed off with ``signoff run signoff/stlb_compact.toml --record``. The
flow of ``bd91699``, which only lets a few global-route overflows through, rebuilds it to the same DEF,
``5a3bc1d9...``. Placer seeds 2 to 4 of the same flow were then built and signed off for setup slack alone
(``--only slack -D layout=build/compact_draws/seedN``).

::

    PASS  slack        42 of 42 items passed, 204 s
    PASS  ir           2 of 2 items passed, 660 s
    PASS  clocks       16 of 16 items passed, 953 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS stlb_compact: 30 passed; not applicable: frozen, antenna, levels, record

==================================  ==============  ==============  ==========
Figure                              800 MHz (r35)   Compact (r51)   Limit
==================================  ==============  ==============  ==========
Die area                            28,123 um2      23,883 um2      23,904 um2
Setup slack, SS                     +136.1 ps       +146.6 ps       0
Hold slack, FF                      +18.4 ps        +20.2 ps        0
Standard-cell power                 7.617 mW        7.168 mW        9.79 mW
IR drop, VDD and VSS                1.27%, 1.60%    1.08%, 1.11%    2%
Port skew                           21.6 ps         17.5 ps         62.5 ps
Final cell area                     8,224 um2       7,997 um2
SLVT share                          2.58%           3.29%           25%
Idle power of full load             8.5%            10.4%           15%
Correlation, mean                   9.5 ps          21.5 ps         25 ps
==================================  ==============  ==============  ==========

The own checks passed on this layout (SLVT, idle power, correlation with 99.9% of endpoints within 60 ps, scan shift
of all nine chains, the plan check with 26 items, the outline and the views within 3 ps), except the stage margins,
which could not be calibrated. The spare report found the 504 spares free, unresized and unmoved from placement
repair on.

=====  ==========  ==========  ==========  ==========  ==============  ==============
Draw   Placement   Tree        Routing     Final area  Sign-off setup  Sign-off hold
=====  ==========  ==========  ==========  ==========  ==============  ==============
1      +188.0 ps   +148.0 ps   +129.0 ps   7,997       +146.6 ps       +20.2 ps
2      +186.9 ps   +141.3 ps   +137.7 ps   8,084       +149.4 ps       +15.7 ps
3      +187.6 ps   +155.2 ps   +132.3 ps   8,160       +137.6 ps       +23.5 ps
4      +177.5 ps   +148.9 ps   +143.3 ps   8,068       +145.5 ps       +18.8 ps
=====  ==========  ==========  ==========  ==========  ==============  ==============

Seed 2 left one horizontal track over above bank 0 after hold repair at global route, which stopped the flow until
the compact settings let up to four tracks through to detailed routing (``bd91699``). It then routed with no
violation. Seed 3 came out of detailed routing at +14.4 ps of hold, under the 15 ps at which the ECO stage repairs
hold, and the ECO stage added 105 um2 of hold buffers.

The calibration failed on the tree stage::

    stage_margin: placement       margin    39.8 ps, errors 32.0 to 50.0 ps, spread 18.0 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin     4.3 ps, errors -8.1 to 17.6 ps, spread 25.7 ps (limit 25.0): FAIL
    stage_margin: global_route    margin   -10.1 ps, errors -21.6 to -0.3 ps, spread 21.3 ps (limit 25.0): PASS

The tree stage aims at 125 ps and gives back the slack above it, but its draws still ended between 141 and 155 ps,
so no draw was repaired to the aim and each tree figure is the draw's own. The fix, in r52, aims the compact tree
stage at 165 ps, above all of them.
