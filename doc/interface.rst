=====================
Fogbow-STLB interface
=====================

Fogbow-STLB takes lookups from the L1 instruction and data TLBs on two identical ports and answers each one with a
translation or a status. Misses go to the page walker over a request port and come back over a response port. An APB
port gives you the controls and the counters. All ports except APB are synchronous to ``clk``. The APB port runs on
``pclk``, which is asynchronous to ``clk``.

This document gives everything you can observe at the ports and registers. How the block is built is described in
*Fogbow-STLB specification*.

Ports
=====

The module is ``stlb`` with the parameter ``PF_QUEUE_DEPTH`` (default 18, legal 16 to 40). The ports appear in the
module header in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``l1i_req_valid``, ``l1i_req_ready``
     - in, out
     - 1
     - ``clk``
     - L1 ITLB lookup handshake
   * - ``l1i_req_data``
     - in
     - 72
     - ``clk``
     - Lookup request
   * - ``l1i_rsp_valid``
     - out
     - 1
     - ``clk``
     - Response strobe
   * - ``l1i_rsp_data``
     - out
     - 64
     - ``clk``
     - Lookup response
   * - ``l1d_*``
     -
     -
     - ``clk``
     - L1 DTLB port, the same as ``l1i_*``
   * - ``ptw_req_valid``, ``ptw_req_ready``
     - out, in
     - 1
     - ``clk``
     - Walk request handshake
   * - ``ptw_req_data``
     - out
     - 56
     - ``clk``
     - Walk request
   * - ``ptw_rsp_valid``, ``ptw_rsp_ready``
     - in, out
     - 1
     - ``clk``
     - Walk response handshake
   * - ``ptw_rsp_data``
     - in
     - 128
     - ``clk``
     - Walk response
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Completion and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Test controls, low in functional use
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs, zero in the RTL

Both resets are asserted asynchronously and released through a synchronizer in their domain. ``rst_n`` must stay low
for at least two ``clk`` cycles (2.5 ns at 800 MHz). While the core
domain is in reset, ``l1i_req_ready``, ``l1d_req_ready``, ``l1i_rsp_valid``, ``l1d_rsp_valid``, ``ptw_req_valid`` and
``ptw_rsp_ready`` are low, and they fall as soon as ``rst_n`` falls. While the APB domain is in reset, ``apb_pready``
is low in the same way. No port therefore accepts a transfer while the logic behind it is in reset.

Lookup ports
============

Handshake
---------

A lookup is transferred at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high. Once you
raise ``req_valid`` you must hold it and ``req_data`` stable until the transfer. ``req_ready`` comes from a register
and does not depend on ``req_valid`` in the same cycle. Each port buffers two lookups.

The response has no ready. The L1 TLB holds a slot for each lookup it has outstanding and must accept a response in
any cycle. ``rsp_valid`` is high for one cycle for each response. Each accepted lookup gets one response, on the port
that took it, with its tag. Tags are returned unchanged, and the block does not require them to be unique.

Request
-------

.. list-table:: Lookup request, 72 bits
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [71:65]
     - ``tag``
     - Returned in the response
   * - [64:61]
     - ``access``
     - Read [64], write [63], execute [62], privileged [61]
   * - [60:53]
     - ``vmid``
     - Virtual machine ID
   * - [52:37]
     - ``asid``
     - Address space ID
   * - [36:0]
     - ``vpn``
     - Virtual page number of a 4 KB page

Response
--------

.. list-table:: Lookup response, 64 bits
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [63:57]
     - ``tag``
     - The request's tag
   * - [56:55]
     - ``status``
     - 0 HIT, 1 FILLED, 2 FAULT, 3 RETRY
   * - [54:53]
     - ``size``
     - Page size of the translation
   * - [52:45]
     - ``attr``
     - Attributes
   * - [44:40]
     - ``perm``
     - R [44], W [43], X [42], U [41], D [40]
   * - [39:0]
     - ``ppn``
     - Physical page number of the 4 KB fragment that holds ``vpn``

