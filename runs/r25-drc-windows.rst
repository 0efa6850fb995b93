=======================================
r25: DRC windows of the release layouts
=======================================

On ASAP7 the sign-off ``drc`` check runs the flow's KLayout deck on a sample of the die rather than on all of it. The
die of 209.574 x 134.190 um is split into 21 columns of 9.980 um and 14 rows of 9.585 um, and each run checks 59 of
these 294 windows. ``--seed`` draws another 59. Runs were made one at a time with::

    signoff run signoff/stlb.toml --only drc --seed N --out build/signoff/drc_seedN -j 4

and their windows were counted with ``scripts/drc_windows.py``, which places each ``window*.gds`` clip of a run on the
grid of the DEF's DIEAREA, names the layout by the checksum of the DEF that the run exported at its start
(``layout/final.def``), and reads the run's ``report.json`` and ``violations.txt``::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/drc_seed{1,10,6,11,7,12,3,5,16,15,9,13,8} --greedy

The folders of these runs were removed after the counts below, to free disk space for the release run.

Windows are counted for each layout on its own. The final layout was rebuilt in ``build/stlb`` at 23:38 during this
work, so the runs fall on two layouts:

* Layout ``83d99d2e`` is the release 1.0 layout of r12 and r13. It holds the r12 sign-off run (default seed) and
  seeds 1, 10, 6, 11, 7, 12, 3 and 5.
* Layout ``2fc3f5f1`` is the layout that replaced it, with the same die. It holds seeds 16, 15, 9, 13 and 8.

Seed 5 started at 23:33 and wrote its clips from the old GDS before the rebuild, but its ``report.json`` names the new
DEF and GDS, because the command hashes its inputs when it ends. Its clips match those of seed 1 exactly in the two
windows they share. The script prints a note for such a run and counts it under the layout that it exported.

A clip holds every shape that touches its window, so it reaches about 1 um past each edge. The script assigns a clip
to the window that leaves the fewest short shapes outside a 1.5 um margin, and fails a run in which more than 0.2% of
the short shapes' area lies outside. On every run below 0.005% to 0.009% did, against about 1% for a grid shifted by
1 um, and a 9 um grid failed at once. The script exits 1 on a folder with no clips (``no window clips``), on a clip
that is not GDS (``Stream has unknown format``) and on a truncated clip (``Unexpected end-of-file``). These cases were
run once on small folders outside the project.

How the windows are drawn
=========================

For a given layout the draw is fixed by the seed. Seed 1 gave the same 59 windows in two runs, seed 0 gave the
windows of the r12 run, and an earlier run of a layout that differed only slightly (``build/signoff/layoutside``)
checked those same windows. The draw does follow the cells, though. Seeds 16, 15, 9, 13 and 8 were drawn on layout
``83d99d2e`` and run on ``2fc3f5f1``, and 3 to 6 of their 59 windows moved.

The clips are written about 70 s after a run starts. The draws of seeds 0 to 16 on layout ``83d99d2e`` were read from
runs that were stopped once their clips were written, which checked nothing and are not counted below.

The draw is neither uniform nor stratified. It favours windows that hold many logic cells, and windows that hold
only fill and tap cells, or lie over a macro, were drawn about once in 70 seeds. The rates below are over the 17 draws
on layout ``83d99d2e``. Logic cells exclude fill, tap and decap cells and are counted by their origin in that DEF.

================== ======== ================== ===========
Logic cells        Windows  Drawn in a seed    Never drawn
================== ======== ================== ===========
none               103      1.4%               83
1 to 99            17       5.5%               8
100 to 199         30       20.4%              1
200 to 299         54       24.5%              1
300 to 399         41       39.2%              0
400 and more       49       43.3%              0
================== ======== ================== ===========

Two draws share 20.7 windows on average, where uniform draws of 59 from 294 would share 11.8. At these rates, about
380 random seeds (270 to 590 in 40 simulated trials) would be needed before every window had been drawn, and a greedy
choice among them would still need about 49 full runs. At 70 s a draw and 500 s a run that is some 14 hours of
machine time for one layout, so full coverage was not attempted.

Runs
====

The seeds were chosen greedily among the 17 draws, after the r12 run and seed 1, each adding the most windows not
yet checked. On layout ``83d99d2e`` the 12 chosen seeds would have checked all 201 windows of those draws. The first
seven ran on that layout, and the last five ran on its successor.

================================ ========== ======= ==== ======== ========== ============= =======
Folder (``build/signoff/``)      Layout     Seed    New  Together Violations Stock markers Seconds
================================ ========== ======= ==== ======== ========== ============= =======
``stlb`` (r12)                   83d99d2e   default 59   59       0          21,826        592
``drc_seed1``                    83d99d2e   1       38   97       0          20,661        462
``drc_seed10``                   83d99d2e   10      33   130      0          23,921        529
``drc_seed6``                    83d99d2e   6       18   148      0          22,381        508
``drc_seed11``                   83d99d2e   11      15   163      0          21,773        480
``drc_seed7``                    83d99d2e   7       8    171      0          22,309        514
``drc_seed12``                   83d99d2e   12      8    179      0          22,285        480
``drc_seed3``                    83d99d2e   3       6    185      0          22,303        469
``drc_seed5``                    83d99d2e   5       4    189      0          23,149        481
``drc_seed16``                   2fc3f5f1   16      59   59       0          21,648        473
``drc_seed15``                   2fc3f5f1   15      40   99       0          22,288        473
``drc_seed9``                    2fc3f5f1   9       28   127      0          23,426        558
``drc_seed13``                   2fc3f5f1   13      18   145      0          23,948        501
``drc_seed8``                    2fc3f5f1   8       15   160      0          23,516        504
================================ ========== ======= ==== ======== ========== ============= =======

