====
Runs
====

Setup at SS in ``func``, hold at FF. Layout figures are the flow's until the sign-off column, which is the sign-off
command's own extraction.

===== ======= ============ ============ ========= ======== ========= ===== ========== ================
Run   Commit  Reached      Setup WNS    TNS       Hold WNS Overflow  DRC   Cell area  Result
===== ======= ============ ============ ========= ======== ========= ===== ========== ================
r01   c4dcc43 placement    +90.4 ps     0         -1.5 ps  n/a       n/a   7,337      depth 18 chosen
r02   c4dcc43 sign-off     +33.3 ps     0         +12.6 ps 0         48    7,687      SIGNOFF FAIL
r03   eba44fe sign-off     +35.1 ps     0         +12.1 ps 0         0     7,741      SIGNOFF FAIL
r04   ea4ce9a sign-off     +44.3 ps     0         +9.3 ps  0         0     7,721      SIGNOFF PASS
r05   a426f5b slack, 5     +41.3 to     0         +8.7 to  0         n/a   7,670 to   stage errors
              draws        +71.0 ps               +14.9 ps                 7,725      spread 168 ps
r06   n/a     slack, 4     +9.9 to      0         +19.7 to 0         n/a   7,698 to   spread 105 ps
              draws        +115.6 ps              +25.5 ps                 7,876
r07   n/a     slack, 4     +52.7 to     0         +18.1 to 0         n/a   7,730 to   spread 32 ps
              draws        +83.9 ps               +21.5 ps                 7,819
r08   5c3c751 slack, 4     +105.4 to    0         +14.2 to 0         n/a   7,720 to   spread 16 ps,
              draws        +129.0 ps              +17.8 ps                 7,756      outline moved
r09   4548058 slack, 4     +100.7 to    0         +17.7 to 0         n/a   7,699 to   spread 23 ps,
              draws        +128.8 ps              +23.0 ps                 7,821      rst_n unbuffered
r10   n/a     slack, 4     +105.0 to    0         +18.9 to 0         n/a   7,747 to   spread 33 ps
              draws        +131.3 ps              +22.4 ps                 7,911
r11   767b23b slack, 4     +86.7 to     0         +16.1 to 0         n/a   7,716 to   spread 19 ps,
              draws        +105.4 ps              +21.7 ps                 7,862      margins set
r12   1a9f5b8 sign-off     +95.7 ps     0         +19.2 ps 0         0     7,743      SIGNOFF PASS
r13   57c66ca release      +95.7 ps     0         +19.2 ps 0         0     7,743      SIGNOFF PASS,
                                                                                      release bars
r14   n/a     power        +81.9 ps     0         +19.2 ps 0         0     7,957      7.77 mW, macro
                           (flow)                                                     +0.011 mW
r15   n/a     power        +96.9 ps     0         +22.1 ps 0         0     8,160      7.45 mW, macro
                           (flow)                                                     +0.0004 mW
r16   3867863 power        +97.2 ps     0         +21.3 ps 0         0     8,053      7.23 mW, macro
                           (flow)                                                     -0.034 mW
r17   3867863 slack, 4     +92.8 to     0         +16.9 to 0         n/a   7,962 to   spread 17 ps,
              draws        +107.5 ps              +19.4 ps                 8,093      margins set
r18   769e90b slack, 4     +84.5 to     0         +14.3 to 0         n/a   7,926 to   spread 35 ps,
              draws        +121.3 ps              +17.5 ps                 8,068      pins frozen
r19   n/a     slack, 4     +86.8 to     0         +10.9 to 0         n/a   7,926 to   spread 44 ps
              draws        +121.4 ps              +17.9 ps                 8,038
r20   n/a     layout, 4    +71.1 to     0         +15.5 to 0         0     7,926 to   3 draws
              draws        +108.0 ps              +21.8 ps                 8,068      unchanged
              (flow)
r21   f97d6e8 sign-off     +89.7 ps     0         +17.0 ps 0         0     7,926      SIGNOFF FAIL,
                                                                                      faults; X