For HIT and FILLED the other fields carry the translation. For FAULT and RETRY, ``size``, ``attr``, ``perm`` and ``ppn``
are zero.

Page sizes are 0 for 4 KB, 1 for 2 MB and 2 for 1 GB. Size 3 is reserved, and a walk result with size 3 is handled as
a walk fault. Larger pages are kept as the 4 KB fragment that holds the requested page, and ``size`` still gives the
original page size.

.. list-table:: Fragment PPN
   :header-rows: 1
   :widths: 20 80

   * - Size
     - ``ppn`` in the response
   * - 4 KB
     - ``ppn``
   * - 2 MB
     - ``{ppn[39:9], vpn[8:0]}``
   * - 1 GB
     - ``{ppn[39:18], vpn[17:0]}``

A translation with global bit g, ASID A and VMID V matches a lookup with ASID a and VMID v when V equals v, and g is set
or A equals a.

The permission check fails when any of these holds:

* the access reads and R is clear,
* the access writes and W or D is clear,
* the access executes and X is clear,
* the access is not privileged and U is clear.

An access with none of read, write and execute set is subject to the U rule alone.

Statuses
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status
     - When it is given
   * - HIT
     - The lookup is answered in line from the main array, the prefetch buffer or a translation held by a queue, and
       the permission check passes.
   * - FILLED
     - The lookup waited for a demand walk that returned a translation matching its context, and the permission check
       passes.
   * - FAULT
     - A translation was found in line or by a walk, and the lookup's permission check fails. It is also given when
       a demand walk returns FAULT or a reserved size, to each waiter whose access bits equal the walk's.
   * - RETRY
     - The walk returned a translation for another context, or the lookup found its miss-queue entry already holding
       four waiters, or a flush ended its wait. You should issue the lookup again.

Misses
------

A lookup that misses both arrays and all translations held by queues is handled in this order.

#. If a miss-queue entry for the same page and context has no result yet, the lookup joins it as a waiter. This holds
   whether the entry's walk is waiting to be sent, sent, a prefetch walk that it is attached to, or faulted with
   waiters left. An entry takes four waiters, and a fifth lookup is answered RETRY in line. A joining lookup takes the
   lowest-numbered free one of the entry's four waiter slots.
#. Otherwise the lookup takes a free miss-queue entry, and its access bits become the walk's. If a prefetch for the
   same page and context is queued and not yet sent, the prefetch is cancelled and a demand walk is sent. If the
   prefetch walk is already out, no walk is sent and the entry waits for that walk.
#. With no free entry the lookup is held inside the block and tried again when an entry frees. While a lookup is held,
   no new lookup is issued from either port. Lookups of the same port that were accepted after it and are already in
   the pipeline are held with it, whatever they would give, and are tried again after it in the order they were
   accepted.

A walk result is then handled as follows.

* OK with the entry's context. The translation is installed into the main array, and from the cycle after the install
  each waiter is answered FILLED or FAULT by its permission check. This also holds when the walk was a prefetch walk
  that a demand joined.
* OK with another context. The translation is installed under its own context first, and each waiter is then answered
  RETRY.
* FAULT or a reserved size on a demand walk. Waiters whose access bits equal the walk's are answered FAULT. If others
  remain, the entry walks again with the access bits of the first remaining waiter in slot order, once those FAULT
  answers have left.
* FAULT or a reserved size on a prefetch walk that a demand joined. The entry then sends a demand walk with its
  miss-queue ID.

Timing
------

Cycle 0 is the cycle that ends with the accepting edge. A lookup is issued into the pipeline in its S1 slot, at the
earliest cycle 1. An answer given in line (HIT, FAULT by the permission check, or RETRY for a full entry) leaves
exactly three cycles after the S1 slot. A lookup with no contention therefore has its ``rsp_valid`` high in cycle 4,
also when the block was idle before it.

A lookup's S1 slot is the first cycle after earlier lookups from its port have issued in which none of these holds:

