===========================================
r05: five draws of the r04 flow
===========================================

The stage-margin table of r04 was calibrated on r04 itself, and r03 had read 38.7 ps optimistic at placement where
r04 read 0.2 ps. The r03 databases are gone and its RTL differs from the frozen RTL in the prefetch queue, so the
question was put to the frozen RTL instead. The r04 flow was run again unchanged (draw 1, which repeated r04 exactly)
and with four more placer seeds (draws 2 to 5, ``make layout PLACE_SEED=N BUILD=build/pre/seedN``), and each layout
was timed by ``signoff run --only slack``. The errors below are stage WNS less sign-off WNS, setup at SS.

===== ========== ========== ============ ========== ========= ========= =========
Draw  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     -0.2       +2.8       -25.7        -10.9      44.3 ps   9.3 ps    7,721
2     -7.8       -34.2      -45.5        -9.6       71.0 ps   14.9 ps   7,725
3     +27.6      -13.8      -13.9        -6.8       41.3 ps   11.2 ps   7,670
4     +9.9       -14.0      -18.9        +3.7       56.4 ps   11.9 ps   7,713
5     -140.6     -37.9      -25.7        -13.8      49.3 ps   8.7 ps    7,709
===== ========== ========== ============ ========== ========= ========= =========

The spread of the errors was 168 ps at placement and 41 ps at the clock tree, so no margin could hold there. Global
route (20 ps) and route (18 ps) were stable. The r03 and r04 figures are two samples of the same scatter.

Causes
======

Path classes. On the r04 layout the worst path of each class was timed at every stage with
``scripts/stage_paths.tcl`` (``build/analysis/r04``). Placement is shown with the pre-tree clock model that r06
introduced, the later columns on the final netlist with each estimate, so that only the parasitics differ between
them:

===================== =========== =========== ============ ============ ============ ============
Worst slack (ps)      Placement   Clock tree  Placement    Global route Flow         Sign-off
                                              estimate     estimate     extraction   extraction
===================== =========== =========== ============ ============ ============ ============
Register to register  6.5         47.2        -4.9         18.6         33.4         41.2
Port inputs           52.0        53.6        17.2         26.3         36.0         45.5
Port outputs          142.0       128.7       79.9         99.4         145.3        142.5
Macro read            115.5       114.9       123.8        97.5         140.5        142.2
Macro write           117.3       119.6       78.3         77.6         111.4        123.1
Clock-gate enables    238.7       134.2       132.2        121.1        134.0        138.5
===================== =========== =========== ============ ============ ============ ============

The worst paths were always register-to-register paths through the miss queue's walk bookkeeping into the response
registers and the counters, and the walker port inputs, each crossing most of the die. The macro paths kept over
75 ps at every stage, so the 10% derate on the typical-only SRAM views never set a stage WNS. The clock-gate enables
lost 100 ps to the tree, because a gate is clocked ahead of its registers, but kept 134 ps.

Four causes moved the stage figures:

- Wire RC. On the same final netlist the kit's wire values read the worst 1,000 endpoints 25 ps (placement) and 31 ps
  (global route) more pessimistic than the sign-off extraction, mostly in long nets on M4 to M7, whose resistance the
  single signal value overstates. ``scripts/calibrate_rc.tcl`` timed the final netlists of draws 1, 3 and 4 at
  scales of the kit's values against their sign-off SPEF. The mean difference was under 5 ps on all three with the
  signal value scaled to 0.8 in resistance and 0.9 in capacitance, and the layer values to 0.8 and 0.85.
- Clock tree. Against ideal clocks with a 40 ps edge, the built tree cost the worst 1,000 register endpoints 37.1 ps
  on draw 1 and 34.2 ps on draw 3 in the mean (``scripts/clock_cost.tcl``), from the late and early derates
  of the branches that launch and capture do not share, and from local skew. The clock arrivals of the classes
  differed by under 7 ps (SRAMs 344.3 ps, gated registers 342.0 ps, free registers 337.3 ps at SS), so a latency for
  each class would not have helped. Clock gates are the exception: on seed 2 of r07 their clock pins arrived 60 ps
  (median of 166 gates, 67 ps in the mean) ahead of the register mean, which r08 models.
- Legalization. The placer left about 520 cells over the macros and in the 4 um gaps between back-to-back macros,
  and legalization moved them up to 30 um. On draw 5 that took the flop ``u_lookup/s3_word_q[92]`` and its driver 27
  um south, and the placement WNS fell from the +65.2 ps that repair had reached to -91.3 ps.
- Repair. Setup repair aimed at zero slack, and hold repair took setup slack down to zero on shared paths. On draw 2
  of the next run (r06) four hold buffers (131 ps) sat on the walker input ``ptw_req_ready`` ahead of its fanout,
  and the block signed off at 9.9 ps. How much slack each stage left therefore depended on how much repair ran
  later, not on the estimate.

The flow's own extraction reads about 8% more capacitance than the sign-off extraction (96.2 against 89.3 pF in
total on draw 1), which is why route and ECO read about 10 ps pessimistic. Giving the cut layers the kit's via
resistance did not change the router's extraction, and the change was taken back. That difference stays in the
route and ECO margins, whose spread is small.

The fixes are in r06 and r07.
