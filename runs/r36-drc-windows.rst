==============================================
r36: DRC windows of the release 1.2 metal ECO
==============================================

The release 1.2 layout is the metal ECO of r35 on the base layout of r32 (ECO DEF ``e7822a3826``, base DEF
``b87ed4586b``). The sign-off ``drc`` check runs the deck on 59 of the die's 294 windows, so one sign-off run
checks only a part of the metal that the ECO redrew. This run lists the windows that hold a change of the ECO and
runs the drawn seeds that check them, as r30 did for the whole release 1.1 die.

Windows that hold the changes
=============================

You list the windows with::

    make eco-windows

which runs ``scripts/eco_windows.py`` on ``build/stlb/final/stlb.def`` and ``build/stlb_1_2/final/stlb.def`` and
writes ``build/checks/eco_windows/windows.txt``. The script compares the two DEFs statement by statement. A net is
changed when its wires, vias or pins differ, and a cell when its placement line differs or one of its pins is on
another net. Each changed wire, via and cell, in the base where it was removed and in the ECO where it was added, is
grown by 0.2 um and placed on the grid of ``scripts/drc_windows.py``::

    eco_windows: changed nets: 55
    eco_windows: changed cells: 55 (1 added, 1 removed, 53 placed or connected anew)
    eco_windows: windows with changes: 91 of 294

The 55 nets are the 54 of ``patch_names.tcl`` and ``_05473_``, which the patch does not name. The router moved 7 of
its 227 wires and vias in windows 15,2 and 15,3 while it rerouted the patch beside it. No cell moved. The cells are
the 22 spares of the patch, the spare flop counted twice because it takes the name
``u_regs/promote_enable_q$_SDFFE_PP1P_``, and 32 cells whose pins moved to patch nets, 22 of them clock gates of
``u_array``. Without the growth 88 windows hold changes. The enable nets of the clock gates (``eco_fix1_p_buffer``
and ``eco_fix2_p_buffer``, 21 and 16 windows) and ``net4147`` (18 windows) spread the changes over columns 3 to
19. Windows 19,2 to 19,5 hold only wire that was removed, the M6 and M7 run of ``net4147`` over the predictor table.

The script exits 1 on a missing file, a DEF that ends before ``END DESIGN``, a section that holds another number of
statements than it declares, a routing word that is neither a keyword nor a via of the LEF or DEF, and on changed
``PINS`` or ``SPECIALNETS``, which it does not place. ``make eco-windows-cases`` runs it on the small pair in
``tests/cases/eco_windows``, which must give windows 1,0, 1,1 and 2,1, and on a copy cut short in its nets, which
must fail::

    eco_windows: FAIL: tests/cases/eco_windows/truncated.def: ends before END DESIGN, so it is cut short
    eco-windows-cases: PASS

Draws and runs
==============

Seeds 1 to 120 were drawn on the ECO layout, three at a time, from runs of::

    signoff run signoff/stlb.toml --only drc --seed N --out build/signoff/drc12_draw_N

that were stopped once their 59 clips were written (72 to 114 s), and read with ``drc_windows.py --partial``. The
windows of each draw are kept in ``build/drc12/draws.csv``, and the folders were removed. The draw of seed 8 matched
its full run with ``-j 4`` window for window. The 120 draws and the default draw touched 271 of the 294 windows and
82 of the 91 windows with changes.

The default draw was run in full, and then each drawn seed that added most windows with changes not yet checked,
two at a time with ``-j 4`` (one at a time while the draws ran), until no drawn seed added one::

    signoff run signoff/stlb.toml --only drc -j 4 --out build/signoff/drc12_default
    signoff run signoff/stlb.toml --only drc --seed N -j 4 --out build/signoff/drc12_seedN