* the slot is taken by an install, a promotion, or one of the two slots of a prefetch fill,
* a held lookup is waiting or being tried again,
* a flush is in progress,
* the other port has its turn, because the two ports alternate when both have a lookup,
* the port has a miss response that has waited four cycles, which takes away one slot from the port.

A lookup that is held, or held behind a held lookup of its port, is issued again from the hold queue, and that replay
is then its S1 slot.

In-line answers leave on each port in the order the lookups were accepted. Miss responses (FILLED, FAULT or RETRY after
a walk or a flush) leave one per port per cycle, only in a cycle in which the last pipeline stage (S3) holds no lookup
from that port, whether that lookup is answered in line or not. They can come before or after the answers to later
lookups, and the order among miss responses on one port is free. The block gives them in round-robin order of the
miss-queue entries that hold them, so a miss response waits for at most one answer of each other entry between two
answers of its own entry.

A miss response leaves within 9 + 7k cycles of the walker response that it waits for, or of its lookup's S3 cycle
where that is later, where k is the number of miss responses that leave ahead of it on its port. This holds also while
the port is saturated with hits. The testbench checks this bound in every run. The ports do not show a lookup's S3
cycle, so the testbench takes it at its earliest: three cycles after the handshake, and after the in-line answer of
the port's lookup accepted before it. A response over the bound from there fails the run if it is also over the bound
from the latest S3 cycle that the ports allow, two cycles before the answer of a lookup of the port accepted after it.
The testbench leaves untimed the RETRY answers of a flush that leave before the stale walk is answered, whose flush
cycle the ports do not show, and a permission FAULT over the bound that may be the in-line answer of a lookup issued
after its walk answer. Each run prints, per k, the longest time of the responses within the bound from the earliest
S3 cycle, and how many responses each of the other cases took. The ``starve`` run reaches the bound at k = 0
(9 cycles).

Throughput
----------

The block issues one lookup per cycle, less one cycle for each install and each promotion and two cycles for each
prefetch fill, also for one that is dropped because its page is already in the set. The workload run of the
testbench offers a lookup on both ports in each cycle and prints ``FIGURE lookup_rate_pct N``. N is 100 times the
lookups issued in the measurement window (``LOOKUPS``), divided by the cycles of the window less the installs, the
promotions and twice the fills in it (``INSTALLS``, ``PROMOTIONS`` and ``FILLS``). ``FILLS`` counts only the fills that
write, so N measures the rate only over a window in which no fill is dropped, as in the workload run. Each cycle of
such a window carries at most one lookup or one array write, so N is at most 100. It must be at least 99.5.
The run also prints ``FIGURE cycles N`` with the length of the window.

The window runs from one read of ``LOOKUPS`` to the next. An APB read takes about 50 cycles, so the four counters are
read one after another, and each must still count the same array writes. For the reads at each end of the window the
testbench offers only lookups that hit the main array and holds back the walker's responses, so that no install,
promotion or fill falls between the reads. It reads ``INSTALLS``, ``PROMOTIONS`` and ``FILLS`` again after ``LOOKUPS``
and fails the run if any of them has moved. The workload run gives 100.00.

Walker port
===========

Requests
--------

The block raises ``ptw_req_valid`` with ``ptw_req_data`` and holds both until ``ptw_req_ready`` is high at a rising
edge.

.. list-table:: Walk request, 56 bits
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [55:52]
     - ``access``
     - Read [55], write [54], execute [53], privileged [52]
   * - [51]
     - ``prefetch``
     - 1 for a prefetch walk
   * - [50:45]
     - ``walk_id``
     - Returned in the response
   * - [44:37]
     - ``vmid``
     - Virtual machine ID
   * - [36:0]
     - ``vpn``
     - Virtual page number

A demand walk carries the access bits of the lookup that took the entry, or of the first remaining waiter when the
entry walks again. Its ``prefetch`` bit is 0 and its walk ID is the miss-queue entry, 0 to 7. A prefetch walk carries
access bits 0000 and ``prefetch`` 1, and its walk ID is 8 plus the prefetch-queue entry, up to
7 + ``PF_QUEUE_DEPTH`` (8 to 25 at the default depth).

