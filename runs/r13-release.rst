===================================
r13: release run from a clean clone
===================================

Commit ``57c66ca`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` and then ``make handoff`` ran there. The layout was rebuilt from synthesis, and its final
DEF has the checksum of r12's (``83d99d2e...``). The sign-off with the release bars took 1,528 s in all and ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  drc          3 of 3 items passed, 457 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  clocks       16 of 16 items passed, 1208 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run with ``runs/signoff.csv`` from r12, and every figure agreed: setup WNS +95.7 ps at
SS, hold WNS +19.2 ps at FF, port skew 17.0 ps, IR drop 1.52%, 55,030 placed cells, mutants 96.7% and 100%. The items
not applicable were those of r12 with the same reasons, less ``record``, which now compared.

The own checks beside it passed with the figures of r12 (scan shift 9 of 9 chains, four-state reset, SLVT 2.61%,
idle 5.2%, correlation 14.5 ps and 98.7%, stage margins 18.8 ps at worst, floorplan plan 25 of 25, outline table,
hand-off views within 3 ps).

``make handoff`` wrote the ten hand-off files. Nine of them have the checksums of those built in r12. The GDS differs
only in the creation and modification dates of the library and of each cell: with the BGNLIB and BGNSTR records set
aside, all 10,218,955 records are equal.

CI
==

``.ci/run`` ran on a clean clone of commit ``1a9f5b8`` with an empty ``HOME`` and an empty build folder, beside the
whole sign-off of r12, and passed in 565 s, against the aim of 20 minutes. It ran the function checks (lock, design,
bench, coverage, mutants), the flow through placement with the floorplan check and its bad case, the equivalence of
the placed netlist (EQUIVALENT), the early sign-off, the four-state reset check and the mutant proofs.
