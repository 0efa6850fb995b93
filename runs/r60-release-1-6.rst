======================================================
r60: release 1.6, the mended RTL laid out on each tile
======================================================

Release 1.6 mends two defects of the release 1.2 RTL and lays out the 800 MHz tile, the 1 GHz grade and the
compact tile anew from it. The PROMOTE_EN change, a patch on release 1.1 until now, is part of ``rtl/``.

Defects and tests
=================

The miss queue picked its next demand walk, its next install and each port's next miss response from the lowest
entry that asked, and the prefetch queue its next walk. A returning walk freed the lowest entry, the next miss took it
again, and it sent ahead of entries that had waited longer. With ``WALK_SLOTS`` below the number of waiting entries,
entries 0 and 1 took every walk. Each pick now has a pointer that moves past the entry it served.

A lookup that found no free miss-queue entry was held at S3 while the lookups of its port in S1 and S2 went on and
were answered in line. When the held lookup's page arrived before its replay, by a prefetch fill, its in-line answer
left after theirs. A port lookup that reaches S3 while the hold queue holds a lookup of its port, or while a replay
of its port is in S2, now joins the queue whatever it would give. A replay that misses again with no free entry goes
back to the head, because a lookup of the other port can take the entry that freed for it.

The ``starve`` run now also runs ``test_walk_order`` and the ``hold`` run ``test_inline_order``. The scoreboard fails
any HIT that leaves after the HIT of a lookup accepted later on its port. On the release 1.2 RTL (the sources of
commit ``e593414``) the bench fails both runs::

   fail run/test=hold,seed=7: BENCH FAIL HIT left after the in-line answer to tag 27, which was accepted later
     in cycle 5347: port 0 tag 96 vpn 000330001c vmid 03 asid 0042 access 1001 accepted in cycle 5345
   fail run/test=starve,seed=9: BENCH FAIL port 0 tag 26 vpn 0000100002 accepted in cycle 2762 not answered
     within 600 cycles (cycle 3363, 4203.125 ns)

At 1.0 ns the bench fails both runs on the release 1.2 RTL in the same way, and each mend alone leaves the other
run failing. On release 1.6 all 12 runs pass at 1.25 ns and at 1.0 ns::

   WALK_SLOTS 1: 251 new pages in 8000 cycles, longest wait 505 cycles, limit 600
   WALK_SLOTS 2: 189 new pages in 3000 cycles, longest wait 267 cycles, limit 600
   WALK_SLOTS 3: 278 new pages in 3000 cycles, longest wait 189 cycles, limit 600

The 1 GHz ``flush`` run then met a case that the bench had not allowed for. A demand walk loaded into the request
register in the cycle of a flush is presented after the flush has answered its lookup RETRY, and the bench failed
it as a walk with no waiting lookup. The block behaves as the miss queue is built, which keeps such an entry stale
until its walk returns. The interface now gives the case, and the bench accepts a walk whose lookup a flush answered.

The hand mutants of ``PROMOTE_EN`` were rebased on the lookup unit's new S3 term, and all 17 are caught.

Synthesis
=========

=========================  ============================  ============================
Figure                     Release 1.2 RTL               Release 1.6 RTL
=========================  ============================  ============================
800 MHz cells after scan   6,861.2 um\ :sup:`2`          6,908.6 um\ :sup:`2`
1 GHz cells after scan     6,992.7 um\ :sup:`2`          7,041.1 um\ :sup:`2`
Registers                  8,589                         8,606
=========================  ============================  ============================

The 800 MHz netlist derives a core 0.4% larger than the frozen one, within the floorplan's 1%. The 1 GHz netlist
derives one 1.4% larger, and the release 1.2 netlist was already at 1.0%. The grade keeps the 800 MHz outline, which
its locked area limit names, so it now starts at 53.4% utilization on that core, and ``flow/grade_1ghz.tcl`` gives
53.4% as its starting figure for the floorplan and the plan check.

Stage margins
=============

The first 800 MHz layout (setup +143.4 ps at sign-off) missed its stage-margin check at placement by 34.3 ps against
the margins of release 1.1. The placement figure is now set by the walker input paths into the walk request
register, whose enable the new pick of the miss queue loads. Three attempts followed, each with three draws (placer
seeds 2 to 4) timed by ``signoff run --only slack``.

==========================================  =========  ==========  ============  ==============
Spread of the stage errors over the draws   Placement  Clock tree  Global route  Detailed route
==========================================  =========  ==========  ============  ==============
Flow of release 1.5                         26.8 ps    15.5 ps     15.1 ps       17.9 ps
Placement repaired to 145 ps, then given    30.6 ps    12.4 ps     45.8 ps       33.4 ps
back down to it
And the port budgets picked on each         14.7 ps    8.9 ps      17.4 ps       1.4 ps
stage's parasitics
==========================================  =========  ==========  ============  ==============

