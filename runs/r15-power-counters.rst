============================================
r15: counter gates and prefetch-buffer reads
============================================

After r14 the largest ungated groups were the event counters (416 flip-flops, 0.355 mW, a bit of some counter
changes in every cycle) and the prefetch-buffer bank macros, which were read for every lookup although the workload
left 91% of bank 0's reads and all of bank 1's reads on sets with no valid way in that bank
(``scripts/macro_reads.py`` on the RTL dump of r12's workload):

==================== ======= ========= ==============
Macro                Reads   Per cycle No valid way
==================== ======= ========= ==============
u_array.u_way0       2,915   0.972     0
u_array.u_way1       2,916   0.972     0
u_array.u_way2       2,904   0.968     1,112 (38.3%)
u_array.u_way3       2,840   0.947     2,317 (81.6%)
u_pfbuf.u_bank0      2,844   0.948     2,593 (91.2%)
u_pfbuf.u_bank1      2,844   0.948     2,844 (100%)
u_predictor.u_table  114     0.038     n/a
==================== ======= ========= ==============

The window is the workload's 2,999 measured cycles. The predictor's table is read only for a prediction or a training
step, and each read is used by the step after it.

Fix
===

* Each counter keeps its low byte on the clock, and its upper 24 bits get a gate that opens for reset, any APB write,
  or a low byte of 252 or more, the only values from which an increment of up to 3 carries.
* A buffer bank is read for a lookup only where the set holds a valid way in it. The lookup compare masks the data of
  invalid ways, so the skipped read changes no result. Fill reads and writes are unchanged.

Result
======

``make layout BUILD=build/p2`` and the power check (``build/signoff/p2_power``)::

    PASS  power        4 of 4 items passed
    figures: power_mw=30.23

The flow's final setup WNS was +96.9 ps and hold +22.1 ps.

Power against r14 (``scripts/power_compare.py``):

==============  ========  ========  ===========
Class           r14 (mW)  r15 (mW)  Change (mW)
==============  ========  ========  ===========
flip-flops      3.459     3.154     -0.305
clock gates     0.157     0.159     +0.001
clock tree      2.518     2.512     -0.006
combinational   1.635     1.627     -0.008
other           0.000     0.000     +0.000
standard cells  7.769     7.452     -0.318
macros          14.389    14.378    -0.011
all             22.158    21.830    -0.328
==============  ========  ========  ===========

===========================  =====  ========  ========  ===========  ===========
Register group               Flops  r14 (mW)  r15 (mW)  Clocked r14  Clocked r15
===========================  =====  ========  ========  ===========  ===========
u_regs/counter_q[]           416    0.355     0.092     0.885        0.225
u_predictor/table_valid_q[]  256    0.219     0.219     0.885        0.885
u_pfbuf/valid_q[]            256    0.219     0.219     0.885        0.885
u_missq/waiter_tag_q[]       224    0.189     0.189     0.885        0.885
u_missq/translation_q[]      640    0.183     0.183     0.302        0.302
u_port_d/entry_q[]           144    0.144     0.145     1.000        1.000
===========================  =====  ========  ========  ===========  ===========

Standard-cell power fell to 7.45 mW. The macro figure was 22.77799 mW against r12's 22.77755 mW, still above it by
0.0004 mW: bank 0's output switching fell from 0.0367 to 0.0064 mW, but that of way 0 rose to 0.0878 mW, again with
longer read-data nets in this placement.

.. image:: r15-layout.png
