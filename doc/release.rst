===========================
Fogbow-STLB release notes
===========================

Release 1.6
===========

Release 1.6 mends two defects of the release 1.2 RTL and lays every tile out anew from the mended RTL, which now
holds the ``PROMOTE_EN`` change in ``rtl/``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - The miss queue picks its next demand walk, its next install and each port's next miss response
       round-robin over its entries, and the prefetch queue its next walk. A waiting entry has at most seven walks
       ahead of it, where the lowest entries could take every walk before
     - ``doc/plan.rst`` (*Miss queue and hold queue*), ``doc/interface.rst`` (*Walker share*), r60
   * - The lookups of a port behind a held lookup are held with it and replayed in order, so in-line answers leave
       in accept order on each port. A replay that misses again goes back to the head of the hold queue
     - ``doc/plan.rst``, ``doc/interface.rst`` (*Misses*, *Timing*), r60
   * - The testbench checks answers within 600 cycles under ``WALK_SLOTS`` 1 to 3 (``starve`` run), the in-line
       order after a held lookup (``hold`` run) and the order of HIT answers in every run
     - r60
   * - The 1 GHz grade starts at 53.4% on the 800 MHz outline, which its netlist of the new RTL gives
     - ``doc/plan.rst`` (*1 GHz grade*), r60
   * - The 800 MHz tile repairs every placement to 145 ps, gives back the slack above it, and picks the port
       budgets' reference register on each stage's parasitics. Its stage margins come from three new draws
     - ``flow/load.tcl``, r60
   * - The metal ECO stage and its checks leave the build and CI, and run at commit ``fdf8ec0``
     - ``doc/metal_eco.rst``
   * - The scoreboard checks the miss-response bound of 9 + 7k cycles in every run. It fails a response that is
       over the bound from the earliest S3 cycle and also from the latest that the ports allow
     - ``doc/interface.rst`` (*Timing*), r64
   * - A miter proof under the walker's contract shows mutant 111 equal to the RTL, and the mutant proof cases follow
       the round-robin walk pick
     - ``doc/plan.rst`` (*Mutants*), r62
   * - The comparison with release 1.0 covers the array, its clock gates and the prefetch buffer, whose function is
       that of release 1.0
     - ``Makefile``, r62
   * - The documents bound the APB error at the end of a core reset by two ``pclk`` cycles
     - ``doc/interface.rst`` (*APB access during a reset*)

Each tile was laid out from the release 1.6 RTL and signed off with ``--record`` in run r60, and every own check
passed on it. The release run from a clean checkout (r62, ``make signoff SIGNOFF_ARGS=--release``) rebuilt every DEF
of r60 and passed on all three tiles with the release bars. ``make signoff`` from a clean checkout of ``c681b81``
(r64), whose testbench judges the miss-response bound from the ports, rebuilt the same DEFs and passed on all three
tiles without the release bars. CI passed on clean clones of ``a6b478b`` in 600 s, ``c681b81`` in 748 s and
``1b4fb7c`` in 590 s.

==========  ============================  ==========  =========  ====================
Tile        Sign-off (r60)                Setup, SS   Hold, FF   Standard-cell power
==========  ============================  ==========  =========  ====================
800 MHz     SIGNOFF PASS, 30 checks       +151.7 ps   +17.1 ps   7.725 mW
1 GHz       SIGNOFF PASS, 30 checks       +62.7 ps    +25.0 ps   9.353 mW
Compact     SIGNOFF PASS, 30 checks       +177.0 ps   +20.8 ps   7.383 mW
==========  ============================  ==========  =========  ====================

What was not run, and open items
--------------------------------

- The 1 GHz grade starts at 53.36% utilization on the 800 MHz outline, which its locked area limit fixes, where the
  specification asks for 52% within one point. High synthesis effort, synthesis periods up to 1.1 ns and the
  800 MHz netlist were tried (r61), and none served. The item stands in ``signoff/pending``.
- The metal ECO stage and its spare choice were not run on the release 1.6 layouts. Further DRC draws (r63) checked
  194 of 294 windows of the 800 MHz tile, 176 of 294 of the 1 GHz grade and 165 of 260 of the compact tile, with no
  violation, so no die is covered in full.