The row of the r12 run was read from ``build/signoff/stlb`` before a later sign-off run replaced that folder, so the
command above no longer reproduces it. The other rows come from the folders named. Every run passed with 3 of 3
items, for example::

    PASS  drc          3 of 3 items passed, 529 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 23921 markers lie in 16 rules that stock blocks break too, and are not judged

On the release 1.0 layout the nine runs checked 189 distinct windows of 294, among them 177 of the 191 windows that
hold logic cells. On layout ``2fc3f5f1`` five runs checked 160. The new runs and the draws took about 2.2 hours of
machine time, at 4 cores a run.

Markers
=======

No run found a marker of a judged rule, so there was no cause to trace. All markers lie in the 17 rules that the
sign-off command counts as stock (``drc_stock_markers``): GATE.S.1, GATE.ACTIVE.S.4, LIG.S.4-5, LIG.LISD.S.7,
LIG.SDT.S.8, M1.S.2, V0.S.1, V1.S.4, M4.S.3, M4.S.4, M4.S.5, M5.S.5, and the via width rules V2.M3.AUX.2, V3.M4.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2. Each run's ``violations.txt`` lists them, and the script counts them by
rule. Their cause was not studied, because the check does not judge them.

Windows left unchecked
======================

On the release 1.0 layout 105 windows were not checked by any finished run. Column c spans 9.980c to 9.980(c+1) um
and row r spans 9.585r to 9.585(r+1) um, counted from the lower left corner of the die. The script prints each with
its extent. A macro is named below by the instance above its ``u_ram`` (``u_way0`` is ``u_array/u_way0/u_ram``).

======= ================================ ================================================================
Column  Rows                             What lies there
======= ================================ ================================================================
0       0 to 10, 13                      die edge beside ``u_way0``, rows 2 to 9 with no cell
1       2, 3, 5 to 8                     ``u_way0``
2       3                                161 logic cells beside ``u_way0``
4       2 to 4, 6, 8, 9                  ``u_way1``
5       2, 3, 5 to 10                    ``u_way1``, row 10 with 90 logic cells
6       2 to 9                           ``u_way2``
7       2, 3, 5 to 10, 13                ``u_way2``, row 10 with 62 and row 13 with 36 logic cells
10      2 to 4, 6 to 9                   ``u_way3``
11      0, 2 to 9                        ``u_way3`` and the ``u_pfbuf`` banks, row 0 with 92 logic cells
12      0, 2 to 11                       ``u_pfbuf`` banks 0 and 1, row 0 with 57 logic cells
13      3 to 7, 9 to 11                  ``u_pfbuf`` banks 0 and 1
14      0, 2, 4 to 8, 11                 ``u_pfbuf`` banks 0 and 1, row 0 with 231 logic cells
19      2 to 5, 13                       ``u_predictor``, row 13 with 59 logic cells
20      1 to 6, 13                       die edge beside ``u_predictor``, rows 1 and 6 with 43 and 107
                                         logic cells, the others with fill and tap cells only
======= ================================ ================================================================

Of these, 79 lie more than half over a macro, which has no layout in the GDS, so only the routing and the power grid
above it could be checked there. Thirteen hold no logic cell. The other 13 hold between 14 and 231 logic cells and
lie mostly at the die edge. The 134 windows left on layout ``2fc3f5f1`` are printed by the same command.

Release 1.1 layout
==================

The layout of release 1.1 (DEF ``722ecd199c``) was drawn with seeds 1 to 16 from runs stopped once their clips were
written, and the four seeds that added most windows to the default draw of r23 were run in full, two at a time with
``-j 3`` (``build/signoff/drc11_seedN``)::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/stlb build/signoff/drc11_seed{10,1,6,9}

============================ ========== ======= ==== ======== ========== =============
Folder (``build/signoff/``)  Layout     Seed    New  Together Violations Stock markers
============================ ========== ======= ==== ======== ========== =============
``stlb`` (r23)               722ecd199c default 59   59       0          24,448
``drc11_seed10``             722ecd199c 10      44   103      0          25,414
``drc11_seed1``              722ecd199c 1       29   132      0          23,186
``drc11_seed6``              722ecd199c 6       18   150      0          24,840
``drc11_seed9``              722ecd199c 9       13   163      0          24,718
============================ ========== ======= ==== ======== ========== =============

The five runs checked 163 of the 294 windows, and none found a marker of a judged rule. The 131 windows left
unchecked, by column and row, are::

    0,0-10 0,13 1,1-8 2,3 2,5 4,0 4,2-3 4,5-10 4,13 5,2-3 5,5-10 6,2-10 7,2-3 7,5-10 7,13 9,0 9,3 9,7 9,9
    10,2-10 11,0 11,2-9 12,0 12,2-11 13,2-11 14,0 14,2 14,4-11 15,8 16,13 17,13 18,0-1 18,4 19,1-6 19,13
    20,2-6 20,8 20,13

Most of them lie over the macros (columns 1 to 14, rows 2 to 10, and columns 19 and 20, rows 1 to 6) or at the die
edge, where the draw rarely falls.

Not run
=======

The die was not covered on either layout. The last five seeds were meant for the release 1.0 layout and were not run on it, because that layout had left
``build/stlb``. The draws of layout ``2fc3f5f1`` were not taken, so its seeds were not chosen for it, and its default
draw is checked only by a full sign-off run of that layout. The runs used ``-j 4`` rather than 6, to keep within the
cores left to other work. Markers of the stock rules were counted and not judged.
