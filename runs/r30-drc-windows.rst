==========================================
r30: DRC windows of the release 1.1 layout
==========================================

The release 1.1 layout (DEF ``f3b55590...``, r28 and r29) was drawn with seeds 1 to 142 and 301 to 331 from
``signoff run signoff/stlb.toml --only drc --seed N`` runs that were stopped once their 59 window clips were
written. The 173 draws and the r28 run together touched 280 of the die's 294 windows. Seeds were then run in full, two or three at a
time with ``-j 4``, each chosen greedily as the drawn seed that added most windows not yet checked, until the time
set aside ran out. The full runs are::

    20 12 319 80 19 31 76 68 57 33 53 16 60 82 83 104 320 30 35 36 61 88 90 105 109 120 6 11 13 15 21 23 27 28 32 34 37 40 46 50 55 59 63 

Each ran into ``build/signoff/drc_seedN``, and each ended ``PASS  drc  3 of 3 items passed`` in 461 to 560 s.
They were counted with the r28 sign-off run::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/stlb build/signoff/drc_seed{20,12,...,63}

    layout f3b5559004: distinct windows checked: 266 of 294
    never checked: 28

No run found a marker of a judged rule, so there was no cause to trace. Stock markers lay in the same rules as in r25.
The last dozen runs added one window each. The 28 windows left unchecked, by column and row (column c spans
9.980c to 9.980(c+1) um and row r spans 9.585r to 9.585(r+1) um from the lower left corner of the die), are::

    0,3 0,8 1,6 4,6 5,3 5,5 5,6 5,8 5,9 6,7 6,8 10,2 11,4 11,7 11,9 12,4 12,5 12,9 12,10 13,10 14,8
    19,2 19,3 19,4 19,5 20,2 20,5 20,13

All but 0,3, 0,8 and 20,13 lie over the way macros, the prefetch-buffer banks or the predictor table, whose cells
have no layout in the GDS. Fourteen of the 28 were never drawn in the 173 draws. The die was therefore not covered.
