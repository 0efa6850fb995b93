======================================================
r57: the release 1.2 patch on twelve draws, both choices
======================================================

The metal ECO stage of release 1.5 chooses its spares by the slack of the paths through the patch
(``doc/metal_eco.rst``). To judge it, the change of release 1.2 was made in metal on four release 1.1 bases of each
tile, once with the distance choice of release 1.2 and once with the slack choice, at commit ``00505bb``::

    scripts/eco_draws.sh build/eco26 e26 800:r32 800:s2 800:s3 800:s4
    scripts/eco_draws.sh build/eco26 e26 1ghz:s1 1ghz:s2 1ghz:s3 1ghz:s4
    scripts/eco_draws.sh build/eco26 e26 compact:s1 compact:s2 compact:s3 compact:s4
    python3 scripts/eco_draw_table.py --folder build/eco26 --prefix e26 --csv runs/r57-eco-draws.csv \
      b800_r32 b800_s2 b800_s3 b800_s4 g1_s1 g1_s2 g1_s3 g1_s4 c_s1 c_s2 c_s3 c_s4

Each base is the tile's committed flow on ``design.json`` (release 1.1) with the placer seed named, and ``s1`` is the
tile's default placement. The 800 MHz bases are r32 and the seed 2 to 4 draws of r31, which rebuilt with the same
sign-off slack (+150.4, +145.6 and +146.8 ps), and the 1 GHz default draw is the base of r49 (+72.1 ps). The base
and each ECO layout were timed with ``signoff run ... --only slack``, each into its own folder, the ECO layouts with
``signoff/stlb_eco_draw.toml``, ``signoff/stlb_1ghz_eco.toml`` and ``signoff/stlb_compact_eco.toml``. Setup lost is
the base's setup slack at SS less the ECO layout's. Hold is the worst at FF over both modes.

Results
=======

========  ========  ========  ========  ========  ========  ======  ======  =====  ===============
Draw      Choice    Base      ECO       Lost      Hold FF   Spares  Groups  Nets   Check of choice
========  ========  ========  ========  ========  ========  ======  ======  =====  ===============
b800_r32  distance  +150.5    +136.1    14.3      +18.4     22      4       54     fail: slew
b800_r32  slack     +150.5    +140.8    9.6       +18.4     26      4       58     pass
b800_s2   distance  +150.4    +126.2    24.2      +14.6     22      5       56     pass
b800_s2   slack     +150.4    +135.2    15.2      +14.5     25      5       60     pass
b800_s3   distance  +145.6    +118.1    27.5      +19.9     22      5       58     pass
b800_s3   slack     +145.6    +138.9    6.7       +19.9     27      5       63     pass
b800_s4   distance  +146.8    +34.6     112.1     +19.6     22      6       58     fail: setup
b800_s4   slack     +146.8    +146.3    0.5       +19.6     27      7       64     pass
g1_s1     distance  +72.1     +43.8     28.3      +15.4     14      5       40     fail: slew
g1_s1     slack     +72.1     +48.8     23.3      +15.4     19      7       47     pass
g1_s2     distance  +74.7     +46.1     28.6      +20.6     14      6       40     pass
g1_s2     slack     +74.7     +61.7     13.1      +20.8     17      6       44     pass
g1_s3     distance  +71.4     +49.9     21.4      +25.3     13      6       41     pass
g1_s3     slack     +71.4     +65.5     5.9       +25.3     16      4       41     pass
g1_s4     distance  +71.9     +66.0     5.9       +18.6     14      4       39     pass
g1_s4     slack     +71.9     +69.1     2.9       +18.6     18      4       43     pass
c_s1      distance  +187.2    +69.8     117.4     +17.4     22      4       55     fail: setup, slew
c_s1      slack     +187.2    +152.1    35.1      +17.4     26      4       59     pass
c_s2      distance  +178.9    -149.4    328.4     +18.4     22      7       57     fail: setup, slew
c_s2      slack     +178.9    +179.1    -0.2      +18.4     26      7       60     pass
c_s3      distance  +166.3    -250.6    417.0     +16.6     22      7       58     fail: setup, slew
c_s3      slack     +166.3    +8.8      157.5     +16.6     26      8       64     fail: setup, slew
c_s4      distance  +179.2    +148.9    30.3      +16.0     22      3       53     pass
c_s4      slack     +179.2    +167.7    11.5      +16.0     24      3       55     pass
========  ========  ========  ========  ========  ========  ======  ======  =====  ===============

