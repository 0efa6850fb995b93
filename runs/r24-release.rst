===============================
r24: release run of release 1.1
===============================

Commit ``e3eb721`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there. The layout was rebuilt from synthesis, and its final DEF has the checksum of
r23's (``722ecd199c75...``).

The first attempt ended in SIGNOFF FAIL with every other check passing: the disk filled while the faults check
copied the clean project, whose build was small enough to be copied whole, nine times::

    ERROR faults       0 of 9 items passed, 14 s
            error views_damaged: the project could not be copied: [Errno 28] No space left on device

Old layout folders were removed, and the same command ran again in the same checkout, on the built layout. It took
2,029 s in all and ended::

    PASS  rtl          6 of 6 items passed
    PASS  faults       9 of 9 items passed, 288 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stlb: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` was not applicable because the clean checkout has no lock folder beside it. The release-only fault of the
idle-power check was caught with the other eight. The record check compared 22 figures with ``runs/signoff.csv``
from r23, and all agreed.

``make signoff`` then ran the own checks and ended with exit 2 on the stage-margin check, which is open
(``signoff/pending``), with the figures of r23. Scan shift (9 of 9 chains), four-state reset, SLVT share (2.10%),
idle power (8.6%) and correlation (12.3 ps, 98.5%) passed. ``make check-plan check-outline check-views`` then ran in
the same checkout and passed: 25 of 25 plan items, the outline table, and the views within 1.38 ps. The hand-off
views had been built by ``make signoff`` in ``build/stlb/handoff``.

CI (``.ci/run`` from a clean clone with an empty home folder) passed in 527 s on commit ``f39eb33``, with
the function checks, the flow through placement with the floorplan check and its bad case, the equivalence of the
placed netlist, the early sign-off and the four-state reset check.
