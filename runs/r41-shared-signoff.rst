=======================================================
r41: 800 MHz sign-off after the grade's shared changes
=======================================================

The grade takes its period from the constraints, so ``constraints/stlb.sdc`` derives the L1 and walker budgets from
``STLB_CLK_PERIOD`` (1250 ps by default), the Makefile passes the period and a settings file to every stage,
``flow/load.tcl`` reads that file, and the 800 MHz modes moved from ``signoff/stlb_common.toml`` into
``signoff/stlb_modes.toml``. This run checks that the 800 MHz release is unchanged by them: ``make signoff`` on the
working state that ``e1e4813`` committed, from a build that had been emptied.

The base rebuilt to DEF ``b87ed458...`` and the ECO to ``e7822a38...``, the checksums of r35 and r38::

    SIGNOFF PASS stlb: 32 passed; not applicable: antenna, levels
    PASS  faults       9 of 9 items passed, 384 s
    PASS  record       22 of 22 items passed, 0 s

Every own check passed, with the figures of r35: setup +136.1 ps, stage margins within 8.4 ps, SLVT 2.58%, idle
8.5%, correlation 9.5 ps, the views within 3 ps and every base layer unchanged. The run took 42 minutes.

The grid setting of the grade (``flow/pdn.tcl``) and the extracted repair floor (``flow/route.tcl``) came after this
run. Each defaults to the 800 MHz value, and ``make layout metal-eco`` with them rebuilt the power grid and the
routing stages of the base to the same databases and both DEFs to the same checksums.
