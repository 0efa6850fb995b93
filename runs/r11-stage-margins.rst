=========================================
r11: slack above the target given back
=========================================

After the setup and hold repairs of global route, the route stage now gives the slack above the 80 ps target back to
power and area (``repair_timing -recover_power 100 -setup_margin 80``). In r10 the layouts had left global route 15
to 56 ps above the target, and that scatter reached the sign-off WNS. The same four seeds were run
(``make layout PLACE_SEED=N BUILD=build/r11/seedN``, then ``signoff run signoff/stlb.toml -D layout=build/r11/seedN
--only slack``). Errors are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +50.6      +36.8      -3.3         -3.3       95.7 ps   19.2 ps   7,743
2     +53.6      +29.9      +4.3         -10.1      86.7 ps   16.1 ps   7,862
3     +38.9      +10.9      -6.7         -15.8      97.9 ps   21.7 ps   7,716
4     +41.6      +13.3      -5.1         -14.5      105.4 ps  20.9 ps   7,761
===== ========== ========== ============ ========== ========= ========= =========

Global route now ended between 91.0 and 100.3 ps on every seed, and the sign-off WNS lay between 86.7 and 105.4 ps.
Seed 1 is the default draw, which ``make layout`` builds, so it is the final layout. ``make calibrate-stage-margin``
on seeds 2 to 4 and ``make stage-margin-table`` gave the committed table (``scripts/stage_margins.csv``, with the
runs and their DEF checksums in ``scripts/stage_margin_runs.csv``):

=============== ========== ================ ==========
Stage           Margin     Errors           Spread
=============== ========== ================ ==========
Placement       +44.7 ps   +38.9 to +53.6   14.7 ps
Clock tree      +18.0 ps   +10.9 to +29.9   19.0 ps
Global route    -2.5 ps    -6.7 to +4.3     11.0 ps
Route           -13.5 ps   -15.8 to -10.1   5.7 ps
ECO             -13.5 ps   -15.8 to -10.1   5.7 ps
=============== ========== ================ ==========

On the final layout, with its slack-check WNS::

    stage_margin: table from runs r11-seed2, r11-seed3, r11-seed4, none of them this layout
    stage_margin: sign-off WNS 95.7 ps from build/signoff/r11_seed1/report.json
    stage_margin: placement       WNS   146.3 ps, margin   44.7 ps, off by    5.9 ps: PASS
    stage_margin: clock_tree      WNS   132.5 ps, margin   18.0 ps, off by   18.8 ps: PASS
    stage_margin: global_route    WNS    92.4 ps, margin   -2.5 ps, off by   -0.8 ps: PASS
    stage_margin: detailed_route  WNS    92.4 ps, margin  -13.5 ps, off by   10.2 ps: PASS
    stage_margin: eco             WNS    92.4 ps, margin  -13.5 ps, off by   10.2 ps: PASS
    stage_margin: 5 stages, largest error 18.8 ps (limit 25.0): PASS

A table calibrated on seeds 1, 2 and 3 is refused on the same layout::

    stage_margin: the table was calibrated on this layout (run r11-seed1): FAIL

The placement and clock-tree stages read 45 and 18 ps above sign-off. Their repairs overshoot the 80 ps target, and
global route gives that slack back, so the difference is the flow's own and is carried by the margins. The clock-tree
stage is the least certain: its error spread by 19.0 ps, and on the final layout it landed 18.8 ps from its margin,
because the skew on the worst paths is only known once the tree is built. The margins rest on three layouts.
