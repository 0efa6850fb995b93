==================================================
r14: standard-cell power, cause and register gates
==================================================

Release 1.0 (r12) spent 11.52 mW of standard-cell power at the workload (``power_mw - macro_power_mw`` of the
sign-off power check, TT, run ``test=workload,seed=1``). The goal of release 1.1 is 9.79 mW or less. Every attempt was
laid out in full and measured by the sign-off power check alone (``signoff run signoff/stlb.toml -D layout=build/NAME
--only power``), the same measurement as the goal, because the whole layout of this block takes under two minutes at
eight threads. The tables come from ``make power-groups`` (``scripts/power_groups.py``) and
``scripts/power_compare.py``.

Cause
=====

The power of r12 by class, from the sign-off's own instance table::

    power_groups: check report: standard cells 11.5162 mW, power_mw - macro_power_mw 11.5162 mW: PASS

============== ====== ==========
Class          Cells  Power (mW)
============== ====== ==========
flip-flops     8,588  6.356
clock gates    166    0.131
clock tree     620    3.442
combinational  45,609 1.587
============== ====== ==========

Nearly all flip-flop power is clock-pin power. The root gate ``u_cg_root`` was open in 88% of the cycles of the run,
and 6,449 flip-flops had no other gate, at 0.85 uW each. The widest groups behind it loaded new data in only 2 to 3%
of the workload's cycles (load share, from an RTL dump of the same run, ``+vcd_arrays``):

=========================== ===== ========== ======= ==========
Register group              Flops Power (mW) Clocked Load share
=========================== ===== ========== ======= ==========
u_pfq/key_q                 1,098 0.937      0.885   0.018
u_array/valid_q             1,024 0.846      0.885   0.026
u_array/lru_q               768   0.618      0.885   0.548
u_missq/translation_q       640   0.528      0.885   0.027
u_missq/key_q               488   0.412      0.885   0.031
u_regs/counter_q            416   0.355      0.885   0.999
u_predictor/table_valid_q   256   0.219      0.885   0.000
u_pfbuf/valid_q             256   0.218      0.885   0.024
u_missq/waiter_tag_q        224   0.189      0.885   0.031
=========================== ===== ========== ======= ==========

The LRU bits load in 55% of the cycles as a group, but each cycle touches one set of 256. The counters load every
cycle as a group, but their upper bits change once in 256 increments. The clock tree drew most at its leaves: levels
9 to 11 of ``clk`` held 510 of the 620 tree cells and 2.65 mW.

Synthesis gated the enables of 1,779 bits and judged the enables of another 2,702 too late for a gate. The groups
above kept their enable multiplexers behind the root gate alone. Each of their enables ends in a decision of the same
cycle (an allocation after the S3 compare, an enqueue after the duplicate search, a hit way from the macros), which a
gate, clocked ahead of its registers by the tree below it, cannot wait for. None of these synthesis settings gated any
of those groups: a power weight with a workload dump of another seed, the reset exceptions left out of the synthesis
constraints, the resets named as such, smaller and larger gate groups, the root gate taken out, and the raw-reset
select written as plain logic. ``tools/logs/synth_gating.txt`` holds the synthesis notes of each.

Fix
===

Each group gets its own gate in the RTL (``stlb_cg``, test enable ``scan_en``), with an enable that is a superset of
its loads and comes from registers, and the exact load condition stays in the data path:

* prefetch-queue keys, one gate for each entry, open while the entry is the first free one,
* main-array valid and LRU bits, in 32 groups of eight sets, open for a write, the S2 duplicate clear or the S3 set
  of the group, reset and flush,
* miss-queue keys, one gate for each entry, open while it is the first free one, and translations, open while the
  entry is valid.

Result
======

``make layout BUILD=build/p1``, then the power check (``build/signoff/p1_power``)::

    PASS  power        4 of 4 items passed, 313 s
    figures: power_mw=30.558

The flow's final setup WNS was +81.9 ps and hold +19.2 ps.

Power by class and by register group against r12 (``scripts/power_compare.py``):

==============  ========  ========  ===========
Class           r12 (mW)  r14 (mW)  Change (mW)
==============  ========  ========  ===========
flip-flops      6.356     3.459     -2.898
clock gates     0.131     0.157     +0.026
clock tree      3.442     2.518     -0.924
combinational   1.587     1.635     +0.048
other           0.000     0.000     +0.000
standard cells  11.516    7.769     -3.747
macros          14.378    14.389    +0.011
all             25.894    22.158    -3.736
==============  ========  ========  ===========

===========================  =====  ========  ========  ===========  ===========
Register group               Flops  r12 (mW)  r14 (mW)  Clocked r12  Clocked r14
===========================  =====  ========  ========  ===========  ===========
u_pfq/key_q[]                1098   0.937     0.052     0.885        0.049
u_array/valid_q[]            1024   0.846     0.048     0.885        0.049
u_array/lru_q[]              768    0.618     0.035     0.885        0.049
u_missq/translation_q[]      640    0.528     0.183     0.885        0.302
u_missq/key_q[]              488    0.412     0.052     0.885        0.111
u_regs/counter_q[]           416    0.355     0.355     0.885        0.885
u_predictor/table_valid_q[]  256    0.219     0.219     0.885        0.885
u_pfbuf/valid_q[]            256    0.218     0.219     0.885        0.885
u_missq/waiter_tag_q[]       224    0.189     0.189     0.885        0.885
u_port_d/entry_q[]           144    0.144     0.144     1.000        1.000
===========================  =====  ========  ========  ===========  ===========

Standard-cell power fell to 7.77 mW, 32.5% below r12. The macro figure rose from 22.778 to 22.789 mW, because the
read-data nets of way 0 of the main array came out longer in this placement (0.0595 to 0.0723 mW of switching on
the same activity). Release 1.1 must not raise macro power, which r15 and r16 address.

.. image:: r14-layout.png