- Mutant 111 survives the testbench on every tile. It is proved equal only under the walker's contract, with
  ``scan_en`` low.
- The equivalence checker ends without an answer on mutant 19, the main array and the prefetch buffer, as on release
  1.1, so ``make mutant-equiv`` and ``make release-equiv`` fail and the miter proofs stand in.
- The miss-response bound is not timed for the RETRY answers of a flush that leave before their stale walk is
  answered, because the ports do not show the flush cycle. The ``flush`` run has 26 of them at 1.25 ns and at 1.0 ns
  (r64). A response over the bound from its lookup's earliest S3 cycle but not from the latest is left undecided,
  and so is a permission FAULT over the bound that may be an in-line answer. The sign-off's runs have none of
  either; 7,200 runs from other seeds had one and 15 (r64). An in-line RETRY of a fifth waiter during a flush counts
  as a miss response, which loosens later limits by 7 cycles, and the ``context`` run picks the walk of a response by
  its ID alone.
- From bench seeds other than the sign-off's, the ``workload`` run fails its lookup-rate window in 2 of 600 runs,
  because a promotion falls between the counter reads at one end of the window, and the failure message prints
  garbled (r64).
- The testbench's 600-cycle bound leaves 19% above the 505 cycles measured at ``WALK_SLOTS`` 1, and its windows
  use one traffic shape. The in-line order check of every run covers HIT answers, because FAULT and RETRY answers
  cannot be told apart at the ports from the miss responses of the same status.
- A hit behind a held lookup now waits for a free miss-queue entry and its own replay, so port issue stays
  stopped longer after a hold. The lookup rate of the workload and hold runs stays at 100.00%.
- Every item listed open for earlier releases stays open.

Release 1.5
===========

Release 1.5 changes how a metal-only ECO chooses its spare cells. The function, the RTL and every released layout
stay as they were: the 800 MHz base and ECO, the 1 GHz grade and the compact tile rebuild to DEFs ``b87ed458...``,
``e7822a38...``, ``96948677...`` and ``3f0f5dd7...``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - A spare choice by the slack of the paths through the patch (``make eco-choose``, ``ECO_CHOICE=slack``),
       judged on the base's own timing with hold, slew and load bars, a bounded search of moves, runs of path cells
       into one spare group and spare buffers, and a choice report
     - ``doc/metal_eco.rst``, review rows S1 to S15, r57
   * - The layout stage applies a spare map and writes the map it applied. The released choice of release 1.2 is
       the committed map ``eco/spare_map_r35.tcl``, so the released ECO keeps its DEF
     - r57, the release run
   * - A chain report ``patch_chains.rpt`` of every path through the patch, estimated before the reroute and timed
       after the stage's extraction, with the worst path in ``worst_chain.rpt``
     - ``runs/r57-chains``
   * - A check of an ECO layout's choice (``make check-eco-choice``), seen to fail on the seed 4 distance choice,
       and a test of the chooser on a case whose best choice is known (``make eco-choose-test``). Both run in CI
     - CI
   * - Sign-off configurations for ECO draws on each tile with the ``[frozen]`` check, and ``scripts/eco_draws.sh``,
       which builds, patches and times the draws
     - r57, r58
   * - Final pictures of each tile with the macros, rows and spare groups marked
     - ``runs/r59-final-*.png``

Setup lost to the release 1.2 patch at sign-off, on four release 1.1 bases of each tile (r57):

==========  ======================  ======================
Tile        Slack choice            Distance choice
==========  ======================  ======================
800 MHz     0.5 ps to 15.2 ps       14.3 ps to 112.1 ps
1 GHz       2.9 ps to 23.3 ps       5.9 ps to 28.6 ps
Compact     -0.2 ps to 157.5 ps     30.3 ps to 417.0 ps
==========  ======================  ======================

Open items and limitations
--------------------------

- The compact seed 3 draw loses 157.5 ps with the slack choice and keeps +8.8 ps at sign-off, with slew faults in
  the ECO stage's report, after three attempts on three causes. Its whole sign-off fails the electrical check on
  three pins over the slew limit (r58). Bases to come should carry stronger spares
  (``doc/metal_eco.rst``, *Limitations*).