A walk is outstanding from its request transfer to its response transfer. No two outstanding walks have the same ID.
At most one walk is outstanding for a page and context, except that after a flush a stale walk and a new demand walk
for the same page can both be outstanding.

Responses
---------

The walker raises ``ptw_rsp_valid`` with ``ptw_rsp_data`` and must hold both until ``ptw_rsp_ready`` is high at a
rising edge. ``ptw_rsp_ready`` falls for at least one cycle after each response, so at most one response is taken
every two cycles. It stays low longer while a prefetch result waits for the block's single fill register.

.. list-table:: Walk response, 128 bits
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [127:122]
     - ``walk_id``
     - ID of the request
   * - [121:120]
     - ``status``
     - 0 OK, any other value FAULT
   * - [119]
     - ``global``
     - Global translation
   * - [118:103]
     - ``asid``
     - ASID of the translation
   * - [102:95]
     - ``vmid``
     - VMID of the translation
   * - [94:93]
     - ``size``
     - Page size
   * - [92:85]
     - ``attr``
     - Attributes
   * - [84:80]
     - ``perm``
     - R [84], W [83], X [82], U [81], D [80]
   * - [79:40]
     - ``ppn``
     - PPN of the page, before the fragment is taken
   * - [39:0]
     -
     - Reserved, ignored

The walker walks under the core's current context and returns the context that the translation belongs to. It
decides FAULT from its page table and the request's access bits, so a demand walk for an access that the page does not
permit returns FAULT. A prefetch walk, with access 0000, faults only for an unmapped or bad page. A supervisor-only page
still returns OK. It may answer outstanding walks in any order. It shares the core reset, so it does not answer a
request from before a core reset.

Walker share
------------

The walker's concurrency is set in ``WALK_SLOTS`` and the prefetch share in ``PF_SHARE``.

* The walks outstanding do not exceed ``WALK_SLOTS``. The block counts a walk from the cycle it loads the request,
  before the walker takes it.
* The prefetch walks outstanding do not exceed ``floor(WALK_SLOTS * PF_SHARE / 16)``. With the reset values that is 8
  of 16.
* A demand walk that is ready is always sent before a prefetch walk.
* Ready demand walks are sent in round-robin order of their miss-queue entries, starting after the entry that sent
  last, so a ready demand walk has at most seven others sent ahead of it. Prefetch walks are sent in the same order
  of their prefetch-queue entries.
* A prefetch walk that a demand has joined still counts as a prefetch walk.

The prefetch limit follows a write to either register one cycle after the write. A write that lowers a limit below
the number of walks outstanding stops new walks of that kind until the number falls below the limit. No walk is
withdrawn. With ``PF_SHARE`` at 0 no prefetch walk is sent.

The pages that are prefetched follow the predictor rules in *Fogbow-STLB specification*, section Predictor. A prefetch
result goes into the prefetch buffer. It reaches the main array only when a lookup hits it there and it is promoted,
or when a demand has joined its walk. A prefetch walk that faults leaves no trace beyond the ``WALKS_PREFETCH`` count.

Prefetch buffer
---------------

The prefetch buffer holds 256 translations in 64 sets of four ways, and the set of a page is ``vpn[5:0]``. A fill is
dropped when its page is already in the set under an overlapping context (same VMID, and either translation global or
equal ASIDs). Otherwise it writes the lowest-numbered invalid way of the set. When all four ways are valid, it writes
the way that the set's replacement pointer names, and the pointer then moves to the next way, from way 3 back to
way 0. The pointer moves only on such a fill, and a promotion or a parity error that invalidates a way leaves it
where it is.

A core reset sets the pointer of every set to way 0. After a reset the first four fills into a set therefore take
ways 0 to 3 in order, and the fifth replaces the first. A flush clears the buffer but keeps the pointers, so the fifth
fill into a set after a flush replaces the way that the pointer named before the flush.

APB port and registers
======================

Accesses
--------

