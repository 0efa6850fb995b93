==============================================
r48: release run of release 1.3, both grades
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``24403c2`` with an empty build folder. It
rebuilt the 800 MHz base, its metal ECO and views, signed them off, ran their own checks, and then built, signed off
and checked the 1 GHz grade. The make target exited 0 after 83 minutes.

::

    SIGNOFF PASS stlb: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS stlb_1ghz: 31 passed; not applicable: frozen, antenna, levels

==================================  ======================  ======================
Item                                800 MHz (``stlb``)      1 GHz (``stlb_1ghz``)
==================================  ======================  ======================
Final DEF                           ``e7822a38...``         ``96948677...``
Base DEF                            ``b87ed458...``         n/a
Lock                                passed                  passed
Frozen                              passed                  n/a (nothing frozen)
Faults caught                       10 of 10                3 of 3
Recorded figures equal              22 of 22                22 of 22
Setup at SS                         +136.1 ps               +68.9 ps
Hold at FF                          +18.4 ps                +24.6 ps
Standard-cell power                 7.617 mW                9.503 mW
Own checks                          every one passed        every one passed
==================================  ======================  ======================

Both final DEFs equal those of r35 and r47, and the base DEF that of r32, so the shared changes of release 1.3 left
the 800 MHz release as it was. The grade's own checks repeated r47: SLVT 4.61%, idle 9.3%, correlation 12.5 ps with
99.5% within 60 ps, a largest stage error of -10.3 ps, the plan check with 25 items, the outline table and the views
within 3 ps. The 800 MHz own checks repeated r35 with a largest stage error of -8.4 ps.
