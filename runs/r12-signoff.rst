===================================
r12: sign-off of the final layout
===================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``1a9f5b8`` on the final layout of r11 (seed 1, the default draw,
whose DEF checksum equals ``build/stlb/final/stlb.def``). It built the hand-off views, ran the whole sign-off and
wrote ``runs/signoff.csv``, then ran the own checks. The sign-off ended::

    PASS  slack        42 of 42 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 1372 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 592 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The command gave these items as not applicable, with its own reasons:

=========== ==========================================================================
Check       Reason given by the sign-off command
=========== ==========================================================================
frozen      the configuration freezes nothing
antenna     the kit has no antenna rules
levels      no macro is a hardened block with a gds and no netlist
faults      no [[fault]] is listed for this run
record      19 figures were written to runs/signoff.csv, not compared
=========== ==========================================================================

``--release`` refuses ``--record`` ("CI and releases compare figures with the record; write it in a run of your
own"), so the release bars ran in r13 against the record written here.

================================ ================================= =========================
Figure                           r04                               r12
================================ ================================= =========================
Setup WNS, SS                    +44.3 ps                          +95.7 ps
Hold WNS, FF                     +9.3 ps                           +19.2 ps
Port skew                        19.9 ps                           17.0 ps
Static IR drop                   1.64%                             1.37% VDD, 1.52% VSS
Placed cells                     54,515                            55,030
Cell area                        7,721 um\ :sup:`2`                7,743 um\ :sup:`2`
Power at the workload            n/a                               34.3 mW
Mutants caught (all, control)    96.7%, 85%                        96.7%, 100%
Lookup rate                      100.21%                           100.00%
================================ ================================= =========================

The own checks all passed on the same layout:

================================ ======================================= ========
Check                            Figure                                  Result
================================ ======================================= ========
Scan shift                       9 of 9 chains, 8,582 flip-flops         pass
Four-state reset                 0 unknown outputs after reset           pass
SLVT share                       2.61% of cells                          pass
Idle against full load           0.680 mW against 13.13 mW, 5.2%         pass
RC correlation                   14.5 ps mean, 98.7% within 60 ps        pass
Stage margins                    largest error 18.8 ps (table of r11)    pass
Floorplan plan                   25 of 25 items                          pass
Outline table                    ``doc/outline.rst`` matches the DEF     pass
Hand-off views                   within 3 ps at SS, TT and FF            pass
================================ ======================================= ========

``make doc/flow_tables.rst FINAL_RUN=r12`` wrote the correlation and stage-margin tables of the specification from
this run, and ``make port-margins`` the port figures of the integration guide.

Hold at FF rose from 9.3 ps in r04 to 19.2 ps, from the hold targets of r06. The worst hold paths of r04 were
scan-in paths between neighbouring flip-flops (9.3 ps), register-to-register paths into the miss queue and the
predictor (11.8 to 12.1 ps) and the APB write-data inputs (15.2 ps). On r12 the worst hold path into an SRAM input
keeps 24.8 ps (``u_array/u_way0/u_ram/wd_in[33]``, timed with the sign-off parasitics), the walker inputs 36.4 ps and
the APB inputs 25.3 ps. The hold targets were therefore raised for every path alike, and no class needed a target of
its own.