- The released ECO of release 1.2 keeps its layout and the 13 max-slew faults of its stage report, which sign-off's
  electrical check does not see.
- The chooser test has one case.
- Every item listed open for releases 1.4, 1.3 and 1.2 stays open.

Release 1.4
===========

Release 1.4 adds the compact 800 MHz tile ``stlb_compact`` for dies that place the tile 96 times. The tile has
exactly the function of release 1.2, with the clocks, port budgets, macros, pin sides and aspect of the 800 MHz
tile, on a die of 23,883 um\ :sup:`2`, 15.08% below the 800 MHz tile. It starts at 55.4% utilization, not at the
52% of the specification. The 800 MHz tile and the 1 GHz grade are unchanged and rebuild to the same DEFs.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - The compact tile's plan: outline from the figures, macros and channels, pins, grid, targets, spares and
       margins. Ten review findings, rows C1 to C10
     - ``doc/plan.rst``, ``doc/design_review.rst``
   * - The shared layout scripts take a tile's outline, halos, pin scaling, grid halo, pin-cluster blockages,
       fixed spares, slack recovery, tree target and overflow limit from its settings file, each defaulting to the
       800 MHz value. The grade's make targets became a template (``flow/tile.mk``)
     - r53, the release run
   * - The plan check also checks the core margin, and its bad case must cause every failure it plants. Before, it
       passed on a crash of the checker
     - CI
   * - Outline trials (``make compact-trial``, ``compact/trials``)
     - r50
   * - The compact flow (``flow/compact.mk``, ``flow/compact.tcl``): 1.08 um margin and halos, pins scaled onto the
       smaller edges in their frozen order, M8 straps every 10.8 um, soft blockages in front of the 256-pin bank
       runs, fixed spares, recovery of spare slack at placement and tree, every later stage aimed at 165 ps, and up
       to four global-route overflows left to detailed routing
     - r51, r52, r53
   * - Every compact stage after the tree reads the constraints again after each estimate or extraction, so that the
       port budgets count from the register that sign-off picks (``::port_budgets_on_wires``, off for the released
       tiles). The own checks that time the compact tile do the same
     - r55
   * - The compact tile's sign-off configuration, its views in ``views/compact`` with a ``[[rebuilt]]`` check, its
       outline table ``doc/outline_compact.rst`` and its stage-margin tables
     - r55
   * - ``make signoff`` signs off all three tiles, and ``make ci`` runs the three layout flows side by side
     - the release run, CI

The compact tile's figures against the 800 MHz tile (r35 and r55):

==================================  ==========  ==========
Figure                              800 MHz     Compact
==================================  ==========  ==========
Die area                            28,123 um2  23,883 um2
Setup slack at SS                   +136.1 ps   +177.0 ps
Hold slack at FF                    +18.4 ps    +20.1 ps
Standard-cell power                 7.617 mW    7.131 mW
IR drop, worst rail                 1.60%       1.10%
SLVT share                          2.58%       3.52%
Idle power of full load             8.5%        10.5%
Final cell area                     8,224 um2   8,031 um2
==================================  ==========  ==========

What was run
------------

- r50 placed and routed globally five outlines. B, the goal's outline with 1.08 um margin and halos, was chosen. C
  and D ran short of bins for the spare groups, and E broke the grid near the macros.
- r51 signed off the compact tile and passed, and calibrated the stage margins on seeds 2 to 4, whose tree errors
  spread by 25.7 ps. Seed 2 first stopped on one global-route overflow above bank 0.
- r52 aimed the tree at 165 ps. The trees then agreed within 3.1 ps, but the routes ended 126 to 167 ps apart.
- r53 aimed every later stage at 165 ps and signed off the tile with ``--record``. Every own check passed except
  the stage margins, which spread by 27.6 ps at the tree and 27.1 ps at global route.
- r54 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``a0dfbbf``. All three tiles rebuilt to
  their DEFs and gave SIGNOFF PASS with faults and records all passing. The compact stage-margin check failed as in
  r53, so the target ended with exit status 2.
