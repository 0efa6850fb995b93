===============================================
r21: first whole sign-off of release 1.1, and X
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``f97d6e8`` on the default draw of r18 (``build/p4``, rebuilt in
``build/stlb`` with the same DEF). The sign-off took 1,016 s and passed 29 checks, and ``faults`` failed::

    PASS  rtl          6 of 6 items passed, 422 s
    PASS  power        4 of 4 items passed, 579 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       7 of 8 items passed, 78 s
            error clock_tree_wns_drift: the command fails without the fault
    SIGNOFF FAIL stlb (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

It wrote ``runs/signoff.csv`` with ``stdcell_power_mw`` 7.2064. Of the own checks, the idle-power check failed::

    power_ratio: simulation failed, see build/checks/power/workload.log: FAIL
    BENCH FAIL port 1 rsp_valid is unknown (cycle 1794, 2241.875 ns)

Causes and fixes
================

* The stage-margin fault drifted the tree stage of the real layout, whose check is open (``signoff/pending``), so the
  clean copy failed too. The fault now drifts the committed case of ``tests/cases/stage_margin``, which passes with
  its own three runs (``good_runs.csv``). The faults check then caught 8 of 8 (``build/signoff/faults_check``).
* The four-state netlist run of the idle-power check went unknown 10 ns after reset. The enables of all 32
  main-array set-group gates turned unknown together at 210.6 ns: each group opened for the S3 set, which holds no
  reset, in every cycle, also with S3 empty. The RTL writes no group for an unknown index, but the netlist's
  decoder passes it to every gate, whose clocks then carry unknowns into the valid and LRU bits. Only a main-array
  hit in S3 changes its set, so the term is now qualified by that hit (commit ``7df0c6b``). The 18 testbench runs
  passed, and the check then read 8.6% of full load.

The fix changes the netlist, so the layout was built again, and its power, RTL check and views were renewed before
the draws of r22 and the record run r23. On the new default draw the sign-off power check gave 7.25 mW of standard-cell power and
22.757 mW of macro power, and the RTL check proved all 8,589 registers (``build/signoff/final_pre``).
