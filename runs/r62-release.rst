=====================================================
r62: release run and proofs of release 1.6
=====================================================

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of ``f89f097`` with an empty build folder, in 135
minutes, beside the proofs below and the scratch syntheses of r61. It built and signed off the 800 MHz tile, then
the 1 GHz grade, then the compact tile, each with the release bars and its own checks, and ended with exit status 0.

============  ================  ===========================  ==================  ==========  =========  ========
Tile          DEF               Sign-off                     Faults, record      Setup, SS   Hold, FF   Checks
============  ================  ===========================  ==================  ==========  =========  ========
800 MHz       ``eb675a1a...``   SIGNOFF PASS, 30 checks      9 of 9, 22 of 22    +151.7 ps   +17.1 ps   passed
1 GHz         ``a6f569da...``   SIGNOFF PASS, 30 checks      3 of 3, 22 of 22    +62.7 ps    +25.0 ps   passed
Compact       ``8d24c2fd...``   SIGNOFF PASS, 30 checks      3 of 3, 22 of 22    +177.0 ps   +20.8 ps   passed
============  ================  ===========================  ==================  ==========  =========  ========

Every DEF equals the one of r60, and so do the slacks and the standard-cell power (7.725, 9.353 and 7.383 mW). The
lock check was not applicable in the clone, which lay outside the folder that holds the locked limits::

    N/A   lock         there is no ../shared/lock, so nothing was compared

In the project's own checkout ``signoff run --only lock`` passed on all three configurations, with 2 of 2 items each.
The own checks of the compact tile read::

    scan_shift: 9 of 9 chains shift correctly, 8600 flops: PASS
    slvt_share: SLVT share 4.89% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 9.2% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 8.9 ps (limit 25.0), 99.9% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error -5.5 ps (limit 25.0): PASS
    check_plan: 26 passed, 0 failed
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS

The largest stage-margin errors were -14.8 ps on the 800 MHz tile and -11.1 ps on the grade.

Each sign-off's mutation check passed with 30 of 30 mutants over all modules and 19 of 20 in control logic. Mutant
111 survived on every tile::

    survivor 111 (control): rtl/stlb_pfq.sv:250: 'rst_n && enqueue && free_index == 6'(entry)' stuck at 1 as the
    condition of 'key_q <= predict_key;', in the logic of u_pfq.key_store[16].key_q

Mutant 111
----------

The ``context`` run already holds a prefetch walk in all 18 entries and reads STATUS at full depth, and it passes on
mutant 111 in the simulator and in the sign-off's own simulation. With ``key_q`` clocked by ``clk`` instead of its
gated clock, the same run fails ("lookup 314 never answered"). The key's clock gate opens only while entry 16 is the
first free entry, so the extra loads land in a free entry, and no reader takes the key of a free entry. No test at
the ports can fail on the mutant, so a proof answers it (case ``key16`` of ``tests/mutants/contract_cases.txt``).

The first miter let the key of every free entry differ. From power-up it found the walk key different when no walk
was sent, because ``send_key`` reads entry 0 then. With the registers alike at power-up and the walk key compared only
with ``send_valid``, k-induction ran for 30 minutes without an answer, and PDR had not ended after 26 frames. Letting
the key of entry 16 alone differ while it is free, the induction proved the case in 65 s. The bad case ``key2_open``
was found different in a bounded search of 101 s.

Proofs outside CI
-----------------

================================  ============================================================  =====================
Target                            Result on the release 1.6 RTL                                 Time
================================  ============================================================  =====================
``make mutant-proof``             draw19 equal, resend different, key16 equal, key2_open         9 min
                                  different: PASS
``make mutant-equiv``             draw19 without an answer (exit 2), resend different: FAIL      13 min
``make release-proof``            prefetch buffer and array equal to release 1.0, both wrong     21 min
                                  copies different: PASS
``make release-equiv``            array gates proved equal, array and prefetch buffer without    53 min
                                  an answer (exit 2 after 1758 s and 1399 s): FAIL
``make release-equiv-bad``        array gates with one enable narrowed found different: PASS    29 s
================================  ============================================================  =====================

The equivalence checker ends as it did on release 1.1, and the miter proofs stand in for it where it gives no answer.
``make release-equiv`` now compares only the array, its gates and the prefetch buffer, whose function is that of
release 1.0. The queues and the registers changed their function in releases 1.2 and 1.6.

What was not run
----------------

The metal ECO stage, its spare choice and the DRC windows beside sign-off were not run on the release 1.6 layouts.
