=====================================================
r55: compact port budgets on wires, and sign-off
=====================================================

The compact draws of r53 signed off between 163.0 and 191.6 ps although every stage of the flow ended within a few
ps of the same figure on each. The worst path at sign-off was a walker input on two draws, held to 625 ps counted
from the clock arrival at a reference register. The constraints pick that register nearest the mean arrival on the
parasitics loaded when they are read, and every stage read them at load, before any estimate or extraction. With no
wire on the clock tree the pick can sit far from the routed tree's mean. Timed again on the routed database of
seed 2, the same walker path read:

=====================================================  ==========  ==========
Constraints and parasitics                             Seed 2      Seed 4
=====================================================  ==========  ==========
Read at load, flow extraction (as the flow timed it)   175.0 ps    166.6 ps
Read again on the flow extraction                      194.3 ps    161.5 ps
Read again on sign-off's extraction                    193.1 ps    163.1 ps
=====================================================  ==========  ==========

So the error came from the reference pick, not from the wires. The fix (``a507778``) reads the constraints again
after each estimate or extraction once the tree is built. It is set for the compact tile alone
(``::port_budgets_on_wires`` in ``flow/compact.tcl``), so that the released tiles keep their DEFs. Scratch builds of
the 800 MHz base, its ECO and the 1 GHz grade on this commit gave ``b87ed458...``, ``e7822a38...`` and
``96948677...`` again.

Placer seeds 2 to 4 were built with the new flow and signed off for setup slack alone
(``--only slack -D layout=build/compact_draws55/seedN``):

=====  ==========  ==========  ============  ==========  ==============  ==============
Draw   Placement   Tree        Global route  Routing     Sign-off setup  r53 sign-off
=====  ==========  ==========  ============  ==========  ==============  ==============
2      +186.9 ps   +189.3 ps   +176.6 ps     +178.3 ps   +176.4 ps       +191.6 ps
3      +187.6 ps   +185.7 ps   +176.1 ps     +168.2 ps   +173.4 ps       +169.5 ps
4      +177.5 ps   +189.7 ps   +161.4 ps     +167.0 ps   +174.2 ps       +163.0 ps
=====  ==========  ==========  ============  ==========  ==============  ==============

Sign-off now lands within 3.0 ps over the three draws, against 28.6 ps in r53, and the calibration passes::

    stage_margin: placement       margin     9.3 ps, errors 3.3 to 14.2 ps, spread 10.9 ps (limit 25.0): PASS
    stage_margin: clock_tree      margin    13.6 ps, errors 12.3 to 15.5 ps, spread 3.2 ps (limit 25.0): PASS
    stage_margin: global_route    margin    -3.3 ps, errors -12.8 to 2.7 ps, spread 15.5 ps (limit 25.0): PASS
    stage_margin: detailed_route  margin    -3.5 ps, errors -7.2 to 1.9 ps, spread 9.1 ps (limit 25.0): PASS
    stage_margin: eco             margin    -3.6 ps, errors -7.2 to 1.5 ps, spread 8.7 ps (limit 25.0): PASS

Sign-off
--------

The default draw (DEF ``3f0f5dd7...``, picture ``r55-compact.png``) was built with ``make compact-layout
compact-views`` on ``1175969`` and signed off with ``signoff run signoff/stlb_compact.toml --record``, which wrote the
compact rows of ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 210 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS stlb_compact: 30 passed; not applicable: frozen, antenna, levels, record

``make compact-checks`` then passed every own check on the same layout::

    slvt_share: SLVT share 3.52% against a limit of 25.0%: PASS
    power_ratio: idle standard-cell power 10.5% of full load (limit 15.0%): PASS
    correlation: worst 1000 endpoints, mean |difference| 10.7 ps (limit 25.0), 99.6% within 60.0 ps (limit 95.0%): PASS
    stage_margin: 5 stages, largest error 6.2 ps (limit 25.0): PASS
    scan_shift: 9 of 9 chains shift correctly, 8583 flops: PASS
    check_plan: 26 passed, 0 failed
    check-outline: doc/outline_compact.rst matches build/stlb_compact/final/stlb.def: PASS
    views: LEF and 3 Liberty files agree with the block within 3 ps: PASS

==================================  ==============  ==============  ==========
Figure                              Compact (r53)   Compact (r55)   Limit
==================================  ==============  ==============  ==========
Die area                            23,883 um2      23,883 um2      23,904 um2
Setup slack, SS                     +175.4 ps       +177.0 ps       0
Hold slack, FF                      +20.4 ps        +20.1 ps        0
Standard-cell power                 7.124 mW        7.131 mW        9.79 mW
IR drop, VDD and VSS                1.00%, 1.12%    1.02%, 1.10%    2%
Port skew                           23.6 ps         22.0 ps         62.5 ps
Final cell area                     8,000 um2       8,031 um2
SLVT share                          3.36%           3.52%           25%
Idle power of full load             10.5%           10.5%           15%
Correlation, mean                   11.7 ps         10.7 ps         25 ps
Within 60 ps                        99.5%           99.6%           95%
Largest stage error                 -7.5 ps         6.2 ps          25 ps
Stage margin spread                 27.6 ps         15.5 ps         25 ps
Views against the block             1.9 ps          0.92 ps         3 ps
==================================  ==============  ==============  ==========

The worst setup path at sign-off is now the walker input ``ptw_req_ready`` into ``u_walk/request_data_q[41]``,
timed again with the sign-off parasitics (``make compact-port-margins``, 176.8 ps there):

==================================  ==========
Part                                Delay
==================================  ==========
Reference clock, at the mean        334.6 ps
Input budget                        625.0 ps
Logic, 10 cells                     304.9 ps
Wire                                26.4 ps
Capture clock, at the register      278.5 ps (56.1 ps earlier than the reference)
Uncertainty                         30.0 ps
Setup                               30.6 ps
Slack                               +176.8 ps
==================================  ==========

The worst hold path at sign-off runs from ``u_array/set_group[28].lru_q[7][1]`` to
``u_array/set_group[30].lru_q[7][1]`` at FF, with no cell between them:

==================================  ==========
Part                                Delay
==================================  ==========
Launch clock                        155.9 ps
Clock to QN                         47.0 ps
Wire                                0.4 ps
Capture clock                       180.3 ps (24.4 ps later than launch)
Uncertainty less reconvergence      -3.3 ps
Hold                                6.3 ps
Slack                               +20.1 ps
==================================  ==========

The path ends at the scan input (SI) of the second bit, so it is a hop of a scan chain, and it is the worst hold path
of the shift mode. The functional mode times it too, because the scan input keeps its hold check while ``scan_en``
is held at 0, and there it is also the worst. The worst hold path that ends at a data input in the functional mode
runs from the port ``apb_paddr[6]`` to ``u_apb/hold_address_q[6]`` in the APB clock domain, at +25.5 ps
(``timing/func/FF/hold.rpt`` of the same run, read after release 1.4).

``make compact-spare-report`` found the 504 spares free, unresized and unmoved from placement repair to the end, in
every stage. The sign-off DRC ran on 52 of the die's 260 windows, as it samples them.