- r55 found the cause of the spread. Every stage had picked the walker budgets' reference register with no
  parasitics loaded. With the constraints read again on each stage's parasitics, seeds 2 to 4 signed off within
  3.0 ps of each other and the margins spread by 15.5 ps at most. The default draw gave SIGNOFF PASS with
  ``--record``, and every own check passed, the stage margins included (largest error 6.2 ps).
- r56 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``2b3bf41``. All three tiles rebuilt to
  their DEFs (the compact tile's of r55) and gave SIGNOFF PASS with faults and records all passing, and every own
  check passed, so the target ended with exit status 0.

What was not run
----------------

- No metal-only ECO was tried on the compact tile.

Open items and limitations
--------------------------

- The compact tile keeps 55.4% starting utilization, not 52% (C1).
- The ECO stage picks spares without weighing the slack of the patch chain (C6, G6).
- Every item listed open for releases 1.3 and 1.2 stays open for the compact tile.

Release 1.3
===========

Release 1.3 adds the 1 GHz speed grade ``stlb_1ghz`` for the core bin that runs the tile at 1 GHz at the same slow
corner. The grade has exactly the function of release 1.2. It is laid out afresh from the release 1.2 RTL on the
outline, macro places and pins of the 800 MHz tile, and signed off under its own configuration and locked limits.
The 800 MHz block of release 1.2 is unchanged and rebuilds to the same DEFs.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - The timing of the release 1.2 design at 1 GHz at placement, by pipeline stage, with the parts of each worst
       path (``make stage-budget``)
     - r39; ``doc/plan.rst``
   * - The grade's plan: limits, stage and port budgets at 1.0 ns, grid, targets, margins. Twelve review findings,
       rows G1 to G12
     - ``doc/plan.rst``, ``doc/design_review.rst``
   * - The constraints take the core period from ``STLB_CLK_PERIOD`` and derive the L1 and walker budgets as 40% and
       50% of it. The layout stages read a grade's settings file after the common ones. The 800 MHz modes moved to
       ``signoff/stlb_modes.toml``
     - r41
   * - The grade's flow (``flow/grade_1ghz.mk``, ``flow/grade_1ghz.tcl``): M8 straps every 10.8 um, repair to 75 ps
       at placement and 60 ps after, repair after extraction up to 60 ps, and no full adder
     - r40, r42, r43, r45
   * - The grade's stage margins from seeds 2 to 4 (``grade_1ghz/stage_margins.csv``)
     - r44, r46
   * - The grade's sign-off configuration with three faults of its own checks, its views in ``views/1ghz`` and a
       ``[[rebuilt]]`` check of them
     - r47
   * - ``make signoff`` signs off both grades, and ``make ci`` runs the grade through placement with the plan check,
       equivalence and early sign-off
     - r48

The grade's figures against the 800 MHz block (r35 and r47):

==================================  ==========  ==========
Figure                              800 MHz     1 GHz
==================================  ==========  ==========
Setup slack at SS                   +136.1 ps   +68.9 ps
Hold slack at FF                    +18.4 ps    +24.6 ps
Standard-cell power                 7.617 mW    9.503 mW
IR drop, worst rail                 1.60%       0.92%
SLVT share                          2.58%       4.61%
Idle power of full load             8.5%        9.3%
Placed cells                        60,457      61,146
==================================  ==========  ==========

What was run
------------

- r39 timed the release 1.2 RTL synthesized for 1.0 ns at placement. Four stages were short before repair, the
  worst by 155.9 ps from the miss queue to the counters, and placement repair closed all of them.
- r40 laid out the grade with the 800 MHz grid and read a drop of 1.99% on VSS. r42 halved the M8 pitch and read
  0.99% and 0.69%.
- r41 ran ``make signoff`` on the shared changes, with SIGNOFF PASS and the 800 MHz DEFs unchanged.
- r43 drew three seeds, whose placement errors spread by 26.6 ps. r44 drew them again with a reachable placement
  aim and repair after extraction, and every stage spread by 21.4 ps or less.
- r45 signed off the grade, and every check of the sign-off command passed, but the grade's own views check failed
  on the clean copy. The Liberty view was 17.9 ps optimistic on ``l1i_req_valid``, whose path ran through a full
  adder's ``CON`` to ``SN`` arc, which the model writer drops. The grade now leaves the full adder out, and r46
  calibrated the margins again.
- r47 signed off the final grade with ``--record``, and r48 ran the release bars on both grades from a clean
  checkout.
- r49 made the change of release 1.2 in metal on a 1 GHz base of the release 1.1 RTL, which cost 25.3 ps of setup
  at sign-off (+72.1 ps to +46.8 ps).

What was not run
----------------

- No metal-only ECO was made on the released grade itself, and the trial of r49 had no whole sign-off run.
- No synchronizer MTBF was computed, because the kit has no metastability figures.
- OpenSTA's own model writer was tried in place of the router's on the r45 netlist, but its models failed the views
  check on 2,102 values, so it was not used.

Open items and limitations
--------------------------

- The grade leaves 60 ps of setup for a metal-only ECO. The trial of r49 cost 25.3 ps on one draw, but the patch of
  release 1.2 cost 14 ps to 112 ps on four 800 MHz draws, and the ECO stage still picks spares without weighing the
  slack of the patch chain (review row G6).
- Placement repair does not reach its 75 ps aim on every draw (seed 4 stopped at 65.6 ps in r46), so the placement
  figure of such a draw is the path it leaves worst.
- Every item listed open for release 1.2 stays open for both grades.

Release 1.2
===========

Release 1.2 adds CTRL[1] ``PROMOTE_EN`` (reset 1), with which software can keep buffer hits out of the main array.
It is made as a metal-only ECO on a new base layout: the RTL of release 1.1 with 504 spare cells, placed after global
placement. The base is signed off (run r32), and so is the ECO layout (run r35, and run r38 with the release bars
from a clean checkout). Release 1.1 is rebuilt from its own commit.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - CTRL[1] ``PROMOTE_EN`` in the specification, with its outcomes against traffic and resets, and the RTL change
       as the patch ``eco/promote_en.patch``, which make applies to a copy of release 1.1's RTL
     - ``doc/interface.rst``, ``doc/plan.rst``, ``doc/design_review.rst`` (E1 to E10)
   * - The testbench follows the change, checks release 1.1 under a define, has the new directed cases, and catches
       mutants 9 and 108 in its gate run. 17 hand mutants of the change are all caught (``make promote-mutants``)
     - r33
   * - A spares stage after global placement: 24 groups of 21 cells, placed by bins, halos and control-cell density,
       and a base sign-off configuration ``signoff/stlb_base.toml``
     - r32
   * - A metal ECO stage (``make metal-eco``) that finds the changed logic by simulation and proof on both netlists,
       maps it onto free spares, moves the loads, buffers wide patch nets with spare buffers and reroutes the touched
       nets, and a check that every GDS layer below M1 is unchanged (``make check-base-layers``)
     - r34, r35; ``doc/metal_eco.rst``
   * - Stage margins from three draws of the base flow with spares, each with the same ECO applied. The base
       flow's stages are judged against the base's own sign-off slack (``make base-slack``), and the metal ECO stage
       against the ECO layout's
     - r31, r35
   * - DRC of the windows that hold the ECO's changes, listed from the base and ECO DEFs (``make eco-windows``)
     - r36
   * - Power with ``PROMOTE_EN`` at 0 on the workload (``make power-promote-off``)
     - r37
   * - The power comparison labels what its macro rows count and adds the sign-off rows with the specification's
       fixed 8.4 mW of macro power
     - ``runs/r28-power.rst``

The ECO layout's figures against its base (r32 and r35):

==================================  ==========  ==========
Figure                              Base        ECO layout
==================================  ==========  ==========
Setup slack at SS                   +150.5 ps   +136.1 ps
Hold slack at FF                    +18.4 ps    +18.4 ps
Standard-cell power                 7.615 mW    7.617 mW
IR drop                             1.60%       1.60%
Spares used                         0           22 of 456
Nets rerouted                       0           54
==================================  ==========  ==========

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - r31
     - Three draws of the base flow (placer seeds 2 to 4) and their sign-off slack, and in r35 the ECO on each
   * - r32
     - ``make signoff-base SIGNOFF_ARGS=--record``: SIGNOFF PASS on the base, every own check passing
   * - r33
     - The testbench on both releases, mutants, coverage and the hand mutants of the change
   * - r34
     - The first ECO stage and its sign-off: SIGNOFF FAIL, the patch incomplete (``runs/r34-metal-eco.rst``)
   * - r35
     - ``make signoff SIGNOFF_ARGS=--record`` on the committed ECO: SIGNOFF PASS with 31 checks, every own check
       passing, ``runs/signoff.csv`` written and the views rebuilt
   * - r36
     - DRC runs with further seeds on the windows that hold the ECO's changes
   * - r37
     - The sign-off power check with ``PROMOTE_EN`` cleared after reset, and with it set
   * - r38
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``c01d18c``
       (``runs/r38-release.rst``)

What is open
------------

* DRC checked 88 of the 91 windows that hold a change of the ECO, and found no marker of a judged rule (r36). The 3
  left (12,4, 19,3 and 19,4) lie over macros and were not drawn by any of 242 seeds. The stock rules that the check does not judge include
  spacing rules of M4, M5 and the V2 and V5 vias, and 940 of their markers touch ECO wires, so a spacing fault of the
  ECO in those rules would not show. The whole die is not covered either (231 of 294 windows).
* Review row E10: the workload makes 40 fills and never fills the buffer, and the macro views charge a fixed energy
  on each clock edge, so the extra bank reads with the bit at 0 have no power figure. Standard-cell power with the
  bit at 0 is 7.525 mW on the workload (r37).
* Review row E2: software written for release 1.1 clears ``PROMOTE_EN`` with every CTRL write and must be changed to
  write the bit as 1.
* The ECO stage takes each spare by the pins of its own nets, not by the slack of the patch chain. On the seed 4
  draw the ECO cost 112 ps of setup, against 14 to 28 ps on the others, and a larger patch could miss timing in
  metal alone.
* The sign-off equivalence and RTL checks compare with scan off, as in release 1.1, and the equivalence checker's
  open cases of release 1.1 (mutant 19, the release-equivalence units) are unchanged.

Release 1.1
===========

Release 1.1 is the ``stlb`` block of release 1.0 with standard-cell power at the workload cut from 11.52 mW to
7.25 mW, 37% lower, against a goal of 9.79 mW. Its RTL is that of commit ``7df0c6b`` and its flow that of commit
``9f22d97``. The layout and figures of run r28 come from commit ``83f6de5``, and run r29 rebuilt it from a clean
checkout of commit ``d1870de``. The outline, the macro places and the pins are those of release 1.0.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs and documents
   * - Clock gates in the RTL for the register groups that load rarely: main-array valid and LRU bits in 32 groups of
       eight sets, prefetch-queue keys, miss-queue keys and translations, and the upper 24 bits of each counter
     - r14, r15, r21; ``doc/plan.rst`` (Clock gating), ``doc/design_review.rst`` (P1 to P4)
   * - Way and bank macros are read for a lookup only where the set holds a valid way in them, so macro power is
       0.021 mW below release 1.0
     - r15, r16
   * - Pins placed from a table of release 1.0's places (``flow/stlb_pins.tcl``)
     - r18
   * - The sign-off RTL check proves all 8,589 registers, after the prefetch-queue result slot was guarded and the
       queue count's first rank written as full adders
     - r18
   * - A directed bench for the gates and macro reads (``tb/stlb_gating_tb.sv``), a planted fault for each own check,
       the power breakdown (``make power-groups``) and the standard-cell power goal
     - r21, r23
   * - Setup repair aims at 160 ps at placement and at 125 ps after it, in place of 80 ps at every stage, because the
       release 1.1 draws reached more than 80 ps unrepaired and their stage figures then followed whichever path each
       draw left worst
     - r22, r26, r27; ``doc/plan.rst`` (Stage estimates and margins)
   * - Stage margins from three draws of the final flow, seeds 2 to 4 of r27
     - r27, r28

Power
-----

The sign-off power check of r28 (TT, ``test=workload,seed=1``), against r12, by ``scripts/power_compare.py``:

.. include:: ../runs/r28-power.rst

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run
   * - r28
     - ``make signoff SIGNOFF_ARGS=--record`` at commit ``83f6de5``, with the flow of ``9f22d97``: SIGNOFF PASS, 30
       checks passed, ``runs/signoff.csv`` written, and every own check passed (scan shift, four-state reset, SLVT
       share, idle power, correlation, stage margins, floorplan plan, outline and views)
   * - r29
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``d1870de``
       (``runs/r29-release.rst``)
   * - r23, r24
     - The sign-off and release runs of the layout with the repair targets of release 1.0, whose stage-margin
       check failed at placement by 0.5 ps
   * - r14 to r22, r26, r27
     - The power attempts, the stage-margin draws and the fixes that the records give
   * - DRC windows
     - Further draws of the sign-off DRC on earlier layouts (``runs/r25-drc-windows.rst``): 163 of 294 windows on the
       r23 layout and 189 on the release 1.0 layout, with no marker of a judged rule

What is open
------------

* DRC coverage. Each sign-off DRC run checks 59 of the die's 294 windows and favours windows with many logic cells.
  On the release 1.1 layout 28 windows stay unchecked after 44 runs (``runs/r30-drc-windows.rst``).
* The equivalence checker ends without an answer on mutant 19 of the release 1.1 RTL (``make mutant-equiv``), so
  that target fails and CI does not run it. A miter proof with SymbiYosys stands in (``make mutant-proof``,
  ``tests/mutants/prove_open.sh``). It proves mutant 19 equal to the original from reset by k-induction and finds the
  resend mutant different, and it runs outside CI.
* ``make release-equiv`` proves the prefetch queue, the miss queue, the counters and the main array's gates (its
  macros as boxes) equal to release 1.0 from reset, and finds a narrowed gate enable different. The main array with
  its macros modelled and the prefetch buffer end without an answer, because a fill writes back read data that is
  equal in both releases only in the cycle after a read, so the check fails and runs outside CI. For those two a
  miter proof with SymbiYosys stands in (``make release-proof``, ``tests/equiv/prove_open.sh``, 1,033 s). It proves
  the masked outputs of both releases equal from reset by k-induction, and finds a narrowed bank read and a narrowed
  set-group gate enable different. Each macro is one shared array for both releases, a restatement of the macro
  model whose match with the model was checked by reading, the proof asserts that both releases write each macro
  alike, the clock gate is a model written for the proof, and registers without a reset power up alike. It runs
  outside CI.
