========================================
r09: stage margins on the frozen outline
========================================

The flow of r08 was run again with the frozen core of 200.934 x 125.550 um, on the same four seeds
(``make layout PLACE_SEED=N BUILD=build/r09/seedN``, then ``signoff run signoff/stlb.toml -D layout=build/r09/seedN
--only slack``). Errors are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +23.9      -16.5      -15.6        -7.6       118.4 ps  23.0 ps   7,769
2     +31.0      +3.4       -4.1         -7.2       100.7 ps  19.2 ps   7,821
3     +15.6      -18.7      -3.9         -10.2      115.5 ps  17.7 ps   7,798
4     +11.4      -19.9      -19.9        -9.1       128.8 ps  20.5 ps   7,699
===== ========== ========== ============ ========== ========= ========= =========

Seed 1 is the default draw. ``make layout`` builds it (its final DEF has the same checksum as
``build/stlb/final/stlb.def``), so it is the final layout, and the table comes from the other three.
``make calibrate-stage-margin`` wrote it and ``make stage-margin-table`` copied it into ``scripts/stage_margins.csv``,
with the runs and their DEF checksums in ``scripts/stage_margin_runs.csv``:

=============== ========== ================ ==========
Stage           Margin     Errors           Spread
=============== ========== ================ ==========
Placement       +19.3 ps   +11.4 to +31.0   19.6 ps
Clock tree      -11.7 ps   -19.9 to +3.4    23.3 ps
Global route    -9.3 ps    -19.9 to -3.9    16.0 ps
Route           -8.8 ps    -10.2 to -7.2    3.0 ps
ECO             -8.8 ps    -10.2 to -7.2    3.0 ps
=============== ========== ================ ==========

On the final layout, with its slack-check WNS::

    stage_margin: table from runs r09-seed2, r09-seed3, r09-seed4, none of them this layout
    stage_margin: sign-off WNS 118.4 ps from build/signoff/r09_seed1/report.json
    stage_margin: placement       WNS   142.3 ps, margin   19.3 ps, off by    4.6 ps: PASS
    stage_margin: clock_tree      WNS   101.9 ps, margin  -11.7 ps, off by   -4.8 ps: PASS
    stage_margin: global_route    WNS   102.8 ps, margin   -9.3 ps, off by   -6.3 ps: PASS
    stage_margin: detailed_route  WNS   110.8 ps, margin   -8.8 ps, off by    1.2 ps: PASS
    stage_margin: eco             WNS   110.8 ps, margin   -8.8 ps, off by    1.2 ps: PASS
    stage_margin: 5 stages, largest error -6.3 ps (limit 25.0): PASS

A table calibrated on seeds 1, 2 and 3 is refused on the same layout::

    stage_margin: the table was calibrated on this layout (run r09-seed1): FAIL

Hold at FF signed off between 17.7 and 23.0 ps on the four seeds, against 8.7 to 14.9 ps on the draws of the r04 flow
(r05). The clock-tree margin has the widest spread, 23.3 ps, close to the 25 ps limit: the tree's skew on the worst
paths is only known once it is built, and the margins rest on three layouts.

The sign-off checks of this final layout then found ``rst_n`` without its port buffer (r10), so this table was
replaced by the one of r11.
