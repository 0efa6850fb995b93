==========================================
r08: repair target above the natural slack
==========================================

Every setup repair now aims at 80 ps, above the 52 to 84 ps that the r07 layouts reached, and hold repair keeps 80 ps
of setup slack. Clock gates are clocked 60 ps early before the tree is built, from the median offset of the 166 gate
clock pins from the register mean on a routed layout of r07. A first try of this run left that latency on the gate
pins after the tree was built, where it stood in for the tree below each gate and made the clock-tree stage repair
679 false violations with 6,199 hold buffers. The clock-tree stage now takes the pre-tree model off once the tree
stands, and the try was discarded.

The same four seeds were run (``make layout PLACE_SEED=N BUILD=build/r08/seedN``, then ``signoff run
signoff/stlb.toml -D layout=build/r08/seedN --only slack``). Errors are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +28.3      -0.8       -4.7         -7.7       105.4 ps  17.8 ps   7,748
2     +28.4      -7.3       -15.2        -8.3       111.0 ps  17.4 ps   7,731
3     +27.5      -14.7      -10.6        -15.1      120.0 ps  17.4 ps   7,720
4     +14.7      -23.2      -22.2        -11.6      129.0 ps  14.2 ps   7,756
===== ========== ========== ============ ========== ========= ========= =========

Every layout was now repaired to the target at every stage: the clock-tree stage read 103.7 to 105.8 ps on all four,
global route 95.8 to 109.4 ps, and the block signed off between 105.4 and 129.0 ps with no more cell area than r07.
Hold at FF came out between 14.2 and 17.8 ps, lower than in r07, because hold repair may no longer spend setup slack
below 80 ps.

Outline
=======

A table calibrated on seeds 2 to 4 put seed 1 within 14.3 ps at every stage. The own checks on seed 1 then found that
the outline had moved: synthesis reads the set-up's wire values, and with the fitted values it gave 44,488 cells in
place of 44,817, so the core that the floorplan derives at 52% starting utilization came out 200.772 um wide instead
of the frozen 200.934 um::

    check-outline: doc/outline.rst differs from build/stlb/final/stlb.def, run make doc/outline.rst: FAIL
    -     - 209.574 x 134.190 um
    +     - 209.412 x 134.190 um

The floorplan now keeps the frozen core and stops if the derived core differs from it by more than 1% in area, so
a change of synthesis moves the starting utilization (51.9%) and not the outline. These layouts were not used
further, and r09 repeats the draws on the frozen outline.
