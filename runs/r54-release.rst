=====================================
r54: release run of the three tiles
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of ``a0dfbbf`` in 91.8 minutes, with an empty
build folder. It built and signed off the 800 MHz base and metal ECO, then the 1 GHz grade, then the compact tile,
each with the release bars and its own checks.

============  ================  ======================  ==========================  =======  ======
Tile          DEF               Sign-off                Faults, record              Lock     Checks
============  ================  ======================  ==========================  =======  ======
800 MHz       ``b87ed458...``   SIGNOFF PASS, 32        10 of 10, 22 of 22          passed   passed
(base, ECO)   ``e7822a38...``   checks, frozen passed
1 GHz         ``96948677...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   passed
Compact       ``97568deb...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   one
                                                                                             failed
============  ================  ======================  ==========================  =======  ======

Every DEF equals the one of its released run (r38, r47, r53). Every own check of the 800 MHz tile and of the 1 GHz
grade passed. On the compact tile every own check passed except the stage margins, as in r53::

    stage_margin: clock_tree has a calibration spread of 27.6 ps: FAIL
    stage_margin: global_route has a calibration spread of 27.1 ps: FAIL
    stage_margin: 5 stages, largest error -7.5 ps (limit 25.0): FAIL

so ``make signoff`` ended with exit status 2.
