============================
r23: sign-off of release 1.1
============================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``6aa5040`` on the layout of the release 1.1 RTL (commit
``7df0c6b``, DEF ``722ecd199c...``). It built the hand-off views, ran the whole sign-off and wrote
``runs/signoff.csv``, then ran the own checks. The sign-off took 1,381 s and ended::

    PASS  rtl          6 of 6 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 709 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 92 s
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, levels, record

with these items among them::

    goals stdcell_power_mw 7.2492 (at most 9.79)
    rtl registers 8589 of 8589 registers' next states proved equal to the RTL
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

``frozen``, ``antenna`` and ``levels`` were not applicable for the reasons of r12, and ``record`` because this run
wrote the record. ``faults`` now applies: each own check failed on its planted fault, and the release-only fault of
the idle-power check runs with ``--release``.

================================ ======================================= ===========================
Figure                           r12 (release 1.0)                       r23 (release 1.1)
================================ ======================================= ===========================
Standard-cell power, workload    11.52 mW                                7.25 mW
Macro power, workload (estimate) 22.778 mW                               22.757 mW
Setup WNS, SS                    +95.7 ps                                +107.9 ps
Hold WNS, FF                     +19.2 ps                                +16.9 ps
Port skew                        17.0 ps                                 30.9 ps
Static IR drop                   1.37% VDD, 1.52% VSS                    1.27% VDD, 1.43% VSS
Placed cells                     55,030                                  58,590
Cell area                        7,743 um\ :sup:`2`                      8,027 um\ :sup:`2`
Mutants caught (all, control)    96.7%, 100%                             93.3%, 95%
Coverage (lines, branches)       100%, 99.2%                             100%, 99.3%
================================ ======================================= ===========================

The own checks on the same layout:

================================ ======================================= ========
Check                            Figure                                  Result
================================ ======================================= ========
Scan shift                       9 of 9 chains, 8,582 flip-flops         pass
Four-state reset                 0 unknown controls after reset          pass
SLVT share                       2.10% of cells                          pass
Idle against full load           0.699 mW against 8.156 mW, 8.6%         pass
RC correlation                   12.3 ps mean, 98.5% within 60 ps        pass
Stage margins                    placement 25.5 ps off (table of r22)    fail, open
Floorplan plan                   every item passed                       pass
Outline table                    ``doc/outline.rst`` matches the DEF     pass
Hand-off views                   within 3 ps at SS, TT and FF            pass
================================ ======================================= ========

``make signoff`` stopped at the failing stage-margin check, so the floorplan, outline and views checks ran after it
with ``make check-plan check-outline check-views``. ``make doc/flow_tables.rst FINAL_RUN=r23`` wrote the flow
tables of the specification, ``make port-margins`` the port figures of the integration guide, and ``make
power-groups`` the power tables (``runs/r23-power.rst``).

The two mutant survivors of the draw besides mutant 19, 9 (the read mapping of a set group's valid bits) and 108 (the
LRU touch of a hit), lived because no run of the locked testbench hits those sets. ``tb/stlb_gating_tb.sv`` now has a
case for each (``+test=valid`` and ``+test=replace``), which sweep every set, and catches both. At a release the
sign-off counts mutants by the locked testbench alone.

Hold at FF fell from 19.2 to 16.9 ps. The worst hold path is a scan-in path into a prefetch-queue fill register,
and the ECO floor of 15 ps kept every path above it.

.. image:: layout.png
