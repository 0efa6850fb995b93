===========================================
r50: outline trials of the compact tile
===========================================

The release 1.2 netlist at 1.25 ns (the 800 MHz netlist, 44,761 cells) was placed on five candidate outlines with
``make compact-trial TRIAL=a`` to ``e`` at four threads each, from the settings in ``compact/trials``. Each trial
runs the common flow through placement repair and the plan check, then routes globally with the routing stage's layer
derates (``scripts/trial_route.tcl``), runs the stage budget on the global routes and draws the congestion map. The
IR figure is the router's grid analysis at SS with every cell toggling at a flat 10% a cycle. It ranks the outlines
and is no sign-off figure. The same analysis gives the placed 800 MHz base (``build/stlb/repair``) 60.0 mV on VDD
and 62.8 mV on VSS, where sign-off measured 1.27% and 1.60% on its layout (r35).

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 A            B            C            D            E
=====================  ===========  ===========  ===========  ===========  ===========
Core margin            2.16 um      1.08 um      0.27 um      1.08 um      0.54 um
Halo                   2.0 um       1.08 um      2.0 um       1.08 um      1.62 um
Die area               25,875       23,883       23,896       23,253       23,856
Below 28,123 um2       8.0%         15.1%        15.0%        17.3%        15.2%
Starting utilization   55.2%        55.4%        58.7%        58.3%        57.2%
Spare bins free        65           68           6            18           28
Rows after repair      60.3%        60.3%        not reached  not reached  61.7%
Overflow               0            0            not reached  not reached  0
Setup, global route    +171.7 ps    +197.9 ps    not reached  not reached  +161.1 ps
Hold, global route     -38.4 ps     -35.7 ps     not reached  not reached  -43.9 ps
IR estimate VDD, VSS   42.2, 38.2   64.0, 63.6   not reached  not reached  199, 198
=====================  ===========  ===========  ===========  ===========  ===========

C and D stopped at the spare stage, which needs 24 bins of 12 rows below 64% density for its groups. C keeps the
2 um halos on a core that must stay as tall as the bank stack, so its rows start at 58.7%. D keeps the goal's margin
and halos on a core 2.7% smaller. In both the placer packs the channels and bands above the spare density.

E routes, but the grid loses 645 vias near the macros (``PDN-0110`` and ``PDN-0195``), because the 0.81 um macro
grid halo and the 0.54 um margin put the core's M5 straps off the rails beside the macros, and its IR estimate is
three times B's.

The stage budget at global route shows the same worst stages on A and B. No stage is short on either, and the worst is
the walker input on B (+198.4 ps, 626 ps of its 1,112 ps taken by the port budget) and the S2 to S3 compare on A
(+170.5 ps). The congestion maps (``r50-trials-congestion.png``, A, B and E from the left) show the same hot spots on
every outline: the east edge of the bank stack, where the 1,042 bank pins leave on M4, and the south band under the
banks. None overflows.

B is chosen. It meets the goal with the least utilization of the trials that do, it routes without overflow, it has
the most setup slack at global route, and its grid is whole. Its placed picture is ``r50-trial-b.png``.

The worst points of the IR estimate turned out not to rank the grids. On B and on trial F (B with the review's
fixes, run afterwards with the same script) the worst point is the root clock gate, which drives the whole clock net
before the tree is built. The average drops are 1.9 and 1.5 mV on A, 2.0 and 2.0 mV on B, 2.2 and 2.2 mV on E and
2.0 and 2.0 mV on F, against 3.9 and 3.6 mV on the 800 MHz placement. F routed globally without overflow at
+171.4 ps. Sign-off measured the drop of the chosen outline in r51 and r53.
