===============================
r38: release run of release 1.2
===============================

Commit ``c01d18c`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there once. It synthesized and laid out the base from the release 1.1 RTL, whose final
DEF has the checksum in ``eco/base.sha256`` (``b87ed458...``), then synthesized the release 1.2 RTL, found and
applied the metal ECO, and built the hand-off views. The ECO DEF is the same, byte for byte, as that of r35
(``e7822a38...``). The GDS differs from r35's in its header dates. The whole command took 3,415 s, and the
sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  frozen       3 of 3 items passed, 281 s
    PASS  slack        42 of 42 items passed, 282 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 674 s
    PASS  drc          3 of 3 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  faults       10 of 10 items passed, 660 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stlb: 32 passed; not applicable: antenna, levels

``frozen`` was judged against the base that the same run built, and passed on base layers, pins and outline
(``nets_rerouted = 55``, one cell added and one removed for the renamed flip-flop). The faults check caught all
ten planted faults, the release-only one among them. The record check compared 22 figures with
``runs/signoff.csv`` from r35, and all agreed. At the release bars the mutants were counted by the design's own
bench alone (96.7% and 100%).

``make signoff`` then timed the base alone (``make base-slack``, +150.5 ps) and ran every own check on the ECO
layout, and all passed::

    xprop: 199 core samples, 0 unknown controls, 0 unknown data: PASS
    scan_shift: 9 of 9 chains shift correctly, 8583 flops: PASS
    slvt_share: SLVT share 2.58% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 8.5% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 9.5 ps (limit 25.0), 99.7% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 6 stages, largest error -8.4 ps (limit 25.0): PASS
    check_plan: 25 passed, 0 failed
    check-outline: doc/outline.rst matches build/stlb_1_2/final/stlb.def: PASS
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS
    base_layers: every base layer is unchanged: PASS

The command exited 0. The sign-off figures equal those of r35: setup +136.1 ps at SS, hold +18.4 ps at FF,
standard-cell power 7.617 mW and IR drop 1.60%.

DRC ran on the 59 windows of the default draw, as in every sign-off run. The windows that hold the ECO's changes
are counted in r36.
