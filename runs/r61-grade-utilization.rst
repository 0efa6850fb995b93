=====================================================
r61: starting utilization of the 1 GHz grade
=====================================================

The 1 GHz grade keeps the 800 MHz outline, which its locked die area fixes, and its release 1.6 netlist starts at
53.36% there (r60), where the specification asks for 52% within one point. Three ways to a smaller netlist were tried
on the release 1.6 RTL. Each was synthesized into a folder of its own and taken to the floorplan, which gives the cell
area after scan replacement on the frozen core (13,196 um\ :sup:`2` of rows outside the macros and their halos).

============================================  ==================  ==========  ==================================
Netlist                                       Cells after scan    Starting    Synthesis estimate
============================================  ==================  ==========  ==================================
1.0 ns, full adder left out (r60, released)   7,041.1 um²         53.36%      missed by 18 ps
1.0 ns, high effort                           7,041.1 um²         53.36%      medium build kept
1.025 ns, full adder left out                 7,013.2 um²         53.15%      missed by 9 ps
1.05 ns, full adder left out                  7,029.0 um²         53.27%      met with 1 ps
1.1 ns, full adder left out                   6,986.1 um²         52.94%      met with 12 ps
1.25 ns, full adder left out                  7,013.2 um²         53.15%      met with 17 ps
1.0 ns, full adder allowed                    7,106.6 um²         53.85%      missed by 1 ps
1.25 ns, full adder allowed (800 MHz tile)    6,908.6 um²         52.35%      met with 22 ps at 1.25 ns
============================================  ==================  ==========  ==================================

**High effort.** Synthesis suggests more effort where the clock is missed by less than 3%. At high effort it built
both netlists and kept the medium one::

    Note: [FLOW-047] stlb: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 3.7% worse

**A longer synthesis period.** Synthesis spends spare time on area, so the grade's netlist was built for 1.025 to
1.25 ns. The cell area falls by 0.4 points at most and not steadily. The full adder, which the grade leaves out
because the timing views drop its arc from ``CON`` to ``SN`` (r45), is worth 0.8 points at 1.25 ns. At 1.0 ns the
netlist with the full adder is larger, because the adder's carry chain is slower there.

**The 800 MHz netlist at 1 GHz.** The only netlist within one point is the 800 MHz one. It was placed on the grade's
floorplan at 52% with the grade's settings and the full adder kept out of repair (four threads, not the grade's
eight). Placement repair stopped at +13.0 and +17.6 ps on the walker input paths into ``u_walk/request_data_q``, and
the placed report gives +22.8 ps, against +67.6 ps for the grade's own netlist (r60). That netlist lost 6.7 ps from
placement to detailed route (+60.9 ps) and signed off at +62.7 ps, so the 800 MHz netlist would leave the grade about
15 ps of setup margin at 1 GHz instead of 62.7 ps. That trade was not taken. The placed layout is
``r61-grade-800mhz-netlist.png``.

The grade therefore stays at 53.36%. The limit is the locked outline together with a 1.0 ns netlist that cannot use the
full adder. The item is listed in ``signoff/pending`` and the README. The folders of these runs were scratch builds and
are not kept.