* DRC windows of the release 1.1 layout (``runs/r30-drc-windows.rst``): the r28 run and 43 further seeds checked
  266 of the die's 294 windows with no marker of a judged rule. The 28 windows left lie mostly over the macros.

Known limitations
-----------------

* The SRAM timing and power views are typical only, so macro timing, macro power and the IR drop under the macros
  are estimates.
* The sign-off command's notes on closing for ASAP7 report hold 4 to 6 ps worse inside a chip top than in the block
  alone, a figure that no run of this project measured. The block keeps 16.5 ps at FF.
* The gate enables of the register groups are supersets of their loads. A narrower enable still passes the locked
  testbench, which is why ``tb/stlb_gating_tb.sv`` checks each such loss at the ports. At a release the sign-off
  counts mutants by the locked testbench alone (93.3% and 95%), and two of its survivors (9 and 108) are caught only
  by the directed bench.
* The equivalence check that CI runs on the placed netlist takes the payload registers that no reset sets as chosen
  after reset and unknown RTL bits as free, which says less than a strict proof.
* The timing models cannot hold the delay bound of ``rst_n`` and ``presetn``, which the chip constraints must state
  again.
* Mutant 19 of the sign-off's draw survives the testbench. On release 1.1 it is proved equal to the original by the
  miter proof above, on the prefetch queue alone, with a clock-gate model written for the proof and with the
  registers that no reset sets powering up alike in both copies. Mutant 99 is caught only in scan mode.

