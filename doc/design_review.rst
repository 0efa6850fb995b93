=========================
Fogbow-STLB design review
=========================

Each fault below was shown on the plan with a concrete case before design work, and the plan was fixed as stated.
A ``test=`` entry is a run of the testbench with that plusarg. The runs also check every RTL assertion. The last
column gives the result on the current RTL and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The block is idle with the root gate closed when a hit arrives. The busy term saw the buffered request only in
       cycle 1, so the first gated edge came a cycle late, and the hit returned in cycle 5 or was lost when the buffer
       popped.
     - high
     - The L1 handshake of the current cycle is part of the busy term, and a port buffer entry leaves only while the
       gate is open.
     - ``test=gate``, RTL assertions that a port buffer issues and a response loads only on an open gate
     - Pass
   * - R2
     - Page A is installed, the block goes idle and ``rst_n`` is held low. The gated branch gets no edge, so its
       synchronous resets never act and A still hits after release. A registered ``ready`` also stays high until the
       first edge of the reset and takes a transfer that is lost.
     - high
     - The reset and two cycles after release are part of the busy term. The handshake outputs are ANDed with a
       reset synchronizer of their domain.
     - ``test=reset_core``, ``test=reset_apb``, RTL assertion that no handshake completes in reset
     - Pass
   * - R3
     - Both ports miss page P in consecutive cycles. The second lookup compares before the first one allocates, so P
       gets two walks and two installs into one set. Three buffer hits in a row give three promotions.
     - high
     - The S2 compare also matches the allocation in S3. Entries stay matchable until two cycles after their write,
       and a duplicate promotion is dropped.
     - ``test=same_page``, RTL assertions on one-hot match vectors and one walk per page
     - Pass. The run first found a second demand walk for a lookup that arrived one cycle before the prefetch
       result of its page. The S2 compare now also covers the result loading into the fill register, and an
       assertion on each allocation checks one walk per page and context across both queues.
   * - R4
     - Six demand walks are outstanding. Reserving a miss-queue entry for every lookup in S1 to S3 leaves room for two
       lookups in flight, so even pure hits drop to two lookups in three cycles.
     - high
     - A three-entry hold queue at S3 takes misses that find the queue full, and issue stops only while it holds an
       entry.
     - ``test=hold``, ``test=workload``
     - Pass. ``lookup_rate_pct`` reads 100.00 (run r12).
   * - R5
     - In a stride-3 stream the prefetched page hits the buffer and the predictor never sees it. The next miss shows a
       delta of 6 and mistrains the entry, so only one page in four is prefetched.
     - medium
     - The predictor trains on every first main-array miss, buffer hits included.
     - ``test=stride``
     - Pass
   * - R6
     - L1I is idle and L1D issues every cycle. Two L1D lookups merge on one walk, and every later L1D lookup hits, so
       the
       second miss response never finds a free cycle.
     - medium
     - A miss response that has waited four cycles takes one S1 slot away from its port.
     - ``test=starve``
     - Pass
   * - R7
     - A core reset shorter than one ``pclk`` period meets an APB write. The APB side never sees the reset, and either
       hangs or reports an error for a write that took effect.
     - medium
     - After a reset the core side alone decides the outcome (the first fix, a "not ready" level, was replaced, see
       S4).
     - ``test=apb_core_reset``, ``test=reset_apb``
     - Pass
   * - R8
     - A demand miss under ASID 5 is outstanding when the core switches to ASID 6. The walker returns an ASID 6
       translation, nothing answers the lookup, and six such entries stop the block.
     - medium
     - The waiters are answered RETRY and the entry frees. The translation is installed under its own context.
     - ``test=context``
     - Pass
   * - R9
     - The port budgets count from the mean arrival at the port registers. Request buffers on the free branch and
       response and walker registers behind the root gate differed by 150 to 200 ps, beyond the skew that sign-off
       allows.
     - medium
     - Every register on a port path is on the always-on branch, and the wide ones sit behind leaf clock gates.
     - Port arrival report of the clock tree stage of the routed run, at SS and FF
     - Pass. The worst of 630 port registers is 15.0 ps from the mean, within 62.5 ps.
   * - R10
     - The plan's east strip was about 36 um wide, with 3,320 um\ :sup:`2` of rows for 2,550 to 2,960 um\ :sup:`2` of
       queues, walk unit and predictor logic, which is 77 to 89% before scan and hold buffers.
     - medium
     - The buffer macros face east, which widens the strip to 54 um. Units are not fenced, and the flow reports the
       row
       utilization of each region.
     - ``scripts/check_plan.tcl`` (row utilization of each region after global placement)
     - Pass at the default depth. Regions are at 51.8 to 60.6%, the east strip at 57.3%.
   * - R11
     - The plan's 190 by 119 um core, less 12,031 um\ :sup:`2` of macros with halos, gives 56.7% for 6,000 um\
       :sup:`2`
       of cells, not 52%.
     - medium
     - Halos are counted, and the floorplan script derives the core from the netlist.
     - ``scripts/check_plan.tcl`` (52% within one point)
     - Pass. 51.92% on the frozen core of 200.934 by 125.550 um (run r12).
   * - S1
     - Page X is installed, the OS remaps it and invalidates the core's TLBs, but nothing reaches this block. X keeps
       hitting the old PPN, also from the buffer and from a walk that returns after the invalidation.
     - high
     - ``CTRL.FLUSH`` clears every valid bit, makes walks in flight stale and answers their waiters RETRY.
     - ``test=flush``
     - Pass
   * - S2
     - An execute lookup to a readable, non-executable page walks with the execute bit, and a load joins it. The
       walker
       faults, and both get FAULT although the load is legal.
     - high
     - A demand FAULT answers only the waiters with the walk's access bits, and the others walk again with their own.
       An OK result is checked for each waiter.
     - ``test=context``
     - Pass
   * - S3
     - With the miss queue full, lookups X, Y and X are held without a compare. Both X lookups later take entries and
       walk, and a later X matches two entries.
     - high
     - Held lookups replay through S1 and are compared again with both queues. The predictor's duplicate check
       includes the hold queue.
     - ``test=hold``, RTL assertions on one-hot match vectors
     - Pass
   * - S4
     - A core reset shorter than one ``pclk`` period. The APB side raised a write at the edge at which it sampled "not
       ready", the core performed it, and the APB side ended it with an error.
     - medium
     - The "not ready" level is removed. After a reset the core side answers a request that it finds high with an
       error and performs nothing.
     - ``test=apb_core_reset``
     - Pass
   * - S5
     - ``scan_mode`` held the reset synchronizer outputs inactive, so no capture pattern could assert a reset, and a
       stuck reset of a valid bit escaped every pattern.
     - medium
     - In ``scan_mode`` the raw ``rst_n`` and ``presetn`` replace the synchronizer outputs.
     - Scan shift simulation through every chain (``scripts/scan_shift.sh``)
     - Pass. All nine chains shift correctly.

