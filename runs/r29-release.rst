=============================================
r29: release run of release 1.1 (new targets)
=============================================

Commit ``d1870de`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there once. The layout was rebuilt from synthesis, and its final DEF has the checksum of
r28's (``f3b55590...``). The whole command took 1,963 s, and the sign-off ended::

    PASS  rtl          6 of 6 items passed, 362 s
    PASS  drc          3 of 3 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  clocks       16 of 16 items passed, 1339 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 296 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stlb: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` was not applicable because the clean checkout has no lock folder beside it. The release-only fault of the
idle-power check was caught with the other eight. The record check compared 22 figures with ``runs/signoff.csv``
from r28, and all agreed. At the release bars the mutants were counted by the locked testbench alone (93.3% and 95%).

``make signoff`` then ran every own check on the same layout, and all passed::

    xprop: 199 core samples, 0 unknown controls, 0 unknown data: PASS
    scan_shift: 9 of 9 chains shift correctly, 8582 flops: PASS
    slvt_share: SLVT share 2.46% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 8.7% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 10.7 ps (limit 25.0), 100.0% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error -20.0 ps (limit 25.0): PASS
    check_plan: 25 passed, 0 failed
    check-outline: doc/outline.rst matches build/stlb/final/stlb.def: PASS
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS

The command exited 0. The hand-off views were built by ``make signoff`` in ``build/stlb/handoff`` and agreed with the
committed ones, which the ``rebuilt`` check also compared.
