==============================================
r27: repair targets above the unrepaired slack
==============================================

Change
======

r26 showed that the rule of r07 and r08, a repair target above the slack that layouts reach unrepaired, no longer
held for the release 1.1 RTL after placement either. The release 1.1 draws had reached 100 to 121 ps after the tree
(r26) and 38 to 99 ps at global route before repair (r21 and r26). The common target (``::setup_target`` in
``flow/load.tcl``) went from 80 to 125 ps, for the setup repair of the tree, global route and extraction stages, the
slack that their hold repair keeps, and the power recovery at global route. Placement kept its own target of 160 ps
from r26. Nothing else changed. Four draws were built and timed as in r26 (``build/r27/seedN``).

Result
======

Stage WNS with its error against sign-off WNS in brackets, in ps; area of standard cells in um2:

======= ============== ============== ============= ============== ============== ========= ========= =====
Draw    Placement      Clock tree     Global route  Global route   Route          Sign-off  Hold (FF) Area
                                      unrepaired    after repair
======= ============== ============== ============= ============== ============== ========= ========= =====
default 184.8 (+31.3)  148.9 (-4.6)   78.9          145.9 (-7.6)   139.2 (-14.3)  153.5     16.5      7,996
2       186.4 (+50.8)  149.3 (+13.7)  92.3          140.9 (+5.3)   126.3 (-9.3)   135.6     17.2      8,225
3       199.7 (+54.9)  150.5 (+5.7)   111.2         141.0 (-3.8)   131.1 (-13.7)  144.8     17.5      8,122
4       192.1 (+48.3)  154.7 (+10.9)  132.7         141.1 (-2.7)   124.9 (-18.9)  143.8     16.0      7,980
======= ============== ============== ============= ============== ============== ========= ========= =====

Every draw was now repaired after the tree, to 149 to 155 ps, and all four left global route within 5 ps of each
other. Seed 4 reached 132.7 ps at global route before repair, above the target, and still left it at 141.1 ps with
the others, after the hold repair, the power recovery and the second global route. Sign-off WNS rose to 135.6 to
153.5 ps, and cell area did not grow (7,980 to 8,225 um2, against 7,981 to 8,212 in r26).

Calibrated on seeds 2 to 4 (``build/r27/calibration``) and checked on the default draw::

    stage_margin: placement       margin    51.3 ps, errors 48.3 to 54.9 ps, spread 6.6 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin    10.1 ps, errors 5.7 to 13.7 ps, spread 8.0 ps (limit 25.0): PASS
    stage_margin: global_route    margin    -0.4 ps, errors -3.8 to 5.3 ps, spread 9.1 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin   -14.0 ps, errors -18.9 to -9.3 ps, spread 9.6 ps (limit 25.0): PASS
    stage_margin: eco             margin   -14.0 ps, errors -18.9 to -9.3 ps, spread 9.6 ps (limit 25.0): PASS
    stage_margin: sign-off WNS 153.5 ps from build/signoff/r27_seeddefault_slack/report.json
    stage_margin: placement       WNS   184.8 ps, margin   51.3 ps, off by  -20.0 ps: PASS
    stage_margin: clock_tree      WNS   148.9 ps, margin   10.1 ps, off by  -14.7 ps: PASS
    stage_margin: global_route    WNS   145.9 ps, margin   -0.4 ps, off by   -7.2 ps: PASS
    stage_margin: detailed_route  WNS   139.2 ps, margin  -14.0 ps, off by   -0.3 ps: PASS
    stage_margin: eco             WNS   139.2 ps, margin  -14.0 ps, off by   -0.3 ps: PASS
    stage_margin: 5 stages, largest error -20.0 ps (limit 25.0): PASS

The default draw is still the best at sign-off, by 8.7 to 17.9 ps, and it gains 14.3 ps from route to sign-off
against 9.3 to 18.9 ps on the others. Its placement error is the smallest of the four, and the 20.0 ps that it lies
off is the figure with the least room. The table and its runs became ``scripts/stage_margins.csv`` and
``scripts/stage_margin_runs.csv`` (``make calibrate-stage-margin`` and ``make stage-margin-table``).

Power
=====

The sign-off power check on the default draw (``--only power``, ``build/signoff/r27_default_power``) gave 30.01 mW
in all, of which 22.757 mW is macro power (r23: 22.757), so standard-cell power is 7.25 mW, as in r23 (7.249). Clock
power was 2.52 mW, sequential 3.13 mW and combinational 1.60 mW.

This flow was committed as ``9f22d97`` and signs off the final layout in r28.