Release 1.1
===========

The clock gates of the register groups and the reads of only the macros that can hit (``runs/r14-power-gates.rst``
to ``runs/r16-power-reads.rst``) were reviewed in the same way before the layout was signed off. The review ran the
12 testbench runs, a lockstep simulation of release 1.0 against 1.1 on random traffic (3.4 million cycles at queue
depths 16, 18 and 40, no mismatch), mutants of each new enable, and timing of the new enables before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - A gate enable that misses a term passes all 12 testbench runs. Without the S3 term, a parity error on a hit
       in set 0x1A opens no group in its cycle, the clear of the bad way is lost, and ``PARITY_ERRORS`` reads 2 after
       the next lookup. The answers stay right, because the block walks again.
     - medium
     - A directed bench whose cases show each such loss at the ports, and proofs of the changed units against
       release 1.0.
     - ``tb/stlb_gating_tb.sv`` (eight runs, in the sign-off's coverage and mutants), ``make release-equiv``
     - Pass for the bench, which catches the seven mutants of the review. The proofs hold for the prefetch queue,
       the miss queue, the counters and the array's gates with its macros as boxes. The array with its macros and
       the prefetch buffer end without an answer, and ``make release-equiv`` fails on them. Both are proved by the
       open miters of ``make release-proof`` instead. The queues and the counters changed function in releases 1.2
       and 1.6, so the target now compares the array, its gates and the prefetch buffer alone, with the same results
       on the release 1.6 RTL (r62).
   * - P2
     - The way read enables now carry the valid bits of the lookup's set, a 256-to-1 choice by the S1 index, into the
       enable pins of all four way macros. Before layout that path had 44.7 ps at SS, and the estimate after routing
       was 30 to 55 ps.
     - medium
     - None. After routing the way enables kept 116.4 ps (r16, flow extraction) and 122.8 ps (r17 seed 3, sign-off
       extraction), above the block's WNS.
     - Sign-off slack check of every release 1.1 layout
     - Pass
   * - P3
     - The specification described one root gate and gates from synthesis, said that the S1 index goes to all six
       macros and that no unit uses SRAM data outside the cycle after a read, and the pre-tree clock model named the
       gate lead of 166 gates.
     - low
     - ``doc/plan.rst`` lists the register-group gates and their enables and states the masked read data. The gate
       lead was measured again (76 ps median over 239 gates), and every gate enable keeps 238 ps before the tree.
     - This document set
     - Done
   * - P4
     - Under the review's random traffic the RTL assertion ``one_walk_per_page`` of ``u_pfq`` fires, 84 times in 2.8
       million cycles, in release 1.0 and 1.1 alike: a lookup allocates a demand walk in S3 in the cycle in which a
       matching result of another context (34 of them global) loads into the fill register.
     - low
     - The assertion read the fill register after the clock edge through the functions that it called. With every
       value taken before the edge the property holds in all 84 cases, and each lookup got the answer of its own
       walk. The two searches are now computed before the edge, and the netlist is unchanged.
     - The review's lockstep traffic (0 firings), and the same traffic on three designs with a queue compare forced
       off (13 to 1,076 firings)
     - Pass

Release 1.2
===========

The ``PROMOTE_EN`` change of the specification and the plan for making it as a metal-only ECO on spare cells were
reviewed before the testbench, the spare cells and the ECO stage were written. The review worked each case through
the documents and timed a clock leaf of the r28 layout with added load.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The release 1.1 layout (DEF ``f3b55590...``) holds no spare cell, so nothing on its masks can be connected,
       and placing spares moves legalization, the tree and every route.
     - high
     - The base of release 1.2 is a new layout of the release 1.1 RTL with spare cells, which needs a full mask set
       once. Later changes are metal-only on it. Its DEF checksum is committed in ``eco/base.sha256``, and the ECO
       stage stops on any other base.
     - Base sign-off (r32), ``[frozen]`` of the release configuration
     - Pass. r32 gives SIGNOFF PASS on the base, DEF ``b87ed458...``.
   * - E2
     - Software written for release 1.1 writes 0x101 to flush, 0x11 to inject and 0 or 1 for ``PF_EN``. Each such
       write clears ``PROMOTE_EN`` on release 1.2, so promotion stops until a core reset.
     - high
     - None to the register, whose reset value and write rule the release 1.2 specification sets. The register
       description and the integration guide state that every CTRL write sets the bit and that release 1.1 software
       must write it as 1.
     - Every CTRL write of the testbench keeps the bit set (r33)
     - Open for the software of the core
   * - E3
     - Random register states give a good buffer hit about once in 160,000 patterns, because its parity must match.
       The ECO's simulation may then take the gated promotion request for the ungated one and leave the gating out.
     - medium
     - The ECO stage justifies rare values of the changed region before it compares, and sign-off proves every point.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` of the ECO layout (r34, r35)
     - Pass at r35. At r34 the stage moved only the enables of the slot clock gates, 136 registers differed and the
       netlist promoted with the bit at 0. The committed stage proves the 4,460 points near the change and feeds
       each counterexample back as a pattern, and at r35 its third round found no difference. Sign-off proved every
       point, and the gate-level runs passed.
   * - E4
     - With the bit at 0, a port that alternates between two pages of the buffer trains the predictor on every
       hit, and it can send prefetch walks for pages that the buffer holds, whose fills are dropped.
     - medium
     - None. Without training on buffer hits a stride that the buffer covers mistrains (row R5), which costs more.
       The specification states the effect.
     - Duplicate rule and hits with the bit at 0 against the model (``test=stride``)
     - Pass for the model. The alternating case is not run.
   * - E5
     - ``[frozen]`` compares the ECO with the base that make built, not with masks, and lists no changed layer.
     - medium
     - ``make check-base-layers`` compares every GDS layer of the ECO with the base GDS and fails on a base layer
       that differs. A fault that moves one cell must make it fail.
     - ``make signoff``, fault ``base_layer_moved``
     - Pass. The check found every layer below M1 unchanged at r34 and r35, and the faults check saw it fail on
       the moved cell (r35, 9 of 9 faults).
   * - E6
     - A flip-flop added on a clock leaf lowers hold on the leaf's other sinks by about 0.7 ps per fF, and no later
       step repairs hold.
     - medium
     - The new flip-flop joins the nearest leaf of its register group's clock. The ECO stage times both modes at FF
       after the reroute.
     - ECO report and sign-off slack (r34, r35)
     - Pass. Hold stays at 19.8 ps at FF in both modes in the flow, and at 18.4 ps at sign-off, as on the base.
   * - E7
     - The duplicate rule for training read differently in two sections for three hits in a row.
     - low
     - One rule in the specification.
     - ``test=stride``
     - Pass
   * - E8
     - A new flip-flop left out of the scan chains leaves the change untested by scan.
     - low
     - The ECO stitches it into the nearest chain in metal.
     - Scan shift simulation of the ECO layout (r34, r35)
     - Pass. The flop joins chain 3 (1,063 flops), and all nine chains shift correctly.
   * - E9
     - ``dont_touch`` on spares and clock gates blocks the pin changes of an ECO.
     - low
     - The ECO stage lifts the mark for each move and sets it again.
     - ECO stage log
     - Pass
   * - E10
     - With the bit at 0 the buffer fills up, and both buffer banks are read on most lookups, which no power run
       covers.
     - low
     - None. The power figures hold for the reset value.
     - Power check with the bit cleared after reset (r37)
     - Open. Standard-cell power is 7.525 mW with the bit at 0 against 7.617 mW at 1, but the workload makes 40
       fills and never fills the buffer, so no lookup reads both banks, and the macro views charge no energy by
       read.

1 GHz grade
===========

The plan of the 1 GHz grade (``doc/plan.rst``, section *1 GHz grade*) was reviewed against the grade's limits and
targets before the grade's flow settings were fixed. The review had the budget table of r39 and the first layout of
r40. The plan was then changed as the fixes below state, and the covering runs are r40 to r48.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The plan gives no hold figure at FF. Repair at 1 GHz upsizes cells and adds SLVT, which makes short paths
       faster, and a hold buffer costs two to three times its FF delay in setup at SS on a shared path.
     - high
     - The plan states the hold repair of each stage, which keeps the setup target on shared paths, and the run
       records give hold at FF in both modes.
     - Sign-off slack in ``func`` and ``shift`` at FF (r46, r47)
     - Pass. Hold is +24.6 ps at FF in both modes at sign-off (r47), and +19.8 ps to +25.6 ps on the three draws
       (r46).
   * - G2
     - The budget table has no clock-gate enable row, the pre-tree model's 35 ps and 60 ps are not measured at 1 GHz,
       and port skew is not planned.
     - high
     - The claim that a placed stage gains 35 ps after the tree is withdrawn. The gate enables, the clock arrival at
       the port registers and the port skew are judged on the routed grade with propagated clocks.
     - Sign-off slack (gating checks), clocks check and ``make grade-port-margins`` (r47)
     - Pass. Every gating check passes at sign-off, the port skew is 18.0 ps against 50 ps, and the mean clock arrival
       at the port registers is 296.4 ps at SS and 165.7 ps at FF (r47).
   * - G3
     - The grid change does not follow from the figures if VSS and VDD differ, and it fixes the north band only if a
       strap pair lands north of 127 um.
     - high
     - The plan gives the strap positions (124.7 um and 127.9 um) and the drop profile, and the IR drop is measured
       on the new grid at the 1.0 ns workload's power.
     - Sign-off IR drop (r40, r42, r47)
     - Pass. 0.92% on VDD and 0.83% on VSS (r47), against 1.55% and 1.99% with the 800 MHz grid (r40).
   * - G4
     - Twice the M5 to M8 stacks take M6 and M7 pads over the L1 pin escape and over the macros, which can cost
       routing, DRC and the correlation of the wire estimate.
     - high
     - The grade is routed whole on the new grid and judged by the routing, DRC and correlation checks.
     - Global-route overflow, sign-off routing and DRC checks, correlation (r40, r42, r47)
     - Pass. No global-route overflow and no routing violation on any layout of the grade, the routing and DRC checks
       pass, and correlation is 12.5 ps with 99.5% within 60 ps (r47). DRC judged 59 of the 294 windows, as the sign-
       off DRC samples them.
   * - G5
     - The grade edits files that build the frozen 800 MHz grade (the constraints, and the grid and routing scripts),
       which can change the base and ECO DEFs.
     - high
     - Every grade value lives in ``flow/grade_1ghz.tcl`` or is passed as ``STLB_CLK_PERIOD``, and each shared
       script keeps the 800 MHz value by default. The release run rebuilds both grades from a clean checkout.
     - ``make signoff`` after the shared changes (r41), ``make layout metal-eco`` after the grid and routing
       settings, release run (r48)
     - Pass. The base and the ECO rebuilt to DEFs ``b87ed458...`` and ``e7822a38...`` in r41, after the grid, routing
       and set-up settings, and in the release run r48.
   * - G6
     - A metal-only ECO like that of release 1.2 cost 14 ps to 112 ps of setup, more than the 60 ps target leaves,
       and placement repair fell short of its 100 ps aim.
     - high
     - The placement aim is 75 ps, which every draw reaches. The 60 ps target stays, and the plan states that a
       larger ECO on this grade may have to weigh slack in its choice of spares.
     - Draws r43, r44 and r46, a trial metal ECO on a 1 GHz base (r49)
     - Pass. The ECO stage chooses spares by the slack of the paths through the patch. On four 1 GHz bases of
       release 1.1 the change of release 1.2 cost 2.9 ps to 23.3 ps at sign-off, inside the 60 ps, against 5.9 ps to
       28.6 ps with the distance choice (r57).
   * - G7
     - The margins may not come from the final flow, and three draws with a large spread cannot show 25 ps
       accuracy.
     - high
     - The margins come from seeds 2 to 4 of the committed flow, after its last change, and the final layout is the
       default draw, which is none of them. Calibration fails on a spread over 25 ps.
     - ``scripts/stage_margin.py calibrate`` (r43, r44, r46), ``make grade-check-stage-margin`` (r47)
     - Pass. The calibration spreads by 5.7 ps to 20.5 ps (r46), and the final layout's largest error is -10.3 ps at
       the clock tree (r47).
   * - G8
     - Power, idle power and the IR currents may be measured at the 1.25 ns period, and the power headroom is
       overstated.
     - high
     - ``grade_1ghz/design.json`` gives ``clk`` 1.0 ns, from which the sign-off command and the own power check take
       ``+period_ns``. The plan gives 9.52 mW as release 1.2's energy per cycle at 1 GHz.
     - Sign-off power and goals (``period_ns`` 1.0), own idle check (r47)
     - Pass. The sign-off report gives ``period_ns`` 1.0 and 9.503 mW of standard-cell power against 12.23 mW. The own
       idle check ran with ``+period_ns=1.0`` and read 9.3% of full load (r47).
   * - G9
     - The counters path has 842 ps of logic against an 800 ps budget, and the table gives no parts of the paths.
     - high
     - The plan adds the parts of each stage's worst path (launch, logic, wire, setup, cells), and judges the
       counters path on the routed layout.
     - ``make stage-budget`` (r39), sign-off slack (r47)
     - Pass. Repair closes the path at placement with 45 ps left (r39), and no path of the routed grade misses
       setup (r47).
   * - G10
     - The crossings between ``clk`` and ``pclk`` are not rechecked at 1 GHz, and the synchronizers lose 250 ps of
       resolution time.
     - medium
     - The crossing bound is one core period, 1.0 ns at the grade. The crossings check judges the schemes.
     - Sign-off crossings, constrained and exceptions checks (r47)
     - Open in part. The checks pass, but the kit has no metastability figures, so no MTBF was computed for either
       grade.
   * - G11
     - The scan ports keep 500 ps in ``func``, 50% of the period, against "every port budget from the period".
     - low
     - The plan states that ``scan_en`` is held at 0 in ``func``, so the budget bounds only the wire to the first
       ``SI`` pin, and that shift mode keeps the 800 MHz budgets.
     - Sign-off SDC check, scan shift simulation of the grade (r47)
     - Pass. The SDC check passes in both modes, and all nine chains of the grade shift correctly (r47).
   * - G12
     - The SLVT share is only checked at the end, and the spare share may fall below 1%.
     - low
     - The placement report gives the share at each layout, and the spare report counts the spares of the final
       netlist.
     - Own SLVT check, ``make spare-report`` on the grade (r47)
     - Pass. 4.61% of the final netlist's cells are SLVT (13.3% after placement repair). The 504 spares stay free,
       unmoved and unresized through every stage, about 1% of the 50,905 cells at the spares stage.

Compact tile
============

The plan of the compact tile (``doc/plan.rst``, section *Compact tile*) was reviewed against the specification's
requirements before the tile's flow settings were fixed. The review had the outline trials of r50 and the first
compact layouts. The plan was then changed as the fixes below state, and the covering runs are r50 to r55.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The tile starts at 55.4% utilization, against the specification's 52%, and at 61.4% if the macros are counted
       with the 2 um halos of the 800 MHz definition. With the compact margin and halos a core at 52% gives a die of
       24,694 um\ :sup:`2`, 12.2% below the 800 MHz tile, so the 52% and the die goal cannot both hold. The plan
       check now holds the tile to its own figure.
     - high
     - The release that asks for the compact tile lifts the 52% for it and asks the plan to give its own figure. The
       plan states the conflict and both figures, and the README says plainly that the tile does not keep 52%.
     - Plan check (r53), README
     - Accepted as the release's terms. The plan check passes at 55.36% against the planned 55.4%.
   * - C2
     - Each buffer bank's 256 read data pins and 256 write data pins take every M4 track over two 12.24 um runs,
       not one pin every 0.09 um, and the trials' tightest global-route cells lie at pin edges (119% of capacity).
       The channel table left the 188 walker pins out of the east strip.
     - medium
     - Soft blockages 4.32 um deep in front of each 256-pin run keep the placer's cells out of the turns. The plan
       gives the runs and counts 1,369 pins into the east strip.
     - Global route and detailed routing of the default draw and the three margin draws, sign-off routing and DRC
       (r51, r53)
     - Pass. No draw has a routing violation after detailed routing. One draw had one track over after global route
       (C10).
   * - C3
     - The plan's strap currents used 8.4 mW of macro power, but the sign-off drop analysis loads about 30 mW
       (22.8 mW in the macros), so each strap carries about 1.9 times the stated current. The flat-toggle estimate
       scaled from the 800 MHz tile is not a sound forecast, and the thinner macro grid halo looked like the cause of
       the higher estimate.
     - medium
     - The plan restates the currents from the sign-off load and marks the macro figures as estimates. The worst
       point of the flat-toggle estimate turned out to be the root clock gate before the tree, not the grid, so the
       plan gives the averages and the drop is judged at sign-off. The macro grid keeps the 800 MHz tile's 1.0 um
       grid halo.
     - Sign-off IR drop (r51, r53, r55)
     - Pass. 1.02% on VDD and 1.10% on VSS (r55), against 1.27% and 1.60% on the 800 MHz tile (r35).
   * - C4
     - The plan gives the final utilization of the default draw only, and no region or bin density at the end. The
       north band loses 15% of its rows and ends near 70%.
     - medium
     - The plan gives the final figures of every draw and names the north band as the fullest region, and the
       compact placement and tree stages give back spare slack by downsizing.
     - Final cell area of the four draws (r53, r55)
     - Pass. Every draw legalizes and routes. Final rows are 64.8% full on the default draw and up to 65.9% on the
       draws (r55).
   * - C5
     - Compact placements and trees leave more slack unrepaired than the 160 ps and 125 ps targets, so those stages
       are not repaired to a fixed figure, and their errors spread by 45 ps over the first draws, against the 25 ps
       that the stage-margin check allows.
     - medium
     - The compact placement and tree stages give back the slack above their targets, as the global-route stage
       does, and the margins come from three draws of that flow. Every compact stage after the tree reads the
       constraints again on its own parasitics, so that the walker budgets count from the register that sign-off
       picks.
     - Stage margins from seeds 2 to 4 and the stage-margin check (r51, r52, r53, r55)
     - Pass. Recovery and 165 ps aims (r51 to r53) left the margins spread by 25.7 to 34.5 ps, because the flow
       picked the walker budgets' reference register with no parasitics loaded. With the pick made on each stage's
       parasitics the draws signed off within 3.0 ps, the margins spread by 15.5 ps at most, and the final
       layout's largest stage error is 6.2 ps (r55).
   * - C6
     - The plan keeps 60 ps for a metal ECO, but a patch like that of release 1.2 cost up to 112 ps, and nothing in
       the compact settings holds the 60 ps.
     - medium
     - The plan states the slack that the 125 ps target leaves on every draw and that a patch of the release 1.2
       size fits only in the slack beyond the 60 ps.
     - Sign-off slack of the default draw and the three draws (r53, r55)
     - Open in part. With every later stage aimed at 165 ps the draws sign off at +173.4 ps to +176.4 ps (r55). On
       four compact bases of release 1.1 the release 1.2 patch with the slack choice cost -0.2 ps to 35.1 ps on three
       draws and 157.5 ps on seed 3, where it keeps +8.8 ps at sign-off (r57, ``doc/metal_eco.rst``).
   * - C7
     - Hold at FF is thinner than on the 800 MHz tile (TNS after placement 27% worse, a sign-off hold of +16.9 ps on
       the first layout), and the worst flow paths start at ports with a minimum input delay of 0.
     - low
     - The run record gives the hold of each draw at FF in both modes and the worst hold path at sign-off with its
       parts.
     - Sign-off slack at FF (r53, r55)
     - Pass. Hold is +20.1 ps at FF at sign-off, and +13.6 ps to +24.3 ps on the draws of r52, r53 and r55. The
       worst hold path is a direct hop between two LRU bits (r55).
   * - C8
     - Slips: the compare gap is 16.54 um on the macro grid, not the 16.16 um setting; the 800 MHz regions range
       from 53.1% to 59.4%; the east strip is 52.7 um of rows beside bank 0; the IR forecast rounded 1.62% up.
     - low
     - Corrected in the plan.
     - Reading of the plan against ``doc/outline_compact.rst`` and the plan check
     - Pass.
   * - C9
     - Ten north pins and two south pins land on the track of an M5 supply strap that ends 0.97 um inside the die,
       and most pins stand at the least spacing.
     - low
     - The plan states the case. The wires leave the strap's track inside the margin.
     - Sign-off routing, DRC and LVS (r51, r53)
     - Pass. No routing violation, DRC and LVS pass.
   * - C10
     - Found by the margin draws after the review: on seed 2 the hold buffers of the global-route stage left one
       horizontal track over above bank 0, where the north band is 11 um tall, and the flow stopped.
     - medium
     - The compact settings let up to four overflowing tracks go on to detailed routing, which must end without a
       violation. The 800 MHz flows keep their limit of none.
     - Seed 2 (r51, r53)
     - Pass. Seed 2 routed with no violation. The band above bank 0 stays the tile's tightest place.

Spare choice of the metal ECO
=============================

The method of choosing ECO spares by the slack of the paths through the patch (``doc/metal_eco.rst``, section
*Choosing the spares*) was reviewed against the records of release 1.2 (r35) and of the 1 GHz trial ECO (r49), with
the released patch and the kit's Liberty views at hand, before the stage was run on any draw. The review worked the
seed 4 chain of release 1.2, the r49 NAND2 on 8.6 fF of new wire and a patch net of 13 clock-gate enables. The
method was changed as the fixes below state, and the covering runs are the draws of r57 and the sign-offs of r58.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Group starts by connected chains never fire: the whole release 1.2 patch is one component of 20 cells, more
       than any spare group holds. The seed 4 chain (NAND2, two NOR2, INV) would fit one group, but is no chain by
       that definition.
     - high
     - Runs of two to four consecutive patch cells on the worst paths are moved into each of the four nearest
       groups, taking spares held by other patch cells by exchange.
     - Chooser test, draws of r57
     - Pass. On the seed 4 draw of the 800 MHz tile the slack choice lost 0.5 ps at sign-off against 112.1 ps for the
       distance choice (r57).
   * - S2
     - On r32 the worst affected path (121.2 ps) runs through the base net ``_03300_``, which gained a patch input,
       and holds no patch cell, so moves along it stop at once.
     - high
     - Patch cells whose inputs load a net of the worst path are moved too. The worst path through the patch cells
       is a second term of the score, counted up to the base's slack plus 25 ps.
     - Draws of r57
     - Pass. On r32 the slack choice kept 140.8 ps at sign-off against 136.1 ps for the distance choice (r57).
   * - S3
     - Nothing bars a max-slew fault. The released ECO layout's own report lists 13 max-slew faults of up to 6.95 ps
       over the 320 ps limit, at ``spare_g4_oai0/B`` and at the loads of ``_12871_``, whose net grew from 15.6 um to
       87.4 um with a patch input. Sign-off's electrical check passed on its own extraction.
     - high
     - A choice must add no slew or load fault to the base's and keep 10% of the slew limit, or the base's own
       slack where smaller. The check of the choice fails on faults added against the base.
     - Draws of r57, ``make check-eco-choice``
     - Pass for the new stage: no slack choice adds a fault (r57). The released ECO keeps its layout and its 13
       flow faults, which the check of the choice reports (open item in ``doc/metal_eco.rst``).
   * - S4
     - The buffer step looks only near the loads and only at nets of more than one load. For the r49 NAND2 on
       8.6 fF, a buffer by the loads leaves the wire on the NAND2, and a single-load net is never tried.
     - high
     - Every net driven by a spare gate and every base net feeding a patch input is tried with a buffer near its
       driver, half way and near its loads, in front of all, the patch or the base loads.
     - Draws of r57
     - Pass. On the 1 GHz base of r49 the slack choice lost 23.3 ps against 28.3 ps and added no slew fault, where the
       distance choice left faults in the stage report (r57).
   * - S5
     - The split of a wide net by load count mixes clusters (9 enables at x = 82 to 92 um, 2 at 154 um), and one
       buffer in front of all loads of ``eco_fix2_p`` puts a BUFx4 between two cells of the seed 4 chain.
     - medium
     - Loads are split at the widest gap along their longer spread, and the patch loads and the base loads of a net
       are tried behind a buffer apart.
     - Draws of r57
     - Pass. No slack choice of r57 left a slew or load fault on a wide patch net.
   * - S6
     - Anchors of cells with no base pins (``eco_gate_1``, ``eco_gate_8``, ``eco_gate_12``, the new register) are
       undefined, and enables behind a buffer still pull ``eco_gate_3`` and ``eco_gate_5`` towards them.
     - medium
     - The anchor is the centre of the other pins on the cell's nets in the current choice, with a buffer standing
       for its loads.
     - Chooser test, draws of r57
     - Pass.
   * - S7
     - The check reads only the chooser's own report, so its test of a worse score than the distance choice cannot
       fail, and the paths of the chain report miss the base path that set r32's ECO slack.
     - medium
     - The check reads the layout stage's whole-block setup, hold and shift hold, the chain report and the
       electrical faults against the base's, with a bar of 40 ps.
     - ``make check-eco-choice-cases`` in CI
     - Pass. It fails on the seed 4 distance choice of the 800 MHz tile and passes its slack choice.
   * - S8
     - Spare names repeat on every draw, so a map of r32 applies to another base without complaint, and buffer
       entries are not checked.
     - medium
     - A map holds the checksums of its base DEF and patch plan. The layout stage refuses a mismatch, a buffer that
       is not a buffer and a load behind two buffers.
     - Draws of r57
     - Pass.
   * - S9
     - A wall-clock bound makes the result depend on the machine's load, and the buffers come last, so a spent count
       starves them.
     - medium
     - The count bounds the search, with 40% for the moves and 30% for the buffers. Reaching the time guard is an
       error.
     - Draws of r57
     - Pass. No search of r57 reached the count or the clock. The searches scored 730 to 2,473 assignments in 105 s to
       497 s.
   * - S10
     - A base net that gains one pin loses its SPEF and is estimated whole, and 0.5 ps is far below the estimate's
       error.
     - medium
     - The patch term is counted only up to the base's slack plus 25 ps, beyond which wire decides. The whole-net
       estimate stays and is listed.
     - Chain reports of r57
     - Open in part. On the compact seed 3 draw the estimate was 67 ps pessimistic on a path of 341 um of new wire.
       An estimate with the resistance of M4 and M5 made the choice 83 ps worse there (r57).
   * - S11
     - Registers on the new register's clock leaf see its load only through their clock paths, which no "through"
       query matches.
     - low
     - Their data pins join the affected pins.
     - Draws of r57
     - Pass.
   * - S12
     - The shift mode is not scored, though its hold differs.
     - low
     - The layout stage times the shift mode after routing, and the check of the choice fails on negative shift
       hold.
     - Draws of r57, sign-offs of r58
     - Pass. No draw lost hold in either mode (r57).
   * - S13
     - Six cells fit in one group, so the test cannot tell the moves from the group starts, and it cannot show
       candidates missing from the sets.
     - medium
     - The test places its best choice in one group beside the capture register and must fail on the distance
       choice. Cases of a chain that cannot close in one group, a worst path with no patch cell, a repeater and a hold
       refusal are not in the test.
     - ``make eco-choose-test`` and ``eco-choose-test-bad`` in CI
     - Open in part. The four further cases are covered only by the draws.
   * - S14
     - The document contradicts itself: the *Layout* and *Limitations* sections describe only the distance choice,
       variables and targets are missing, and "chain report" names two reports.
     - low
     - The sections, tables and report names were brought in line.
     - Reading of ``doc/metal_eco.rst``
     - Pass.
   * - S15
     - Found in the first draws, after the review: the first scoring of a changed choice read the timer's own
       cruder estimate of the changed nets, and a second scoring of the same choice on the 1 GHz base gave 14 slew
       faults fewer. Estimating before routing also swayed the router and moved the released ECO off its DEF.
     - high
     - The timer's update runs before the placement estimate in every scoring. The layout stage estimates the patch
       paths only after the DEF is written.
     - Draws of r57, ``make metal-eco`` on r32
     - Pass. Two scorings agree, and the released ECO rebuilds to DEF ``e7822a38...``.
