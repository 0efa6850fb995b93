=====================================
r40: first layout of the 1 GHz grade
=====================================

The grade was laid out whole with the 800 MHz power grid and trial repair targets of 100 ps at placement and 60 ps
at the later stages, on the working state of r39, and then signed off with ``--only
slack,clocks,sdc,power,ir,goals``. The picture is ``r40-grade.png``.

==================  ===========  ============  ===========
Stage               Setup (ps)   Hold (ps)     SLVT
==================  ===========  ============  ===========
Placement           +103.7       n/a           16.1%
Clock tree          +67.5        +25.0
Routing, final      +67.0        +20.9
Sign-off            +74.3        +18.6
==================  ===========  ============  ===========

Slack, clocks and the SDC check passed, the port budgets given as shares of the period included. Standard-cell power
was 9.52 mW at the 1.0 ns workload. The static drop passed on both rails, but only just::

    ir/VDD.log:Percentage drop  : 1.55 %
    ir/VSS.log:Percentage drop  : 1.99 %

The worst VSS points form a hump in the north band at y 127.4 um, x 95 to 112 um, where the port buffers and the
leaf clock buffers sit. The last M8 pair of the 800 MHz grid lies at 116.3 um and 119.5 um, so the band is fed from
one side only, and the drop along the row is smooth, with ripples under 1 mV between M5 straps. The 800 MHz layout
drops 1.60% on VSS at the same place, and 1.99% is that figure times the 1.25 of the clock. The grid was changed in
r42.

The goals check failed because ``--only`` left out the bench and the placement checks, which give the lookup rate
and the die area.
