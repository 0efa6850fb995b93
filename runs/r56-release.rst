=====================================
r56: release run of the three tiles
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of ``2b3bf41`` in 118.0 minutes, with an empty
build folder, partly beside a CI run. It built and signed off the 800 MHz base and metal ECO, then the 1 GHz grade,
then the compact tile, each with the release bars and its own checks, and ended with exit status 0.

============  ================  ======================  ==========================  =======  ======
Tile          DEF               Sign-off                Faults, record              Lock     Checks
============  ================  ======================  ==========================  =======  ======
800 MHz       ``b87ed458...``   SIGNOFF PASS, 32        10 of 10, 22 of 22          passed   passed
(base, ECO)   ``e7822a38...``   checks, frozen passed
1 GHz         ``96948677...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   passed
Compact       ``3f0f5dd7...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   passed
============  ================  ======================  ==========================  =======  ======

Every DEF equals the one of its released run (r38, r47, r55), so the shared scripts' change of r55 leaves the
800 MHz tile and the 1 GHz grade as released. Every own check of the three tiles passed. On the compact tile::

    slvt_share: SLVT share 3.52% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 10.5% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 10.7 ps (limit 25.0), 99.6% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error 6.2 ps (limit 25.0): PASS
    check_plan: 26 passed, 0 failed
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS
    SIGNOFF PASS stlb_compact: 31 passed; not applicable: frozen, antenna, levels

The compact tile's setup and hold at sign-off, +177.0 ps and +20.1 ps, equal those of r55. The sign-off DRC ran on
its sample of each die's windows.