r22   7df0c6b slack, 4     +97.2 to     0         +13.7 to 0         n/a   7,929 to   spread 8 ps,
              draws        +107.9 ps              +17.6 ps                 8,074      25.5 ps off
r23   6aa5040 sign-off     +107.9 ps    0         +16.9 ps 0         0     8,027      SIGNOFF PASS,
                                                                                      7.25 mW
r24   e3eb721 release      +107.9 ps    0         +16.9 ps 0         0     8,027      SIGNOFF PASS,
                                                                                      release bars
r26   n/a     slack, 4     +88.8 to     0         +14.4 to 0         n/a   7,981 to   28.0 ps off,
              draws        +115.7 ps              +20.7 ps                 8,212      spread 31 ps
r27   9f22d97 slack, 4     +135.6 to    0         +16.0 to 0         n/a   7,980 to   spread 10 ps,
              draws        +153.5 ps              +17.5 ps                 8,225      20.0 ps off
r28   83f6de5 sign-off     +153.5 ps    0         +16.5 ps 0         0     7,996      SIGNOFF PASS,
                                                                                      every own check
r29   d1870de release      +153.5 ps    0         +16.5 ps 0         0     7,996      SIGNOFF PASS,
                                                                                      release bars
r31   1292074 slack, 3     +145.6 to    0         +14.6 to 0         n/a   8,105 to   spread 16 ps,
              base draws   +150.4 ps              +19.9 ps                 8,170      margins set
r32   1292074 sign-off     +150.5 ps    0         +18.4 ps 0         0     8,224      SIGNOFF PASS,
              (base)                                                                  base
r33   549cb86 function     n/a          n/a       n/a      n/a       n/a   n/a        bench passes on
                                                                                      1.1 and 1.2
r34   n/a     sign-off     +110.7 ps    0         +18.4 ps 0         0     8,224      SIGNOFF FAIL,
              (metal ECO)                                                             patch incomplete
r35   a8f2cbf sign-off     +136.1 ps    0         +18.4 ps 0         0     8,224      SIGNOFF PASS,
              (metal ECO)                                                             every own check
r36   n/a     drc, 24      n/a          n/a       n/a      n/a       0     n/a        88 of 91 ECO
              seeds                                                                   windows checked
r37   n/a     power,       n/a          n/a       n/a      n/a       n/a   8,224      7.525 mW with
              bit at 0                                                                the bit at 0
r38   c01d18c release      +136.1 ps    0         +18.4 ps 0         0     8,224      SIGNOFF PASS,
              (metal ECO)                                                             release bars
r39   n/a     placement,   -155.9 ps    n/a       n/a      n/a       n/a   7,467      four stages short
              1 GHz                                                                   before repair
r40   n/a     sign-off,    +74.3 ps     0         +18.6 ps 0         0     8,334      IR 1.99% on VSS
              1 GHz, part
r41   e1e4813 sign-off     +136.1 ps    0         +18.4 ps 0         0     8,224      SIGNOFF PASS, 800
              (metal ECO)                                                             MHz unchanged
r42   n/a     sign-off,    +65.1 ps     0         +17.3 ps 0         0     8,346      IR 0.99%, 0.69%
              1 GHz, part
r43   n/a     slack, 3     +51.5 to     0         n/a      0         0     8,205 to   spread 26.6 ps
              draws        +72.7 ps                                        8,288
r44   e3546b0 slack, 3     +56.9 to     0         +21.5 to 0         0     8,321 to   spread 21.4 ps,
              draws        +64.9 ps               +24.6 ps                 8,421      margins set
r45   4ac3521 sign-off     +67.0 ps     0         +16.3 ps 0         0     8,263      SIGNOFF FAIL,
              (1 GHz)                                                                 views 17.9 ps off
r46   43684c9 slack, 3     +57.1 to     0         +19.8 to 0         0     8,237 to   spread 20.5 ps,
              draws        +65.9 ps               +25.6 ps                 8,475      margins set
r47   24403c2 sign-off     +68.9 ps     0         +24.6 ps 0         0     8,311      SIGNOFF PASS,
              (1 GHz)                                                                 every own check