Release 1.0
===========

Release 1.0 is the routed ``stlb`` block of the frozen RTL (commit ``ea4ce9a``) at the default prefetch queue depth of
18, built by the flow of commit ``767b23b`` and signed off by run r12.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and SRAM models
     - ``rtl/``, ``models/``
   * - Testbench and reference model
     - ``tb/``
   * - Specification, interface, design review, integration guide
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``, ``doc/integration.rst``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/stlb.sdc``
   * - Flow from synthesis to GDS and hand-off views
     - ``flow/``, ``tools/``, ``Makefile``
   * - LEF and Liberty models at SS, TT and FF
     - ``views/``, committed, and compared with fresh ones by every sign-off run
   * - GDS, routed netlists, SPEF, SDC of each mode
     - built by ``make handoff`` into ``build/stlb/handoff``, not committed
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Run records
     - ``runs/``

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What was run
   * - r12
     - ``make signoff SIGNOFF_ARGS=--record``: the layout, the hand-off views, the whole sign-off run (SIGNOFF PASS,
       29 checks passed, ``runs/signoff.csv`` written) and the own checks (scan shift, four-state reset, SLVT share,
       idle power, RC correlation, stage margins, floorplan plan, outline table, hand-off views), all passing
   * - r13
     - The same from a clean checkout of commit ``57c66ca`` with ``SIGNOFF_ARGS=--release`` (SIGNOFF PASS, 30 checks
       passed, the record compared), and ``make handoff``. The layout, every figure and the views equalled r12's; the
       GDS differed only in its dates.
   * - CI
     - ``.ci/run`` from a clean clone with an empty home folder: the function checks (design, bench, coverage,
       mutants), the flow through placement with the floorplan check and its bad case, equivalence of the placed
       netlist, the early sign-off, the four-state reset check and the mutant proofs, in 565 s
   * - r05 to r11
     - Draws of the flow with four placer seeds each, timed by the sign-off slack check, which set the estimates,
       the repair targets and the stage margins

