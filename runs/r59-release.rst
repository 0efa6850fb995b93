=====================================
r59: release run of release 1.5
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of ``00505bb`` in 132.9 minutes, with an empty build
folder, partly beside a CI run and the ECO draws of r57. It built and signed off the 800 MHz base and metal ECO,
then the 1 GHz grade, then the compact tile, each with the release bars and its own checks, and ended with exit
status 0. The metal ECO stage applied the committed map ``eco/spare_map_r35.tcl``.

============  ================  ======================  ==========================  =======  ======
Tile          DEF               Sign-off                Faults, record              Lock     Checks
============  ================  ======================  ==========================  =======  ======
800 MHz       ``b87ed458...``   SIGNOFF PASS, 32        10 of 10, 22 of 22          passed   passed
(base, ECO)   ``e7822a38...``   checks, frozen passed
1 GHz         ``96948677...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   passed
Compact       ``3f0f5dd7...``   SIGNOFF PASS, 31        3 of 3, 22 of 22            passed   passed
============  ================  ======================  ==========================  =======  ======

Every DEF equals the one of its released run (r38, r47, r55), so the spare maps and the chain report leave every
released layout as it was. Setup and hold at sign-off are +136.1 and +18.4 ps on the 800 MHz ECO, +68.9 and
+24.6 ps on the 1 GHz grade and +177.0 and +20.1 ps on the compact tile, as in r56. Every own check of the three
tiles passed. On the compact tile::

    scan_shift: 9 of 9 chains shift correctly, 8583 flops: PASS
    slvt_share: SLVT share 3.52% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 10.5% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 10.7 ps (limit 25.0), 99.6% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error 6.2 ps (limit 25.0): PASS
    check_plan: 26 passed, 0 failed
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS
    SIGNOFF PASS stlb_compact: 31 passed; not applicable: frozen, antenna, levels

The final pictures ``r59-final-800mhz.png``, ``r59-final-1ghz.png`` and ``r59-final-compact.png`` show each tile
with the supply and signal wires hidden, so that the macros, the rows of cells and the 24 spare groups (labelled, gates
green and flops yellow) can be told apart. They were drawn with ``scripts/spare_image.tcl`` from the released DEFs,
which this run rebuilt byte for byte. The check of the spare choice was not run on the released ECO, which it fails
on the 13 max-slew faults of its own stage report (``doc/metal_eco.rst``).
