========================================================
r28: sign-off of release 1.1 with the new repair targets
========================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``83f6de5`` on the layout of the repair targets of r27 (flow
commit ``9f22d97``, DEF ``f3b55590...``, the same DEF as the default draw of r27). It built the hand-off views, ran
the whole sign-off and wrote ``runs/signoff.csv``, then ran the own checks. The sign-off took 1,451 s and ended::

    PASS  rtl          6 of 6 items passed, 454 s
    PASS  drc          3 of 3 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  clocks       16 of 16 items passed, 1451 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 60 s
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, levels, record

with these items among them::

    goals stdcell_power_mw 7.2526 (at most 9.79)
    rtl registers 8589 of 8589 registers' next states proved equal to the RTL
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

``frozen``, ``antenna`` and ``levels`` were not applicable for the reasons of r12, and ``record`` because this run
wrote the record.

================================ =========================== =========================== ===========================
Figure                           r12 (release 1.0)           r23 (targets of 1.0)        r28 (release 1.1)
================================ =========================== =========================== ===========================
Standard-cell power, workload    11.52 mW                    7.25 mW                     7.25 mW
Macro power, workload (estimate) 22.778 mW                   22.757 mW                   22.757 mW
Setup WNS, SS                    +95.7 ps                    +107.9 ps                   +153.5 ps
Hold WNS, FF                     +19.2 ps                    +16.9 ps                    +16.5 ps
Port skew                        17.0 ps                     30.9 ps                     27.7 ps
Static IR drop                   1.37% VDD, 1.52% VSS        1.27% VDD, 1.43% VSS        1.27% VDD, 1.51% VSS
Placed cells                     55,030                      58,590                      58,173
Cell area                        7,743 um\ :sup:`2`          8,027 um\ :sup:`2`          7,996 um\ :sup:`2`
Mutants caught (all, control)    96.7%, 100%                 93.3%, 95%                  93.3%, 95%
Coverage (lines, branches)       100%, 99.2%                 100%, 99.3%                 100%, 99.3%
================================ =========================== =========================== ===========================

Mutant figures are those that bind at a release, by the locked testbench alone. The own checks on the same layout:

================================ ======================================= ========
Check                            Figure                                  Result
================================ ======================================= ========
Scan shift                       9 of 9 chains, 8,582 flip-flops         pass
Four-state reset                 0 unknown controls after reset          pass
SLVT share                       2.46% of cells                          pass
Idle against full load           0.708 mW against 8.169 mW, 8.7%         pass
RC correlation                   10.7 ps mean, 100.0% within 60 ps       pass
Stage margins                    placement 20.0 ps off (table of r27)    pass
Floorplan plan                   25 of 25 items                          pass
Outline table                    ``doc/outline.rst`` matches the DEF     pass
Hand-off views                   within 1.3 ps at SS, TT and FF          pass
================================ ======================================= ========

``make signoff`` exited 0. ``make doc/flow_tables.rst FINAL_RUN=r28`` wrote the flow tables of the specification,
``make port-margins`` the port figures of the integration guide, and ``make power-groups`` with
``scripts/power_compare.py`` the power tables against r12 (``runs/r28-power.rst``). Standard-cell power moved by
0.004 mW from r23, and each class by less than 0.01 mW.

The higher targets raised setup WNS by 45.6 ps, and cell area fell by 31 um\ :sup:`2`. The power recovery at
global route gives back the slack above the target, as before. Hold at FF is 0.4 ps lower than in r23, and SLVT
share rose from 2.10% to 2.46%.

DRC ran on the 59 windows of the default draw of this layout. The windows that r25 checked belong to earlier layouts.

.. image:: layout.png
   :width: 480