=============================== ======= ======================== ======== ========== ============= =======
Folder (``build/signoff/``)     Seed    New windows with changes Together Violations Stock markers Seconds
=============================== ======= ======================== ======== ========== ============= =======
``drc12_default``               default 18                       18       0          24,309        640
``drc12_seed8``                 8       16                       34       0          24,878        553
``drc12_seed35``                35      11                       45       0          23,719        626
``drc12_seed19``                19      8                        53       0          22,501        584
``drc12_seed57``                57      7                        60       0          23,721        546
``drc12_seed64``                64      4                        64       0          24,192        564
``drc12_seed41``                41      3                        67       0          23,316        598
``drc12_seed16``                16      2                        69       0          21,508        585
``drc12_seed17``                17      2                        71       0          23,384        577
``drc12_seed74``                74      2                        73       0          24,489        610
``drc12_seed21``                21      1                        74       0          21,362        553
``drc12_seed22``                22      1                        75       0          24,009        546
``drc12_seed30``                30      1                        76       0          25,042        518
``drc12_seed44``                44      1                        77       0          23,677        514
``drc12_seed46``                46      1                        78       0          25,394        518
``drc12_seed93``                93      1                        79       0          23,322        496
``drc12_seed94``                94      1                        80       0          24,461        509
``drc12_seed104``               104     1                        81       0          23,512        494
``drc12_seed109``               109     1                        82       0          23,292        504
=============================== ======= ======================== ======== ========== ============= =======

Every run ended ``PASS  drc  3 of 3 items passed``, for example::

    PASS  drc          3 of 3 items passed, 554 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 24878 markers lie in 14 rules that stock blocks break too, and are not judged

They were counted with::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/drc12_default build/signoff/drc12_seed{8,35,19,57,64,41,16,17,74,21,22,30,44,46,93,94,104,109} \
      --def build/stlb_1_2/final/stlb.def --windows build/checks/eco_windows/windows.txt

The lines of the count are::

    layout e7822a3826: distinct windows checked: 221 of 294
    layout e7822a3826: listed windows checked: 82 of 91
    listed windows unchecked: 9

The option ``--windows`` of ``drc_windows.py`` is new with this run. It reads a list of windows, one ``column,row`` a
line, and reports which of them the finished runs checked, with the runs that checked each, and which stay
unchecked. To save disk space, the exported databases and netlists were removed from the run folders after each
run, and the exported DEF, which is the same in every run, is kept as one file linked into each folder. The clips
of ``drc12_default`` and seeds 8, 35, 19, 57 and 64 were removed once the count had read them, when the disk fell
below 40 GB free, so the command above no longer runs on those six folders.

Markers
=======

No run found a marker of a judged rule, so there was no cause to trace. Every marker lies in the stock rules of r25,
which the check counts and does not judge. Note that these include spacing rules of the metals that the ECO
redrew. Across the 19 runs, 940 marker lines of M4.S.5 (204), M5.S.5 (94), V5.M6.AUX.2 (628) and V2.M3.AUX.2 (14)
touch a wire or via that the ECO added on their own layer. They were not compared with the base, so the check
cannot tell a spacing fault made by the ECO from the stock markers around it.

Windows left unchecked
======================

Nine of the 91 windows with changes were checked by none of the runs above, because none of the first 121 draws
held them. Each lies over a macro, which has no layout in the GDS, so only the routing above it could be checked
there. The further draws below found six of them, and 12,4, 19,3 and 19,4 stay unchecked.

======= ================================== ================================================================= =================
Window  Macro below                        Change                                                            Checked by
======= ================================== ================================================================= =================
5,3     ``u_way1`` (83%)                   ``net4376`` rerouted on M4 to M6                                  ``drc12_seed224``
10,2    ``u_way3``                         ``net434``, ``eco_fix0_n`` and ``_09454_`` on M5 to M7            ``drc12_seed198``
11,4    ``u_way3``, ``u_pfbuf/u_bank1``    ``eco_net__06_`` on M6                                            ``drc12_seed129``
12,4    ``u_pfbuf/u_bank1``                ``eco_net__06_`` on M6                                            none
12,9    ``u_pfbuf/u_bank0``                ``eco_fix1_p_buffer`` and ``eco_fix2_p_buffer`` on M6 and M7,     ``drc12_seed198``
                                           ``net2639`` removed on M6