In the second attempt the walker input paths read 118.2 ps in the flow against 145.7 ps at sign-off on seed 2, and
125.3 against 119.4 ps on seed 4. That is the cause that r55 found on the compact tile: the port budgets count from
the register nearest the mean clock arrival, and the flow picked it at load with no parasitics. The 800 MHz tile now
picks it on each stage's parasitics, as the compact tile did, and ``scripts/stage_margins.csv`` holds the margins of
the third attempt.

The compact tile's first layout (+177.0 ps at sign-off) missed its check at placement by 32.2 ps against the
margins of r55. The compact tile's placement repair had taken the common target. Its draws with repair aimed at
145 ps and the slack above given back spread by 34.1 ps at placement, because repair acted on the draws that ended
below 145 ps and recovery did not bring the others down to it. Aimed at 160 ps, above every draw, the placement
errors of seeds 2 to 4 lie within 2.4 ps, and every stage within 20.8 ps. ``compact/stage_margins.csv`` holds
those margins.

=========================  =========  ==========  ============  ==============
Draw (compact, 160 ps)     Placement  Clock tree  Global route  Detailed route
=========================  =========  ==========  ============  ==============
Seed 2, sign-off 181.4 ps  -16.2 ps   5.3 ps      -11.1 ps      -10.1 ps
Seed 3, sign-off 168.7 ps  -18.6 ps   19.7 ps     9.7 ps        -3.9 ps
Seed 4, sign-off 186.8 ps  -17.5 ps   2.1 ps      -7.0 ps       -12.1 ps
=========================  =========  ==========  ============  ==============

The 1 GHz grade kept its settings. Its stage errors against the margins of r46 are within 11.1 ps.

Sign-off
========

The default draw of each tile was signed off with ``signoff run ... --record``, which wrote ``runs/signoff.csv``, and
its own checks were run beside it (``make checks check-plan check-outline check-views`` and the ``grade-`` and
``compact-`` forms).

==========================================  =================  =================  =================
Figure                                      800 MHz            1 GHz              Compact
==========================================  =================  =================  =================
Result                                      SIGNOFF PASS, 30   SIGNOFF PASS, 30   SIGNOFF PASS, 30
DEF                                         ``eb675a1a...``    ``a6f569da...``    ``8d24c2fd...``
Setup at SS                                 +151.7 ps          +62.7 ps           +177.0 ps
Hold at FF                                  +17.1 ps           +25.0 ps           +20.8 ps
Standard-cell power                         7.725 mW           9.353 mW           7.383 mW
IR drop (worst rail)                        1.51%              1.02%              1.17%
Port skew                                   19.9 ps            24.6 ps            12.6 ps
Starting utilization                        52.35%             53.36%             55.74%
SLVT share                                  4.26%              5.53%              4.89%
Idle power of full load                     8.8%               8.6%               9.2%
Correlation, mean and within 60 ps          11.5 ps, 97.7%     9.1 ps, 100%       8.9 ps, 99.9%
Largest stage error                         -14.8 ps           -11.1 ps           5.5 ps
Views against the block                     0.95 ps            1.44 ps            0.81 ps
Mutants caught (all, control)               100%, 95%          100%, 95%          100%, 95%
==========================================  =================  =================  =================

The sign-off lines of the three runs, in the order 800 MHz, 1 GHz and compact::

   PASS  slack        42 of 42 items passed, 312 s
   PASS  power        4 of 4 items passed, 665 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 788 s
   PASS  faults       8 of 8 items passed, 42 s
   SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  slack        42 of 42 items passed, 300 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  faults       2 of 2 items passed, 33 s
   SIGNOFF PASS stlb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  slack        42 of 42 items passed, 234 s
   PASS  power        4 of 4 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  faults       2 of 2 items passed, 32 s
   SIGNOFF PASS stlb_compact: 30 passed; not applicable: frozen, antenna, levels, record

The first whole run of the 800 MHz tile failed its faults check once. The clean copy's scan-shift check read the
chain report from the final stage's folder, where only the metal ECO had written one, and the flow writes it at
placement, so ``scripts/checks.mk`` now takes it from there.

The first whole run of the 1 GHz grade, on the same DEF, failed its bench and coverage checks on the ``flush`` run
before the testbench accepted a walk loaded in the cycle of a flush. Its other 28 checks passed, and the run that
this table gives passed all 30.

Not run: a release run from a clean checkout, the DRC windows beside the sign-off check, and the metal ECO stage and
the proofs outside CI on the release 1.6 RTL.
