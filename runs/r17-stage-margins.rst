=============================================
r17: stage margins of the release 1.1 design
=============================================

The RTL of release 1.1 (commit ``3867863``) changes the netlist that the flow lays out, so the stage margins were
derived again from three other draws of it. Seeds 2 to 4 were laid out (``make layout PLACE_SEED=N
BUILD=build/r17/seedN``) and timed by the sign-off slack check (``signoff run signoff/stlb.toml -D
layout=build/r17/seedN --only slack``). Seed 1 is the default draw, which ``make layout`` builds, and its slack
check ran from ``build/p3``, the layout of r16, whose netlist equals that of the committed RTL byte for byte. Errors
are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +24.9      +3.6       -2.0         -6.7       103.9 ps  18.8 ps   8,053
2     +47.3      +17.0      +1.2         -1.3       92.8 ps   16.9 ps   7,962
3     +31.1      +8.7       -8.9         -11.5      107.1 ps  19.4 ps   8,083
4     +33.4      -0.4       -2.8         -7.6       107.5 ps  18.5 ps   8,093
===== ========== ========== ============ ========== ========= ========= =========

``make calibrate-stage-margin`` on seeds 2 to 4 and ``make stage-margin-table`` gave the committed table
(``scripts/stage_margins.csv``, with the runs and their DEF checksums in ``scripts/stage_margin_runs.csv``)::

    stage_margin: placement       margin    37.3 ps, errors 31.1 to 47.3 ps, spread 16.2 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin     8.4 ps, errors -0.4 to 17.0 ps, spread 17.4 ps (limit 25.0): PASS
    stage_margin: global_route    margin    -3.5 ps, errors -8.9 to 1.2 ps, spread 10.1 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin    -6.8 ps, errors -11.5 to -1.3 ps, spread 10.2 ps (limit 25.0): PASS
    stage_margin: eco             margin    -6.8 ps, errors -11.5 to -1.3 ps, spread 10.2 ps (limit 25.0): PASS

The clock-tree errors fell from +10.9 to +29.9 ps in r11 to -0.4 to +17.0 ps: with the wide groups behind their own
gates, the pre-tree model of the gate lead and the built tree lie closer together. On seed 1 the check reads::

    stage_margin: table from runs r17-seed2, r17-seed3, r17-seed4, none of them this layout
    stage_margin: sign-off WNS 103.9 ps from build/signoff/p3_slack/report.json
    stage_margin: placement       WNS   128.8 ps, margin   37.3 ps, off by  -12.4 ps: PASS
    stage_margin: clock_tree      WNS   107.5 ps, margin    8.4 ps, off by   -4.8 ps: PASS
    stage_margin: global_route    WNS   101.9 ps, margin   -3.5 ps, off by    1.5 ps: PASS
    stage_margin: detailed_route  WNS    97.2 ps, margin   -6.8 ps, off by    0.1 ps: PASS
    stage_margin: eco             WNS    97.2 ps, margin   -6.8 ps, off by    0.1 ps: PASS
    stage_margin: 5 stages, largest error -12.4 ps (limit 25.0): PASS

The read enables of the main-array ways, which now carry the valid bits of the lookup's set, kept 116.4 ps of setup
slack at SS on seed 1 (flow extraction) and 122.8 ps on seed 3 (sign-off extraction), above the block's WNS.