19,2    ``u_predictor``                    ``net4147`` removed on M6 and M7                                  ``drc12_seed168``
19,3    ``u_predictor``                    ``net4147`` removed on M7                                         none
19,4    ``u_predictor``                    ``net4147`` removed on M7                                         none
19,5    ``u_predictor``                    ``net4147`` removed on M7                                         ``drc12_seed139``
======= ================================== ================================================================= =================

Of the 82 windows that were checked, the last nine runs added one window each.

Not run
=======

The windows with changes were not covered. None of the 242 draws (the default and seeds 1 to 241) held 12,4, 19,3 or
19,4. Windows 19,3 and 19,4 hold only removed wire, and 12,4 holds new M6 wire of ``eco_net__06_`` over
``u_pfbuf/u_bank1``. Covering them needs more draws, at about 2 minutes each with the read, and one full run of
about 10 minutes for each window found. The whole die was not covered either (231 of 294 windows). The runs used
``-j 4``, two at a time and later one at a time, to keep within the cores left to other work.

Further draws
=============

Seeds 121 to 241 were drawn the same way, three at a time, with ``-j 1`` added to keep each draw on one core. The
option does not change the draw, because the draws of the five seeds run in full matched their full runs window for
window. The clips were written after 75 to 122 s, and every draw read 59 windows. Their windows were appended to
``build/drc12/draws.csv``. The nine windows are listed in ``build/drc12/left9.txt``, and 6 of them appeared in 15 of
the 121 draws:

======= ===============================
Window  Draws that hold it
======= ===============================
5,3     224
10,2    198, 210, 227, 237
11,4    129, 153
12,9    198, 219
19,2    168, 176, 236
19,5    139, 141, 202, 223, 227
======= ===============================

Each time a draw held a window not yet checked, that seed was run in full with ``-j 4``, one run at a time while
the draws went on. Seed 198 was taken for both 10,2 and 12,9. Each run ended ``PASS  drc  3 of 3 items passed``:

=============================== ====== ================= ========== ============= ============= =======
Folder (``build/signoff/``)     Seed   Windows of the 9  Violations Stock markers Stock rules   Seconds
=============================== ====== ================= ========== ============= ============= =======
``drc12_seed129``               129    11,4              0          25,196        16            701
``drc12_seed139``               139    19,5              0          23,671        16            577
``drc12_seed168``               168    19,2              0          23,492        16            592
``drc12_seed198``               198    10,2 and 12,9     0          24,878        12            638
``drc12_seed224``               224    5,3               0          23,374        15            574
=============================== ====== ================= ========== ============= ============= =======

The new runs were counted against the nine windows with::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/drc12_seed{129,139,168,198,224} \
      --def build/stlb_1_2/final/stlb.def --windows build/drc12/left9.txt > build/drc12/count_further.txt

The lines of the count are::

    layout e7822a3826: distinct windows checked: 151 of 294
    layout e7822a3826: listed windows checked: 6 of 9
    listed windows unchecked: 3

Because six of the earlier folders lost their clips, the count over every run is taken from the draws of the seeds
run in full (``build/drc12/union.sh``). It gives the 221 windows and 82 of 91 of the earlier count, and with the new
runs::

    all runs: 231 of 294 windows, 88 of 91 with changes
    unchecked with changes: 12,4 19,3 19,4

No run found a marker of a judged rule. ``build/drc12/markers_targets.py`` lists the stock markers in each run's new
window that touch a wire or via the ECO added on their own layer. There is one in 689 marker lines, a V5.M6.AUX.2
marker at (58.368, 34.048) in window 5,3 of seed 224, on a VIA56 of ``net4376``. V5.M6.AUX.2 is the stock rule with
the most markers in every run, and like the markers above this one was not compared with the base. The draws stopped
at 22:42 UTC, with 12,4, 19,3 and 19,4 held by no draw.
