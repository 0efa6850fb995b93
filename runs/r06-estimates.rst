=====================================================
r06: wire estimates, tree model and hold target
=====================================================

The first attempt at the stage margins took the causes of r05 one by one:

- The wire values of the set-up are scaled to the fit of r05 (signal 0.8 and 0.9, layers 0.8 and 0.85 in resistance
  and capacitance, ``flow/setup.tcl``).
- Before the tree is built, each clock has a 40 ps edge and 35 ps more setup uncertainty (``flow/load.tcl``).
- Placement repair runs a second round after legalization, and so does the clock-tree stage, so that cells that
  legalization moved far are mended before the stage is timed.
- Hold repair aims at 25 ps after the tree and at global route (was 15), and the ECO repairs any hold under 15 ps
  towards 20 ps (was 5 towards 10). Four of the five draws of r05 signed off hold at FF between 8.7 and 11.9 ps, and a
  chip top reads hold 4 to 6 ps worse inside a block than the block alone, so that margin was too thin to hand over.

The same four seeds were run (``build/r05/seedN``, ``signoff run --only slack``). Errors are stage WNS less sign-off
WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     -18.1      -76.2      -23.1        -9.5       115.6 ps  19.7 ps   7,825
2     +51.2      +28.7      +3.0         -3.2       9.9 ps    25.5 ps   7,876
3     +38.6      -1.2       -1.9         +2.8       30.5 ps   20.5 ps   7,698
4     +10.3      -5.4       -8.1         -18.4      40.4 ps   24.0 ps   7,807
===== ========== ========== ============ ========== ========= ========= =========

Hold at FF now signed off between 19.7 and 25.5 ps, and the placement stage no longer collapsed after legalization.
The errors still spread by 69 ps at placement and 105 ps at the clock tree, and the sign-off WNS itself ranged from
9.9 to 115.6 ps. The estimates were no longer the cause: on seed 1 global-route repair took the WNS from 26.6 to
92.5 ps, and on seed 2 hold repair put four buffers (131 ps) on the walker input ``ptw_req_ready`` ahead of its
fanout::

    ptw_req_ready (in)                     988.12
    input6477/Y (BUFx6f_ASAP7_75t_SL)     1010.54
    remap7844/Y (OAI21x1_ASAP7_75t_SL)    1027.90
    hold10190/Y (BUFx2_ASAP7_75t_R)       1064.72
    hold10191/Y (BUFx4_ASAP7_75t_R)       1097.64
    hold16288/Y (BUFx2_ASAP7_75t_R)       1123.22
    hold10192/Y (BUFx2_ASAP7_75t_R)       1158.16
    ...
    u_walk/request_data_q[4]/D            1509.00    slack 6.71 (route stage)

Setup repair aimed at zero and hold repair could spend any setup slack above zero, so the slack that a layout kept
depended on how much repair ran after each stage. r07 gives all repairs one target.
