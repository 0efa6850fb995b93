===================================
r42: power grid of the 1 GHz grade
===================================

r40 left 0.01% of the 2% static drop on VSS, at the north band above the last M8 strap pair. The grade's settings
now halve the M8 strap pitch to 10.8 um with an offset of 1.6 um from the core, which puts M8 straps at 124.7 um and
127.9 um, across the hot spot, and halves the spread between pairs elsewhere. The 800 MHz grid keeps its 21.6 um
pitch. The layout was run again with the r40 targets and signed off with ``--only power,ir,slack``, on the working
state that ``e1e4813`` and the grade's commit hold.

==============================  ===========  ===========
Figure                          r40          r42
==============================  ===========  ===========
IR drop, VDD                    1.55%        0.99%
IR drop, VSS                    1.99%        0.69%
Setup at SS, sign-off           +74.3 ps     +65.1 ps
Hold at FF, sign-off            +18.6 ps     +17.3 ps
Standard-cell power             9.52 mW      9.63 mW
Global-route overflow           0            0
Detailed-route violations       0            0
==============================  ===========  ===========

::

    ir/VDD.log:Percentage drop  : 0.99 %
    ir/VSS.log:Percentage drop  : 0.69 %
    figures: power_mw=37.551 period_ns=1 setup_slack_ns=0.065108 hold_slack_ns=0.017284

The added M5 to M8 stacks cost no overflow and no routing violation, and the LEF abstract of the block is the same
as that of the 800 MHz grade, since the M8 straps are not pins. DRC and the sign-off routing check were not run on
this layout, and the final run (r45) covers them.