r48   24403c2 release,     +68.9 ps     0         +24.6 ps 0         0     8,311      SIGNOFF PASS,
              both grades                                                             both grades
r49   c0c3676 slack, ECO   +46.8 ps     0         +15.4 ps 0         0     8,224      ECO cost 25.3 ps
              1 GHz base
r50   07e2b5d global route +161.1 to    0         -43.9 to 0         n/a   7,377 to   outline B chosen,
              5 outlines   +197.9 ps              -35.7 ps                 7,424      C, D short of
                                                                                      spares
r51   36c510d sign-off     +146.6 ps    0         +20.2 ps 0         0     7,997      SIGNOFF PASS,
              (compact)                                                               tree spread 25.7 ps
r52   f007dc8 slack, 3     +146.4 to    0         +13.8 to 0 or 1    0     8,046 to   spread 34.5 ps
              draws        +170.8 ps              +19.7 ps                 8,076
r53   5d10f18 sign-off     +175.4 ps    0         +20.4 ps 0         0     8,000      SIGNOFF PASS,
              (compact)                                                               margins spread
                                                                                      27.6 ps
r54   a0dfbbf release,     +175.4 ps    0         +20.4 ps 0         0     8,000      SIGNOFF PASS,
              three tiles                                                             all three tiles
r55   1175969 sign-off     +177.0 ps    0         +20.1 ps 0         0     8,031      SIGNOFF PASS,
              (compact)                                                               margins spread
                                                                                      15.5 ps
r56   2b3bf41 release,     +177.0 ps    0         +20.1 ps 0         0     8,031      SIGNOFF PASS,
              three tiles                                                             all three tiles
r57   00505bb slack, 24    +8.8 to      0         +14.5 to 0         0     n/a        slack choice
              ECO draws    +179.1 ps              +25.3 ps                            lost -0.2 to
                                                                                      157.5 ps
r58   00505bb sign-off,    +135.2 ps    0         +14.5 ps 0         0     n/a        SIGNOFF PASS
              ECO b800_s2                                                             with frozen
r58   00505bb sign-off,    +48.8 ps     0         +15.4 ps 0         0     n/a        SIGNOFF PASS
              ECO g1_s1                                                               with frozen
r58   00505bb sign-off,    +8.8 ps      0         +16.6 ps 0         0     n/a        SIGNOFF FAIL,
              ECO c_s3                                                                electrical
r59   00505bb release,     +177.0 ps    0         +20.1 ps 0         0     8,031      SIGNOFF PASS,
              three tiles                                                             all three tiles
CI    b60f377 CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 732 s
              clone
r60   a5d06cd sign-off,    +143.4 ps    0         +19.0 ps 0         0     8,263      SIGNOFF FAIL,
              800 MHz                                                                 faults; stage
              first layout                                                            margin -34.3 ps
r60   3c62966 slack, 3     +135.9 to    0         +17.4 to 0         n/a   n/a        spread 26.8 ps
              800 MHz      +149.2 ps              +19.8 ps                            at placement
              draws
r60   615bcc7 slack, 3     +119.4 to    0         +14.4 to 0         n/a   n/a        spread 45.8 ps
              800 MHz      +145.7 ps              +20.2 ps                            at global route
              draws
r60   b09175d slack, 3     +133.6 to    0         +15.9 to 0         n/a   n/a        spread 17.4 ps,
              800 MHz      +147.4 ps              +17.2 ps                            margins set
              draws
r60   615bcc7 slack, 3     +165.3 to    0         +20.9 to 0         n/a   n/a        spread 34.1 ps
              compact      +171.5 ps              +24.3 ps                            at placement
              draws
r60   838c7e9 slack, 3     +168.7 to    0         +16.3 to 0         n/a   n/a        spread 20.8 ps,
              compact      +186.8 ps              +22.8 ps                            margins set
              draws
r60   0a2e764 sign-off,    +151.7 ps    0         +17.1 ps 0         0     8,216      SIGNOFF PASS
              800 MHz