The APB port takes standard transfers with wait states and an error response, with a 12-bit byte address and 32-bit
data. Each access crosses into the ``clk`` domain and back, so ``apb_pready`` stays low for several ``pclk`` cycles
and you must not expect a fixed number of wait states. ``apb_pready`` rises only in an access phase, with
``apb_penable`` high.

Every access either completes with ``apb_pslverr`` low and has its effect exactly once, or completes with
``apb_pslverr`` high and has no effect. ``apb_prdata`` is 0 on every error and on writes. These accesses fail:

* an address that is not word aligned (``apb_paddr[1:0]`` not zero),
* an address that is not in the register map,
* a write to ID, STATUS or PARAMS,
* a write of a value outside the legal range of WALK_SLOTS or PF_SHARE,
* an access that meets a core reset, as given under `APB access during a reset`_.

The range checks apply to the whole 32-bit write value. Bits that a register does not define read 0, and writes to
them are ignored, also in CTRL and PF_THRESHOLD.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x53544C42
     - Constant
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - Prefetch enable, promotion enable, parity injection, flush
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - Flush busy and queue occupancy
   * - 0x00C
     - WALK_SLOTS
     - RW
     - 0x00000010
     - Walks outstanding at most
   * - 0x010
     - PF_SHARE
     - RW
     - 0x00000008
     - Prefetch share of the walks, in sixteenths
   * - 0x014
     - PF_THRESHOLD
     - RW
     - 0x00000002
     - Predictor confidence threshold
   * - 0x018
     - PARAMS
     - RO
     - see below
     - Build parameters
   * - 0x100 to 0x130
     - Counters
     - RO, clear
     - 0x00000000
     - See `Counters`_

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - [0]
     - PF_EN
     - 1 lets the predictor queue prefetches. Clearing it stops new prefetches, and those already queued are still
       walked and filled.
   * - CTRL
     - [1]
     - PROMOTE_EN
     - 1 promotes a lookup that hits the prefetch buffer into the main array. With 0 such a lookup is answered from
       the buffer exactly as with 1, and it trains the predictor and counts in ``HITS_BUFFER`` as before, but no
       promotion is queued, and the buffer entry stays valid until a fill replaces it, a parity error drops it or a
       flush clears it. The bit is read in the lookup's S3 cycle. A CTRL write takes effect in the core cycle after
       the one in which the access is performed, so a lookup whose S3 cycle is the write's still reads the old value.
       Added in release 1.2. Release 1.1 always promotes
       and reads the bit as 0. Every CTRL write sets the bit, so software written for release 1.1 must be changed to
       write it as 1.
   * - CTRL
     - [4]
     - PARITY_INJECT
     - Write 1 to invert parity bit 0 of the next entry written into the main array by an install or a promotion. The
       bit reads back as written and clears after that write. Writing 0 clears it before then.
   * - CTRL
     - [8]
     - FLUSH
     - Write 1 to start a flush. Reads 0.
   * - STATUS
     - [0]
     - FLUSH_BUSY
     - 1 from a write of FLUSH until the flush is done
   * - STATUS
     - [11:8]
     -
     - Miss-queue entries in use, 0 to 8
   * - STATUS
     - [21:16]
     -
     - Prefetch-queue entries in use, 0 to ``PF_QUEUE_DEPTH``
   * - WALK_SLOTS
     - [5:0]
     -
     - Legal values 1 to 48
   * - PF_SHARE
     - [4:0]
     -
     - Legal values 0 to 16
   * - PF_THRESHOLD
     - [1:0]
     -
     - Every value is legal. It is used from the next prediction.
   * - PARAMS
     - [5:0]
     -
     - ``PF_QUEUE_DEPTH`` (0x12 by default)
   * - PARAMS
     - [11:8]
     -
     - Miss-queue entries, 8

PARAMS reads 0x00000812 with the default depth. A queue entry is in use from the cycle it is taken until it frees. A
miss-queue entry with a result frees about three cycles after its install, once its last waiter is answered and its
window for in-line answers has passed.

Counters
--------