The sign-off command reported ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` as not applicable in r12,
each with its own reason, which ``runs/r12-signoff.rst`` quotes.

What was not run
----------------

- No gate-level test of the scan capture and no fault coverage. The sign-off command reports ``faults`` as not
  applicable (see r12), and the own scan check shifts patterns through the chains only.
- No timing of the block inside a chip top. The sign-off command's notes on closing for ASAP7 report hold 4 to 6 ps
  worse inside a chip top than in the block alone, a figure that no run of this project measured. The block keeps
  19.2 ps at FF.
- No SRAM layout, because the kit has none, so the SRAM cells are empty in the GDS and the decks do not see them.

Known limitations
-----------------

- The SRAM timing and power views are typical only. Paths through the SRAMs are timed with a 10% derate each way, and
  macro power and the IR drop under the macros are estimates.
- The sign-off DRC on ASAP7 checks a sample of the layout's windows, 59 of the die's 294 windows in r12, and other windows are not checked.
- The flow's own extraction reads about 8% more wire capacitance than the sign-off extraction, so the flow's route
  and ECO figures lie about 9 ps below sign-off. The stage margins carry that difference.
- The stage margins rest on three draws of the flow, seeds 2 to 4 of r11 (``scripts/stage_margins.csv`` of commit
  ``767b23b``). The clock-tree stage had the widest spread, 19.0 ps against the 25 ps limit, and the final layout lay
  18.8 ps off there, as the flow tables of r12 gave them.
- The equivalence check that CI runs on the placed netlist takes the payload registers that no reset sets as chosen
  after reset and unknown RTL bits as free, which says less than a strict proof. The sign-off command's own checks
  of the final netlist are not relaxed.
- The Liberty models are written with the router's timing of joint switching at gate inputs turned off, as the
  sign-off timer has it. The router's own timing of the block keeps it, which reads hold at some inputs up to 24 ps
  more pessimistic than the models.
- The timing models cannot hold the delay bound of ``rst_n`` and ``presetn``, which the chip constraints must state
  again.
- Mutant 19 of the sign-off's draw survives the testbench. The equivalence checker proves the mutated prefetch queue
  equal to the original from reset (``make mutant-equiv``), on that module alone and with reads past the end of the
  queue fixed alike in both copies. Mutant 99 is caught only in scan mode, because only there can a core reset last
  one cycle.
- The sign-off RTL check proved 27,147 of 27,150 compare points and took 3 (``u_apb.rdata_q[17]``,
  ``u_apb.rdata_q[18]`` and ``u_pfq.s3_fill_match_q``) from 20,000 random cycles.
