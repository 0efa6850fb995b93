========================================
r16: main-array reads of valid ways only
========================================

Macro power depends on placement through the read-data nets of the main array, so a margin below r12 has to come
from fewer reads. The two upper ways were read for every lookup, although 38% of way 2's reads and 82% of way 3's
found the way invalid (r15's table). S2 masks the data of every invalid way, in the hit compare, the duplicate
search and the hit select.

Fix
===

Each way macro is enabled only for the valid ways of the set that S1 reads, and for the way that a write fills. The
valid bits of that set are already read in S1 for the way choice of a write.

Result
======

``make layout BUILD=build/p3`` and the power check (``build/signoff/p3_power``)::

    PASS  power        4 of 4 items passed
    figures: power_mw=29.976

``scripts/macro_reads.py`` on the RTL dump of the same workload with this RTL:

==================== ======= ========= ==============
Macro                Reads   Per cycle No valid way
==================== ======= ========= ==============
u_array.u_way0       2,915   0.972     0
u_array.u_way1       2,916   0.972     0
u_array.u_way2       1,792   0.598     0
u_array.u_way3       523     0.174     0
u_pfbuf.u_bank0      287     0.096     36 (12.5%)
u_pfbuf.u_bank1      38      0.013     38 (100%)
u_predictor.u_table  114     0.038     n/a
==================== ======= ========= ==============

The bank reads that remain are fill reads, whose data the fill writes back beside the new entry. The flow's final
setup WNS was +97.2 ps and hold +21.3 ps, so the longer enable path to the macros cost no slack.

Power against r15 (``scripts/power_compare.py``):

==============  ========  ========  ===========
Class           r15 (mW)  r16 (mW)  Change (mW)
==============  ========  ========  ===========
flip-flops      3.154     3.153     -0.001
clock gates     0.159     0.155     -0.003
clock tree      2.512     2.332     -0.180
combinational   1.627     1.591     -0.036
other           0.000     0.000     +0.000
standard cells  7.452     7.232     -0.220
macros          14.378    14.344    -0.034
all             21.830    21.576    -0.254
==============  ========  ========  ===========

===========================  =====  ========  ========  ===========  ===========
Register group               Flops  r15 (mW)  r16 (mW)  Clocked r15  Clocked r16
===========================  =====  ========  ========  ===========  ===========
u_predictor/table_valid_q[]  256    0.219     0.219     0.885        0.885
u_pfbuf/valid_q[]            256    0.219     0.219     0.885        0.885
u_missq/waiter_tag_q[]       224    0.189     0.189     0.885        0.885
===========================  =====  ========  ========  ===========  ===========

Against r12, standard-cell power is 7.23 mW (37.2% lower) and the macro figure 22.744 mW (0.034 mW lower):

==============  ========  ========  ===========
Class           r12 (mW)  r16 (mW)  Change (mW)
==============  ========  ========  ===========
flip-flops      6.356     3.153     -3.203
clock gates     0.131     0.155     +0.024
clock tree      3.442     2.332     -1.110
combinational   1.587     1.591     +0.004
other           0.000     0.000     +0.000
standard cells  11.516    7.232     -4.284
macros          14.378    14.344    -0.034
all             25.894    21.576    -4.318
==============  ========  ========  ===========

===========================  =====  ========  ========  ===========  ===========
Register group               Flops  r12 (mW)  r16 (mW)  Clocked r12  Clocked r16
===========================  =====  ========  ========  ===========  ===========
u_pfq/key_q[]                1098   0.937     0.052     0.885        0.049
u_array/valid_q[]            1024   0.846     0.048     0.885        0.049
u_array/lru_q[]              768    0.618     0.035     0.885        0.049
u_missq/translation_q[]      640    0.528     0.184     0.885        0.302
u_missq/key_q[]              488    0.412     0.052     0.885        0.111
u_regs/counter_q[]           416    0.355     0.091     0.885        0.225
u_predictor/table_valid_q[]  256    0.219     0.219     0.885        0.885
u_pfbuf/valid_q[]            256    0.218     0.219     0.885        0.885
u_missq/waiter_tag_q[]       224    0.189     0.189     0.885        0.885
u_port_d/entry_q[]           144    0.144     0.144     1.000        1.000
u_lookup/s3_word_q[]         126    0.134     0.141     0.885        0.885
u_port_i/entry_q[]           144    0.127     0.144     0.871        1.000
===========================  =====  ========  ========  ===========  ===========

Of the macros' output switching, way 0 drew 0.0627 mW (r12: 0.0595), way 2 0.0029 (0.0085), way 3 0.0027 (0.0046)
and bank 0 0.0067 (0.0367). Macro power is an estimate, because the SRAM views are typical only, and it is not
counted towards the goal.

.. image:: r16-layout.png