Each counter is 32 bits wide and wraps. A write of any value clears it, and the counter then holds the events of the
cycle of the write, so no event is lost. A read returns the count at the core cycle in which the access is performed.
WALKS_DEMAND and WALKS_PREFETCH count one cycle after the request handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Name
     - Counts
   * - 0x100
     - LOOKUPS
     - Lookups issued from the L1 ports into the pipeline. A held lookup tried again is not counted again.
   * - 0x104
     - HITS_MAIN
     - Lookups answered from the main array, whatever the permission check gives
   * - 0x108
     - HITS_BUFFER
     - Lookups answered from the prefetch buffer after the main array missed, whatever the permission check gives
   * - 0x10C
     - MISSES
     - Lookups that took or joined a miss-queue entry
   * - 0x110
     - WALKS_DEMAND
     - Demand walk requests sent
   * - 0x114
     - WALKS_PREFETCH
     - Prefetch walk requests sent
   * - 0x118
     - FILLS
     - Prefetch results written into the buffer
   * - 0x11C
     - PROMOTIONS
     - Promotions written into the main array
   * - 0x120
     - FAULTS
     - FAULT responses sent
   * - 0x124
     - RETRIES
     - RETRY responses sent
   * - 0x128
     - TRAIN_DROPPED
     - Predictor events dropped
   * - 0x12C
     - PARITY_ERRORS
     - Lookups that found a hit entry with bad parity
   * - 0x130
     - INSTALLS
     - Demand results written into the main array, under either context

A lookup answered from a translation held by a queue (a held miss result, prefetch result or pending promotion)
counts in none of HITS_MAIN, HITS_BUFFER and MISSES. A lookup that finds bad parity counts in PARITY_ERRORS and is
handled as a miss, so it counts in MISSES as well unless a held translation answers it.

Flush
-----

Write 1 to ``CTRL.FLUSH`` to drop all translations that the block holds, for example after the page tables have been
changed. The write also sets PF_EN, PROMOTE_EN and PARITY_INJECT from its data, so write them with their current
values. The APB
write completes without waiting for the flush. While ``STATUS.FLUSH_BUSY`` reads 1, no lookup is issued and lookups
wait in the port buffers. Every lookup that waits for a walk is answered RETRY, and the results of walks still out
are accepted and dropped. After ``FLUSH_BUSY`` reads 0, no response carries a translation read before the flush. A
write of ``FLUSH`` while ``FLUSH_BUSY`` reads 1 has no further effect and no error.

Parity injection
----------------

Parity is checked on each hit. After you set ``PARITY_INJECT``, the next entry written into the main array carries
bad parity. A lookup that later hits it counts in ``PARITY_ERRORS`` and the entry is invalidated. The lookup is then a
miss of both arrays, because the buffer is not consulted behind a bad main hit. A translation held by a queue can still
answer it in line, and otherwise it is walked again and answered from the walk as any miss.

Test ports
==========

In functional use ``scan_en`` and ``scan_mode`` must be low. In scan shift both clocks run at 10 ns and ``scan_en`` is
high, which also enables all clock gates. There are nine chains. Chains 0 to 7 are clocked by ``clk``, and chain 8 by
``pclk``. The chains are stitched in the layout, so ``scan_out`` is zero in the RTL. With ``scan_mode`` high,
``rst_n`` and ``presetn`` act on the logic directly instead of through their synchronizers, so capture patterns can
assert the resets.

Requests that meet
==================

This section gives the outcome wherever two requests meet on one resource, or says that the order is free.