r60   5212815 sign-off,    +177.0 ps    0         +20.8 ps 0         0     8,040      SIGNOFF PASS
              compact
r60   5212815 sign-off,    +62.7 ps     0         +25.0 ps 0         0     8,447      SIGNOFF PASS
              1 GHz
CI    5212815 CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 540 s
              clone
CI    8d45e2d CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 458 s
              clone
r61   caf1788 placement,   +22.8 ps     0         -35.2 ps n/a       n/a   7,582      not taken, 45 ps
              1 GHz on                                                                below the grade's
              800 MHz                                                                 own netlist
              netlist
r62   f89f097 release,     +177.0 ps    0         +20.8 ps 0         0     8,040      SIGNOFF PASS,
              three tiles                                                             all three tiles
CI    ce64141 CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        failed in 293 s,
              clone                                                                   hand mutants
CI    a6b478b CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 600 s
              clone
r63   7232786 DRC, 24      n/a          n/a       n/a      n/a       0     n/a        194, 176 and 165
              draws, three                                                            windows checked
              tiles
CI    ca83241 CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 464 s
              clone
CI    c681b81 CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 748 s
              clone
r64   c681b81 sign-off,    +177.0 ps    0         +20.8 ps 0         0     8,040      SIGNOFF PASS,
              three tiles                                                             all three tiles
CI    1b4fb7c CI, clean    n/a          n/a       n/a      n/a       n/a   n/a        passed in 590 s
              clone
===== ======= ============ ============ ========= ======== ========= ===== ========== ================

Areas are standard cells in um2. The r01 hold figure is before the clock tree. Runs r05 to r11 are draws of one
flow with placer seeds 1 to 4 (and 5 in r05), each timed by the sign-off command's slack check alone, and the spread
is that of the stage errors. r06, r07 and r10 ran on uncommitted states of the flow, whose changes their records
give. Records: ``r01-trial-depth.rst``, ``r02-first-layout.rst``, ``r03-port-buffers.rst``, ``r04-signoff-pass.rst``,
``r05-stage-draws.rst``, ``r06-estimates.rst``, ``r07-repair-target.rst``, ``r08-stage-margins.rst``,
``r09-stage-margins.rst``, ``r10-port-buffers.rst``, ``r11-stage-margins.rst``, ``r12-signoff.rst``, ``r13-release.rst``,
``r14-power-gates.rst``, ``r15-power-counters.rst``, ``r16-power-reads.rst``, ``r17-stage-margins.rst``,
``r18-pins-and-points.rst``, ``r19-route-repair.rst``, ``r20-skew-bound.rst``, ``r21-record-x.rst``,
``r22-stage-margins.rst``, ``r23-signoff.rst``, ``r24-release.rst``, the DRC draws in ``r25-drc-windows.rst``,
``r26-placement-target.rst``, ``r27-repair-targets.rst``, ``r28-signoff.rst`` and ``r29-release.rst``. Runs r14 to
r16 were timed by the flow alone and measured by the sign-off power check, whose standard-cell power and macro change against r12 the
last column gives. r14, r15, r19, r20 and r26 ran on uncommitted states, whose changes their records give, and r27 on the state that
``9f22d97`` committed with new comments. ``layout.png``
is the routed block of r28 (``make runs/layout.png``), and ``floorplan.png`` the placement of r12 with the macros, halos
and regions (``make runs/floorplan.png``).

The r03 layout used the eight-row via stacks of the power grid before they were committed in ``c48c7ec``.

Release 1.2 runs have the records ``r31-base-draws.rst``, ``r32-base.rst`` (with the picture of the spares,
``r32-spares.png``), ``r33-bench.rst`` and ``r34-metal-eco.rst`` (with the picture of the patch, ``r34-eco.png``).
r34 ran on an uncommitted state of the ECO scripts, which were committed after it with changes, and its cell area is
the base's because the ECO adds no cell. ``r35-metal-eco.rst`` records the committed ECO, its sign-off and its three
draws, with the picture ``r35-eco.png``. ``r36-drc-windows.rst`` counts the DRC windows that hold the ECO's
changes, and ``r37-promote-off-power.rst`` gives power with ``PROMOTE_EN`` at 0. r36 and r37 ran on the ECO layout
of r35 with their scripts not yet committed. ``r38-release.rst`` is the release run of release 1.2 from a clean
checkout.