Slacks are in ps at sign-off. Every slack check passed except the two negative distance layouts of the compact tile.
The distance figures of the 800 MHz tile are those of release 1.2 (r35) to 0.1 ps. The slack choice took 105 s to
497 s and 730 to 2,473 scored assignments, and no search met its count or its clock. It never lost hold: no draw
moved by more than 0.2 ps at FF. The worst draw of each tile under the slack choice is b800_s2 (15.2 ps), g1_s1
(23.3 ps) and c_s3 (157.5 ps), and their whole sign-off runs are r58.

On the seed 4 base of the 800 MHz tile, the distance choice laid the chain of NAND2, NOR2, NOR2 and INV over four
spare groups and lost 112.1 ps, and the slack choice, with two more spare buffers, lost 0.5 ps. The chain report of
every slack layout, with its worst path in full, is in ``runs/r57-chains``. The worst of the 1 GHz grade runs through
a spare buffer with 13 loads::

    net          est_ps routed_ps  moved_ps   wire_um    est_um  path
    eco_fix2_p    142.6     134.2      -8.4     182.3     158.6  u_lookup/s3_word_q\[99\]$_DFF_P_ -> u_array/slot_age_q[0][0]$_SDFFE_PP0P_/D
                  spares spare_g4_nand2:g4 spare_g4_nor1:g4 spare_g3_buf1:g3

The miss
========

Compact seed 3 misses the 40 ps bar. Its worst path runs 341 um of new wire from ``u_lookup/s3_word_q[127]`` to
``u_array/slot_written_q[0]``::

    net          est_ps routed_ps  moved_ps   wire_um    est_um  path
    eco_fix2_p    -66.6       0.6      67.2     341.3     395.2  u_lookup/s3_word_q\[127\]$_DFF_P_ -> u_array/slot_written_q[0]$_SDFFE_PP0P_/D
                  spares spare_g6_nand2:g6 spare_g6_nor0:g6 spare_g1_nor2:g1 spare_g1_buf0:g1 spare_g1_inv3:g1

The first slack choice of these draws (commit ``aaa2c44``) left -77.5 ps at the ECO stage on it. It placed at most
one buffer on a net and, between two choices that both broke the slew bar, preferred slew slack to setup. In a trial
with repeaters alone, the last moves of the search gave up 137 ps of estimated setup for slew slack in this way. The
commit ``00505bb`` lets the search put repeaters behind its buffers and prefers setup in that case. It brought the stage to +0.6 ps and sign-off to +8.8 ps. Every
other draw's choice stayed as it was, so their layouts and timings carried over. A third attempt acted on the estimate, whose single mean wire resistance, 2.6 times that of M6 and M7, was 67 ps
pessimistic on this path. With the mean resistance and capacitance of M4 and M5 in its place (a scratch copy of
``flow/eco_choose.tcl`` with ``set_wire_rc -signal -resistance 0.0158 -capacitance 0.153``), the choice laid out to
-82.2 ps at the stage, with no slew fault, so it was not kept. The best figure stays +0.6 ps at the stage and +8.8 ps
at sign-off, a loss of 157.5 ps. The ECO stage report of this layout lists slew faults at the x1 spares.

Not checked
===========

The runs give setup and hold at sign-off, not its other checks. Those ran only on the three worst draws (r58). The
released ECO of release 1.2 (b800_r32 with the distance choice) fails the check of the choice on the 13 max-slew
faults of its own stage report, which sign-off's electrical check passes.