Same page
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lookups to one page and context miss in consecutive S1 slots, from one port or both
     - One miss-queue entry and one walk. Both lookups are answered from its result. The order of the two miss
       responses is free.
   * - A lookup misses while the page's entry waits for its walk
     - It joins the entry, and no walk is sent. A fifth waiter is answered RETRY in line.
   * - A lookup misses the arrays while the page's walk result is held, or up to two cycles after it is installed
     - Answered in line from the held translation (HIT, or FAULT by the permission check). No walk is sent.
   * - A lookup misses while a prefetch for the page is queued and not sent
     - The prefetch is cancelled and one demand walk is sent.
   * - A lookup misses while a prefetch walk for the page is out
     - No new walk. An OK result is installed into the main array, not the buffer, and the waiters are answered. A
       FAULT makes the entry send a demand walk.
   * - A lookup misses while the page's prefetch result is held or being filled, or up to two cycles after the fill
     - Answered in line from the held translation. Later lookups hit the buffer.
   * - Several lookups hit one buffer entry in close succession
     - Each is answered HIT. With ``PROMOTE_EN`` at 1 one promotion is written, and the others are dropped.
   * - A lookup to a page whose promotion is pending
     - Answered HIT from the buffer, the main array or the pending promotion, whichever holds it when the lookup
       compares. No second promotion is written.
   * - The page and context are valid in both the main array and the buffer
     - The main array answers, and no promotion is made.
   * - The predictor targets a page that a queue already holds
     - No prefetch is queued.
   * - The predictor targets a page that either array already holds
     - The prefetch walk is sent. Its fill is dropped if the page is already in its buffer set.
   * - A walk for one page returns a translation for another ASID after a context switch
     - It is installed under its own context, and the waiters are answered RETRY.
   * - Lookups with different access bits wait on one demand walk that returns FAULT
     - Waiters with the walk's access bits get FAULT, and the entry walks again for the others.

Same set
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An install and a promotion, or two installs, go to one main-array set
     - Each takes its own S1 slot, and their order is free. Each writes the way that the LRU picks at its slot, an
       invalid way first, and makes it the most recently used, so the second never replaces the first.
   * - A lookup reads a set in the slot before an install or promotion replaces one of its ways
     - The lookup sees the set as it was and may be answered from the entry being replaced, which was valid when it was
       read.
   * - Two prefetch results go to one buffer set
     - The fills are done one after the other. Each picks an invalid way first, else the set's round-robin way.
   * - A page is written into a set that already holds it under an overlapping context (same VMID, and either
       translation global or equal ASIDs), for example a global and a per-ASID translation from separate walks
     - The write invalidates the older copy, so no lookup ever hits two ways.

Same buffer row
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A fill writes one way of a row that holds two
     - The other way is written back as it was read. No lookup or other array write comes between the fill's read and
       its write.
   * - Two fills to one row
     - The second reads the row after the first has written it.
   * - A promotion clears a buffer entry that shares its row with a later fill
     - The entry stays invalid, because valid bits are kept apart from the row data.

One response slot
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An in-line answer and a miss response are due on one port in one cycle
     - The in-line answer leaves, and the miss response waits.
   * - Several miss responses are due on one port
     - One leaves per cycle. Their order is free.
   * - A miss response has waited four cycles
     - Its port loses its next S1 slot, so a free response cycle follows three cycles later.
   * - Responses are due on both ports in one cycle
     - Both leave, because each port has a slot of its own.

One walk ID
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A demand entry walks again after a FAULT
     - It sends the new walk with the same ID after the FAULT response has been received.
   * - A demand joins a prefetch walk that then faults
     - The new demand walk carries the miss-queue entry's ID, not the prefetch ID.
   * - A flush makes a walk stale
     - The entry keeps its ID until the walker answers, and the result is dropped. A new demand walk for the same page
       can be outstanding at the same time under another ID.

Flush against traffic
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookups arrive during a flush
     - They wait in the port buffers, and ``req_ready`` falls when a buffer is full. They issue after the flush and
       miss.
   * - Lookups are in the pipeline when the flush starts
     - They finish and are answered before ``FLUSH_BUSY`` clears.
   * - Installs, promotions and fills are pending
     - They stop while ``FLUSH_BUSY`` is 1, and are dropped at the clear. A fill that has read its row still writes it.
   * - Lookups wait for walks, or for a result to be installed
     - They are answered RETRY without an install. Whether that happens before or after the stale walk returns is
       free.
   * - A miss-queue entry has not sent its walk yet
     - It becomes stale and sends nothing. A walk request already presented on ``ptw_req_valid`` stays until the
       walker takes it, and its result is dropped.
   * - A demand walk is loaded into the walk request register in the cycle of the clear
     - It is presented on ``ptw_req_valid`` after the clear as a stale walk, and its result is dropped. Its lookups
       can be answered RETRY before the walker takes it.
   * - Lookups are held because the miss queue was full
     - They stay held and are tried again after the flush. The predictor state is also kept.
   * - A walk response arrives in the cycle of the clear
     - Either the result is used first and then cleared, or it is dropped as stale. In both cases no response after
       ``FLUSH_BUSY`` reads 0 carries it.
   * - Prefetch walks are queued or out
     - Queued ones are freed. Results of those out are dropped and never filled.

