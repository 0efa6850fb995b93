====================================
r39: the release 1.2 design at 1 GHz
====================================

The release 1.2 RTL was synthesized for a 1.0 ns core clock and placed on the 800 MHz floorplan, with scan
replacement and stitching, the clock gates, OCV, the uncertainty of the limits and the pre-tree clock model, to see
where each pipeline stage stands at 1 GHz before any design work. The flow was that of commit ``e30e9b8`` with the
core period taken from ``STLB_CLK_PERIOD`` and repair targets of 0 ps, and ``scripts/stage_budget.tcl`` reported
the worst path of each stage at SS on the placement estimate, before and after placement repair. The scripts were
committed later with the grade (``make stage-budget``).

Synthesis met the 1.0 ns clock by its own estimate within 6 ps::

    [FLOW-040] 45040 cells, 8589 of them registers, area 15548.2; the clock of 1000 ps is missed by 6 ps
    floorplan: derived core 201.366 x 126.090 um
    floorplan: core 200.934 x 125.550 um, frozen

The derived core lies within 1% of the frozen one, so the outline of the 800 MHz tile holds.

=====================  ===========  ===========  ==========================================================
Stage                  Placed (ps)  Repaired     Worst path when placed
                                    (ps)
=====================  ===========  ===========  ==========================================================
L1 request, cycle 0    +174.7       +155.6       ``l1i_req_valid`` to a port buffer entry
S1                     -23.1        +82.7        hold-queue count to the chip enable of way 1
S1 to S2 register      +82.9        +140.5       ``enable_q`` to ``s2_request_q``
S2                     +54.4        +76.9        way 2 read data to ``s3_word_q``
S2 register to S3      +22.4        +81.1        ``s2_request_q`` to ``s3_word_q``
S3                     -22.3        +65.4        ``s3_word_q`` to an upper counter half
L1 response, cycle 4   +139.2       +172.9       response register to ``l1i_rsp_data``
Walker input           -63.7        +63.6        ``ptw_req_ready`` to the demand request register
Walker output          +112.8       +115.4       reset synchronizer to ``ptw_rsp_ready``
Queues to counters     -155.9       +45.3        miss-queue waiter bits to an upper counter half
=====================  ===========  ===========  ==========================================================

The placed paths are short in logic, not in wire. The worst, from the miss queue to the counters, has 841.6 ps of
logic in 31 cells and 37.0 ps of wire. The S1 path to the macro chip enables has 735.3 ps of logic and 64.6 ps of
wire. Placement repair closed every stage with 45.3 ps or more before the tree, with 10.5% of the cells SLVT. The
stage and port budget table at 1.0 ns and the parts of each path are in ``doc/plan.rst``.

Nothing was routed or signed off in this run.
