===========================================
r63: DRC windows of the release 1.6 layouts
===========================================

The sign-off ``drc`` check runs the kit's deck on a draw of windows, 59 of the 294 on the 800 MHz outline and 52 of
the 260 on the compact one, so a single sign-off run checks about a fifth of a die. The release 1.6 layouts of r60
(DEFs ``eb675a1a...``, ``a6f569da...`` and ``8d24c2fd...``) were drawn again with further seeds, three runs at a time
with four cores each::

    signoff run signoff/stlb.toml --only drc --seed N -j 4 --out build/signoff/drc16_stlb_sN

with seeds 1 to 12 on the 800 MHz tile and 1 to 6 on the 1 GHz grade and the compact tile. Every run ended
``PASS  drc  3 of 3 items passed``, in 440 to 669 s. The windows were then counted with the r60 sign-off run of each
tile by ``scripts/drc_windows.py``, whose tables are in ``r63-drc/``.

==========  ==========  =====  ===================  ==========  ====================
Tile        Layout      Draws  Windows checked      Violations  Last draw added
==========  ==========  =====  ===================  ==========  ====================
800 MHz     eb675a1a34  13     194 of 294           0           4 windows
1 GHz       a6f569da46  7      176 of 294           0           7 windows
Compact     8d24c2fd6a  7      165 of 260           0           9 windows
==========  ==========  =====  ===================  ==========  ====================

No draw found a marker of a judged rule. The stock markers lie in the rules of r25 and r30, with a few
``GATE.ACTIVE.S.4`` markers on the grade, which the sign-off check also counts as stock.

The draws favour windows with many logic cells, and the last draws of the 800 MHz tile added two to four windows
each. Most windows left unchecked lie at least half over a macro, whose cells have no layout in the GDS, or in the
outer ring of windows along the die's edge:

==========  =========  ====================  ==========  =====
Tile        Unchecked  Half or more macro    Edge ring   Other
==========  =========  ====================  ==========  =====
800 MHz     100        78                    21          1
1 GHz       118        83                    25          10
Compact     95         87                    4           4
==========  =========  ====================  ==========  =====

The dies were therefore not covered in full, and 15 windows of logic rows away from the edge were never drawn. The
layouts are those of the r60 pictures (``r60-800mhz.png``, ``r60-1ghz.png`` and ``r60-compact.png``).