Register writes against traffic
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter is cleared in the cycle in which it counts
     - It restarts from the events of that cycle, so no event is lost.
   * - ``PARITY_INJECT`` is set while an install or promotion is pending
     - The first main-array write after the register write takes the bad parity.
   * - A CTRL write meets the main-array write that clears ``PARITY_INJECT``
     - The CTRL write wins, and the bit holds the written value.
   * - ``PROMOTE_EN`` is cleared while a promotion is pending
     - The pending promotion is still written. It counts in ``PROMOTIONS`` and invalidates its buffer entry. Lookups
       whose S3 cycle comes after the register write are not promoted.
   * - ``PROMOTE_EN`` is cleared or set while a lookup to a page held in the buffer is in the pipeline
     - The lookup is answered from the buffer either way. It is promoted when the bit reads 1 in its S3 cycle. For a
       lookup accepted before the APB write completes, either outcome is allowed, and ``PROMOTIONS``, ``INSTALLS`` and
       the buffer entry agree with the one taken. A lookup accepted after the write completes sees the new value.
   * - ``PROMOTE_EN`` is set again while pages stay in the buffer
     - The next lookup that hits such a page is promoted. Earlier hits made while the bit was 0 are not promoted
       later.
   * - ``PROMOTE_EN`` is 0 and lookups hit one buffer entry many times
     - Each is answered HIT from the buffer and counts in ``HITS_BUFFER``. ``PROMOTIONS`` and ``INSTALLS`` do not
       move, and the entry stays valid.
   * - A flush write clears ``PROMOTE_EN``
     - The flush drops pending promotions as given under `Flush against traffic`_, and the bit reads 0 from the write
       on. Lookups after the flush miss, and the buffer hits that follow later fills are not promoted.
   * - ``WALK_SLOTS`` or ``PF_SHARE`` is lowered with walks out
     - Given under `Walker share`_.

APB access during a reset
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An access starts while the core is in reset, at least two ``pclk`` cycles before the reset ends
     - It waits with ``apb_pready`` low until the core is out of reset, then completes with ``apb_pslverr`` high and no
       effect.
   * - An access overlaps the start of a core reset, starts less than two ``pclk`` cycles before its end, or starts
       within a few ``clk`` cycles after one
     - It completes either way, and with ``apb_pslverr`` high it has had no effect.
   * - An access is cut by an APB reset
     - It may or may not take effect. If it does, it takes effect exactly as issued.
   * - An access starts in the first ``pclk`` cycle after ``presetn`` rises
     - It waits until the APB side is out of reset and the core side has dropped any earlier acknowledge, then
       completes normally.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Core reset alone, at least two ``clk`` cycles long, also shorter than one ``pclk`` period
     - The ports fall as given under `Ports`_. Lookups and walks outstanding are forgotten without responses, because
       the L1 TLBs and the walker share the reset. Queues, valid bits, predictor state, registers and counters return
       to their reset values, so ``PROMOTE_EN`` reads 1 again. APB accesses end as given above.
   * - A lookup is presented in the first cycle after ``rst_n`` rises
     - It is accepted when ``req_ready`` rises and is answered normally. It misses, because the arrays are empty.
   * - APB reset alone
     - Registers and counters keep their values, ``PROMOTE_EN`` among them, and lookups and walks go on undisturbed.
   * - Both resets together
     - The outcome of each reset alone, each in its domain.
