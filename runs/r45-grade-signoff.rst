============================================
r45: first whole sign-off of the 1 GHz grade
============================================

The default draw of the committed grade flow (``4ac3521``, DEF of ``build/stlb_1ghz``) was signed off whole with
``signoff run signoff/stlb_1ghz.toml --record``, after ``make grade-views`` had written its views.

::

    SIGNOFF FAIL stlb_1ghz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
    ERROR faults       1 of 2 items passed, 21 s
            error grade_views_damaged: the command fails without the fault

Every check of the sign-off command passed: setup +67.0 ps at SS, hold +16.3 ps at FF, IR drop 1.17%, standard-cell
power 9.36 mW at the 1.0 ns workload, a lookup rate of 100%, port skew 20.5 ps and 29 checks in all. The faults
check failed because the grade's own views check fails on the clean copy, before any fault is planted::

    views: ss: setup l1i_req_valid clk rise: Liberty 80.29 ps, block 98.19 ps, off by -17.90 ps (optimistic)
    views: ss: setup l1i_req_valid clk fall: Liberty 95.61 ps, block 98.99 ps, off by -3.38 ps (optimistic)
    views: tt: setup l1i_req_valid clk fall: Liberty 42.31 ps, block 49.95 ps, off by -7.63 ps (optimistic)
    views: 3 faults within a tolerance of 3 ps: FAIL

The worst setup path of ``l1i_req_valid`` runs through the full adder of the port buffer's count, from its ``A``
input to ``CON`` and on from ``CON`` to ``SN``::

    0.1  788.3 v u_port_i/_1185_/A (FAx1_ASAP7_75t_R)
   46.8  835.1 ^ u_port_i/_1185_/CON (FAx1_ASAP7_75t_R)
   32.9  868.0 v u_port_i/_1185_/SN (FAx1_ASAP7_75t_R)

The kit's full adder times ``SN`` from its own ``CON`` output, and the Liberty reader warns of each such arc
("timing group from output port"). The timer of the router and OpenSTA, run apart on the routed netlist, both take
the arc and agree on the path. The router's model writer leaves it out, so the grade's Liberty view is optimistic
by 17.9 ps on that arc. The 800 MHz netlist has no port path through a full adder's ``CON``. OpenSTA's own model
writer was tried in its place on the same netlist, but its models follow other conventions (no early arcs, half the
clock-to-output values) and failed the check on 2,102 values, so it cannot stand in as it is.

The grade therefore leaves the full adder out of synthesis and repair (``FAx1_*``, 165 cells in this netlist), and
r46 repeats the draws and r47 the sign-off with it.
