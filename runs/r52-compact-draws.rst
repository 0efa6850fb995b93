==========================================================
r52: draws of the compact tile with the tree aimed higher
==========================================================

The flow of ``f007dc8`` aims the compact tree stage at 165 ps, above the 141 to 155 ps that the draws of r51 left
there. The default draw and placer seeds 2 to 4 were built with it, and the three seeds were signed off for setup
slack alone. A whole sign-off run of the default draw was started beside the three slack runs and was stopped by the
kernel when memory ran out, together with one of the slack runs, which was then run again alone. The whole sign-off
was not repeated on this flow.

=====  ==========  ==========  =================  ==========  ==============
Draw   Placement   Tree        Global route,      Routing     Sign-off setup
                               before repair
=====  ==========  ==========  =================  ==========  ==============
1      +188.0 ps   +191.0 ps   +158.4 ps          +132.0 ps   not run
2      +186.9 ps   +189.4 ps   +148.5 ps          +130.8 ps   +150.2 ps
3      +187.6 ps   +187.9 ps   +149.0 ps          +130.2 ps   +146.4 ps
4      +177.5 ps   +188.4 ps   +177.7 ps          +167.5 ps   +170.8 ps
=====  ==========  ==========  =================  ==========  ==============

The tree figures now agree within 3.1 ps, but the routed ones do not. Hold repair on the global routes keeps only
the common 125 ps of setup on shared paths, and it took seeds 2 and 3 down to 126 and 138 ps while seed 4 kept
167 ps. Sign-off follows the routed figure, so the errors of the earlier stages spread with it::

    stage_margin: placement       margin    28.2 ps, errors 6.7 to 41.2 ps, spread 34.5 ps (limit 25.0): FAIL
    stage_margin: clock_tree      margin    32.8 ps, errors 17.6 to 41.5 ps, spread 23.9 ps (limit 25.0): PASS
    stage_margin: global_route    margin   -12.3 ps, errors -24.0 to -4.1 ps, spread 19.9 ps (limit 25.0): PASS

The fix, in r53, aims every compact stage after placement at 165 ps, so that the routes are repaired to one figure
as the trees are.