Release 1.3 runs have the records ``r39-grade-budget.rst`` to ``r48-release.rst``. r39 times the release 1.2 RTL
synthesized for 1 GHz at placement, and its setup figure is that of the placement before repair. r40 and r42 were
signed off with ``--only`` on uncommitted states of the grade's flow, r40 with the 800 MHz grid (picture
``r40-grade.png``). r41 is ``make signoff`` of the 800 MHz release after the changes that the grades share. r43, r44
and r46 are draws of the grade's flow with placer seeds 2 to 4, and r44 and r46 set its margins. r45 and r47 are
whole sign-off runs of the grade (picture ``r47-grade.png``), and r48 is the release run of both grades from a clean
checkout. r49 is a trial metal ECO on a 1 GHz base of release 1.1, built in a scratch folder (picture
``r49-grade-eco.png``).

Release 1.4 runs have the records ``r50-compact-trials.rst`` to ``r53-compact-signoff.rst``. r50 places and routes
globally five candidate outlines of the compact tile, with the placed cell area in the area column. r51 and r53 are
whole sign-off runs of the compact tile's default draw (pictures ``r51-compact.png`` and ``r53-compact.png``), each
with placer seeds 2 to 4 of the same flow signed off for setup slack, and r52 is those draws alone for the flow
between them. r54 is the release run of all three tiles from a clean checkout. r55
(``r55-compact-margins.rst``, picture ``r55-compact.png``) reads the port budgets again on each stage's parasitics,
draws seeds 2 to 4 for the margins and signs off the default draw, and r56 (``r56-release.rst``) is the release run
of all three tiles on that flow. The compact runs' setup and hold columns give the
default draw, or the range of the draws, and r54's and r56's give the compact tile.

Release 1.5 runs have the records ``r57-eco-draws.rst`` to ``r59-release.rst``. r57 makes the release 1.2 patch on
four release 1.1 bases of each tile with the distance and the slack choice of spares, and its setup and hold columns
give the range of the slack choice's ECO layouts at sign-off (table ``r57-eco-draws.csv``, chain reports in
``r57-chains``). r58 signs off the worst draw of each tile in full, with the ``[frozen]`` check. r59 is the release
run of all three tiles from a clean checkout, with the final pictures ``r59-final-*.png``, and its columns give the
compact tile. The CI row is ``.ci/run`` on a clean clone with an empty home folder, run beside the release run; no CI
time was recorded for release 1.4.

Release 1.6 runs have the record ``r60-release-1-6.rst``. r60 lays every tile out from the mended RTL, draws seeds 2
to 4 of the 800 MHz and compact flows for their stage margins in three and two attempts, and signs off the default
draw of each tile with ``--record`` (pictures ``r60-800mhz.png``, ``r60-1ghz.png`` and ``r60-compact.png``). The
first 800 MHz row is the layout before the flow changes of r60. r61 (``r61-grade-utilization.rst``) tries three
ways to a smaller 1 GHz netlist, and its row is the placed 800 MHz netlist under the grade's clock, before the tree
and hold repair. r62 (``r62-release.rst``) is the release run of all three tiles from a clean checkout, whose columns
give the compact tile, with the proofs outside CI on the release 1.6 RTL. The CI run on ``ce64141`` failed because
the simulator warned after the bench's last line in the hand-mutant check, and ``a6b478b`` mends that. r63
(``r63-drc-windows.rst``) draws the sign-off DRC of the three release 1.6 layouts with further seeds, and its DRC
column counts violations of judged rules. r64 (``r64-bench-bound.rst``, table ``r64-bench-sweep.csv``) is
``make signoff`` of all three tiles from a clean checkout after the testbench's miss-response bound check was
changed, with a sweep of the bench over 300 further seeds, and its columns give the compact tile.
