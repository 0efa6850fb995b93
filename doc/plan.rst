=========================
Fogbow-STLB specification
=========================

Design
======

Fogbow-STLB is the second-level TLB of one server core. It answers lookups from the L1 instruction and data TLBs out of
a 1,024-entry four-way main array and sends misses to the page walker. A distance predictor walks pages ahead of demand,
and their translations land in a separate 256-entry prefetch buffer, so that a wrong guess never evicts a demand entry.
A lookup that hits the buffer is answered from it, and the entry is promoted into the main array while
``CTRL.PROMOTE_EN`` is set, as it is after reset. There is one block in each core and 96 on a die.

The block is one flat level, ``stlb``, on ASAP7. It holds about 50,000 placed instances and seven SRAM macros. The core
clock ``clk`` runs at 800 MHz at the SS corner (0.63 V, 100 C). Counters and controls sit behind an APB port on its own
100 MHz clock ``pclk``, which is asynchronous to ``clk``. The block is not partitioned, because any partition line
would cut the hit path, which runs from all six lookup macros into one compare-and-select point. No flat-timing script
across a hierarchy is therefore needed.

In normal operation both L1 TLBs present lookups, and the block issues one lookup per cycle into a three-stage pipeline.
A hit is answered four cycles after the request was accepted. A miss takes an entry in the eight-entry miss queue, which
sends a demand walk. The walker's result is installed into the main array, and the lookups that wait on it are
answered. Each first miss to a page also trains the predictor, which queues a prefetch walk for the page that it
expects next. Prefetch walks share the walker port with demand walks, but demand always wins, and prefetch walks are
held to a programmable share of the walker's slots.

Every macro is single-ported and the buffer macros have no write mask. The block therefore gives up one array cycle
for each install or promotion and two buffer cycles for each prefetch fill, and sustains one lookup per cycle otherwise.

The ports, the field layouts, the registers and the outcomes that you can observe at the ports are specified in
*Fogbow-STLB interface*. This document describes how the block is built and laid out.

The prefetch queue depth is the parameter ``PF_QUEUE_DEPTH`` (default 18, legal 16 to 40). It sets most of the area,
and the number of prefetch walks in flight follows it. The default was chosen from trial runs as the depth that comes
nearest the planned 50,000 placed instances.

.. list-table:: Trial runs by prefetch queue depth
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - Synthesized cells
     - Placed cells
   * - 16
     - 44,278
     -
   * - 18
     -
     - 49,948
   * - 32
     - 51,235
     - 56,744
   * - 40
     - 55,589
     -

The placed counts leave out about 3,400 tap and end-cap cells.

Units
=====

Each unit is one module. The instance names are fixed, because the floorplan script finds the macros by
them. "Free" in the table is the always-on branch of ``clk``, and "gated" is the branch behind the root clock gate.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - Module
     - Instance
     - Clock
     - Job
   * - ``stlb``
     - top
     - free
     - Root clock gate enable register and its busy term
   * - ``stlb_port``
     - ``u_port_i``, ``u_port_d``
     - free
     - Two-entry input buffer, registered ``ready``, response register
   * - ``stlb_lookup``
     - ``u_lookup``
     - gated
     - S1 slot arbiter, S1 to S3 pipeline, eight-way compare and select, parity and permission check
   * - ``stlb_array``
     - ``u_array`` with ``u_way0`` to ``u_way3``
     - gated
     - Four main-array way wrappers, valid flip-flops, tree pseudo-LRU, install and promotion writes
   * - ``stlb_pfbuf``
     - ``u_pfbuf`` with ``u_bank0``, ``u_bank1``
     - gated
     - Two buffer wrappers, valid flip-flops, per-set replacement, read-modify-write fill
   * - ``stlb_missq``
     - ``u_missq``
     - gated
     - Eight-entry demand miss queue with a CAM on page and context, joins and miss responses
   * - ``stlb_pfq``
     - ``u_pfq``
     - gated
     - Prefetch queue of ``PF_QUEUE_DEPTH`` entries with a CAM, issue under the walker share
   * - ``stlb_predictor``
     - ``u_predictor`` with ``u_table``
     - gated
     - Delta per L1 port, one 256x64 wrapper, train and predict
   * - ``stlb_walk``
     - ``u_walk``
     - free and gated
     - Walk request arbiter, walk ID table, response decode and routing. Its port registers are on the free branch.
   * - ``stlb_regs``
     - ``u_regs``
     - gated
     - Control registers and 32-bit counters
   * - ``stlb_apb``
     - ``u_apb``
     - ``pclk`` and free
     - APB slave and the request and acknowledge handshake into the core domain
   * - ``stlb_cg``
     - ``u_cg_root``, and ``u_cg`` or ``u_cg_key`` and ``u_cg_translation`` in the register groups
     - free, and gated
     - Clock gate wrapper around ``ICGx2_ASAP7_75t_R``
   * - ``stlb_rstsync``
     - ``u_rstsync_core``, ``u_rstsync_port``, ``u_rstsync_apb``
     - own domain
     - Reset synchronizers, the only flip-flops with an asynchronous reset
   * - ``stlb_sync``
     - inside ``u_apb``
     - receiving domain
     - Two-flop synchronizer for single-bit levels
   * - ``stlb_sram_256x128``, ``stlb_sram_64x256``, ``stlb_sram_256x64``
     - ``u_ram`` in each
     - gated
     - One wrapper per macro type (``fakeram_256x128``, ``fakeram7_64x256``, ``fakeram_256x64``)

The read data of an SRAM wrapper is valid only in the cycle after a read, and no unit uses it at any other time. A
write stores the whole word. A read and a write to the same address in one cycle return the old word. A way or bank
macro whose ways are all invalid in the set is not read for a lookup (see Clock gating), so S2 sees its older data,
and the S1 valid bits, registered for S2, mask it in every compare and select.

Entry formats
-------------

The main array is indexed by ``vpn[7:0]``. Each of its four ways holds one 128-bit entry per set.

.. list-table:: Main-array entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:99]
     - Tag, ``vpn[36:8]``
   * - [98:83]
     - ASID
   * - [82:75]
     - VMID
   * - [74]
     - Global
   * - [73:34]
     - PPN of the 4 KB fragment
   * - [33:29]
     - Permissions R, W, X, U, D
   * - [28:21]
     - Attributes
   * - [20:19]
     - Page size as returned by the walker
   * - [18]
     - Prefetched (1 when the entry came in by promotion)
   * - [17:14]
     - Zero
   * - [13:0]
     - Parity

The prefetch buffer is indexed by ``vpn[5:0]``. A 256-bit row of bank 0 holds way 1 in [255:128] and way 0 in [127:0],
and bank 1 holds ways 3 and 2 in the same way.

.. list-table:: Prefetch-buffer entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:97]
     - Tag, ``vpn[36:6]``
   * - [96:81]
     - ASID
   * - [80:73]
     - VMID
   * - [72]
     - Global
   * - [71:32]
     - PPN of the 4 KB fragment
   * - [31:27]
     - Permissions R, W, X, U, D
   * - [26:19]
     - Attributes
   * - [18:17]
     - Page size
   * - [16]
     - Prefetched, always 1
   * - [15:14]
     - Zero
   * - [13:0]
     - Parity

In both formats ``parity[i]`` is the XOR of ``entry[16+8i+7 : 16+8i]`` for i from 0 to 13, which is even parity over
each byte of bits [127:16]. Valid bits are kept in flip-flops (1,024 for the main array and 256 for the buffer).

Pipeline
========

A lookup is accepted in cycle 0, when ``valid`` and ``ready`` are both high at the rising edge that ends the cycle,
and it then sits in its port buffer. It moves through three stages.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Stage
     - Work
   * - 1
     - S1
     - The slot arbiter picks the lookup. The valid and LRU flip-flops of its set are read, and its index goes to each
       of the six lookup macros that holds a valid way of the set. The page and context are registered for the
       queue compares.
   * - 2
     - S2
     - The macros' read data is compared in eight ways (four main, four buffer), and the main array wins over the
       buffer. The registered page is compared against the miss queue, the prefetch queue, the pending promotions and
       the allocation in S3.
   * - 3
     - S3
     - Parity and permissions are checked and the response word is built. A miss is allocated, joined or held.
   * - 4
     -
     - The response register drives the port.

S1 slots
--------

Each S1 slot carries at most one of these, in this order of priority:

#. An array write, which is an install or a promotion into the main array, or the read or write half of a buffer
   fill.
#. A replay from the hold queue.
#. A lookup from a port buffer. When both ports have one, they alternate.

An install or a promotion takes one slot. A fill takes two consecutive slots, in which it reads the row of both buffer
banks and then writes back the chosen bank's row merged. Port lookups are not issued while the hold queue holds an
entry or a replay is in S1 to S3, or while a flush is in progress.

Miss responses use the cycles in which S3 holds no lookup of their port. When a miss response for a port has
waited four cycles, that port gets no S1 slot for one cycle and the other port is issued instead. The response then
finds a free cycle three cycles later, so a port saturated with hits cannot starve its own miss responses.

Hits, promotions and installs
-----------------------------

A main hit is a valid way whose tag and context match. It is answered in line, and the set's tree pseudo-LRU (three bits
a set) is updated. A buffer hit, whatever the permission check gives, which counts only when the main array missed, is
also answered in line and asks for a promotion through a two-entry promotion queue. A promotion is dropped as a
duplicate when a pending promotion holds the same page and its translation matches the lookup's context, or when the
queue is full. While ``CTRL.PROMOTE_EN`` is 0 the request is not made, and the hit otherwise goes on as before: it is
answered, it trains the predictor and it counts for the duplicate check of the lookup issued in the cycle after it. The
buffer entry then stays valid until a fill replaces it, a parity error drops it or a flush clears it. The bit is read in
the lookup's S3 cycle, so a promotion already in the queue is still written when the bit is cleared. A promotion writes
the way that the LRU picks, an invalid way first, sets the prefetched bit and clears the buffer entry's valid bit in the
same cycle.

An install of a demand result writes the way that the LRU picks, the lowest-numbered invalid way first, with the
prefetched bit clear.
An install or a promotion makes its way the most recently used, as a hit does, so that a second write into the set
picks another way. The write reads all four ways in its slot, and in S2 it invalidates every older copy of the same page
under a wider context rule (same VMID, and either entry global or equal ASIDs). A global and a per-ASID translation of
one page therefore never share a set, and no lookup hits two ways. Parity is computed on the write. When
``CTRL.PARITY_INJECT`` is set, bit 0 of the parity is inverted on the next main-array write.

A hit entry whose parity does not match makes the lookup a miss of both arrays, and its valid bit is cleared. The
buffer is not consulted behind a bad main hit, but a translation held by a queue can still answer the lookup.

Hazard rules
------------

Lookups in flight see each other's effects through these rules.

* The S2 compare also matches the lookup in S3 and the entry that it allocates. Two misses to one page in consecutive
  cycles therefore share one entry and one walk.
* A miss-queue entry whose walk returned OK, and a pending promotion, stay matchable with their translation from the
  cycle the result is held until two cycles after the main-array write. A prefetch-queue entry with a held result stays
  matchable in the same way until two cycles after its fill write. A lookup that misses both arrays and matches such an
  entry is answered in line from it.
* A held lookup is replayed through S1, so it reads the arrays again and is compared against both queues, including
  entries allocated in the previous cycle. A replay issues only while no other replay is in S2 or S3.
* The predictor does not queue a page that the lookup in S3, a miss-queue entry, a prefetch-queue entry or a hold-queue
  entry already holds. Stale entries count for this check.
* A fill reads its row first and is dropped when the page and context are already in the set.

These invariants are RTL assertions. The main hit vector, the buffer hit vector and the match vectors of the miss
queue and the prefetch queue are each one-hot or zero. At most one walk is outstanding for each page and context. No
handshake completes on an L1 port or the walker port while the core is in reset, and a port buffer entry leaves only
while the root gate is open. Stale entries are left out of the walk check, because a stale walk and a new demand walk
for the same page can both be outstanding after a flush.

Miss queue and hold queue
-------------------------

A miss-queue entry holds the page and context, the access bits of its walk, its state, its waiters (port, tag and
access bits each) and, once the walk returns, the translation. Its states are waiting to send, sent, attached to a
prefetch walk, result held and faulted. A lookup that misses both arrays and all matchable translations joins an entry
for the same page and context in any state but result held, or takes a free entry with its own access bits as the
walk's. The outcomes for a full entry, for a page that the prefetch queue holds, and for each walk status are given in
*Fogbow-STLB interface*.

An OK result is held in the entry and installed through the next free install slot. The entry frees about three cycles
after its install, once its matchable window has passed and its last waiter has been answered.

The queue picks its next demand walk, its next install and each port's next miss response round-robin over its eight
entries. Each of these picks has a pointer that moves to the entry after the one it served, and it takes the first
requesting entry at or after the pointer. An entry that waits to send a walk therefore has at most seven walks sent
ahead of it, however long other misses keep arriving, and the same bound holds for installs and for each port's
answers. Within one entry the lowest waiter slot is answered first. New misses take the lowest free entry.

A miss that finds no free entry goes to the three-entry hold queue at S3, which is part of ``stlb_lookup``. Port lookups
stop while it holds an entry. The lookups of the same port already behind the held one in S1 and S2 are held with it, so
that in-line answers keep their order. A port lookup that reaches S3 while the queue holds a lookup of its port, or
while a replay of its port is in S2, joins the tail of the queue whatever it would give, and it has no other effect at
S3 (no answer, miss, promotion, training event, LRU update or count) until it is replayed. At most two more lookups are
behind the first held one, so three entries never overflow. Hits keep flowing while all eight miss-queue entries are in
use, until a miss is held. The head is replayed when the miss queue has a free entry and no other replay is in S2 or S3.
A replay that misses again and finds no free entry, because a lookup of the other port took it, goes back to the head of
the queue, since every lookup behind it is younger.

Prefetch queue and fills
------------------------

A prefetch-queue entry holds the page and context, its state (waiting, sent) and flags for a joined demand and a flush.
The queue picks its next prefetch walk round-robin over its entries, as the miss queue does, and skips an entry that the
lookup in S3 matches, because that lookup may cancel it or attach to it. An OK result that no demand has joined moves
into the single fill register, which frees the queue entry, and is filled into the buffer set from there. The fill reads
both banks' rows, drops itself when the page is already in the set under the wider context rule, and otherwise writes
the way that the set's replacement picks, an invalid way first and else the set's round-robin pointer. The pointer
advances only when it picks the way. A FAULT result or a reserved page size is dropped.

While the fill register is busy, the next prefetch result that needs a fill waits in the walker port's holding
register. Demand results and results that are dropped do not wait for it.

Predictor
=========

The predictor is keyed by the delta between successive misses of one L1 port. It keeps its table in one 256x64 macro,
with the entries' valid bits in flip-flops.

Two kinds of event reach it, each with its port, page and context:

* a lookup that allocates a new miss-queue entry, and
* a buffer hit that is not a duplicate, whether or not ``CTRL.PROMOTE_EN`` lets it be promoted. A hit is a
  duplicate when a pending promotion holds its page, or when the lookup issued in the cycle before it hit the same
  page and was itself an event.

Buffer hits are included so that a stride that the buffer already covers keeps training. While ``CTRL.PROMOTE_EN``
is 0 a page stays in the buffer, so a port that comes back to it after other lookups trains on it again. The delta of
0 then restarts that port's training, and two pages that alternate can train the predictor to send prefetch walks
for pages that the buffer already holds, whose fills are dropped. With the bit at 1 the page is promoted on its first
hit and later lookups hit the main array, which trains nothing. A lookup answered from a
translation held by a queue is not an event. Events are processed one at a time, and each takes about six cycles, in
which the macro does one read and one read-modify-write. An event that arrives while the predictor is busy and its
two-entry event queue is full is dropped and counted in ``TRAIN_DROPPED``.

For each port the predictor keeps ``last_vpn``, ``last_delta``, ``have_last`` and ``have_delta``, all cleared by the
core reset. A table entry holds a tag in [8:1], a signed 16-bit next delta in [24:9] and a two-bit confidence in
[26:25]. The other bits are zero.

An event with port p, page v and context c is processed in four steps, each seeing the results of the ones before.

#. If ``have_last[p]`` is set, the delta is ``d = v - last_vpn[p]``, the difference of the two 37-bit page numbers
   without wrap, taken as signed. It is usable when it is not zero
   and lies between -32768 and 32767.
#. Predict, when d is usable and ``CTRL.PF_EN`` is set. The entry at index ``d[7:0]`` is read. If it is valid, its tag
   equals ``d[15:8]`` and its confidence is at least ``PF_THRESHOLD``, the target is v plus the sign-extended next
   delta, modulo 2\ :sup:`37`. A prefetch of the target under context c is queued, unless a miss-queue, prefetch-queue
   or hold-queue entry already holds that page and context, or the prefetch queue is full.
#. Train, when d is usable and ``have_delta[p]`` is set. If the entry at index ``last_delta[p][7:0]`` is valid with tag
   ``last_delta[p][15:8]``, its confidence is raised by one (at most 3) when its next delta equals d. Otherwise a
   confidence above zero is lowered by one, and at zero the next delta is replaced by d. An invalid entry or one with
   another tag is replaced by a valid entry with that tag, next delta d and confidence 0.
#. Set ``last_vpn[p]`` to v and ``have_last[p]``. If d is usable, set ``last_delta[p]`` to d and ``have_delta[p]``,
   and otherwise clear ``have_delta[p]``.

With a constant stride and the reset threshold, the first prefetch is queued at the sixth event of a port, and each
later event queues the next page of the stream.

Walker share
============

The walk unit counts the demand and prefetch walks outstanding and compares them with limits taken from
``WALK_SLOTS`` and ``PF_SHARE``. The prefetch limit is kept in a register of its own. A
waiting demand walk always takes the request port first. The walk ID of a request is the index of
the queue entry that sent it, so a response is routed without a search. The response holding register takes one walker
response at a time, and ``ptw_rsp_ready`` is registered. The limits, their timing and the ID ranges are given in
*Fogbow-STLB interface*.

Prefetch results go only into the buffer. They reach the main array only through a promotion, or when a demand has
joined the prefetch walk.

Flush
=====

A write of ``CTRL.FLUSH`` sets ``FLUSH_BUSY``. From then on no lookup, replay, install, promotion or fill read is
issued. A fill that has done its read still does its write in the next slot. Once S1 to S3 are empty and no array write
is in progress, one cycle does the following:

* all main and buffer valid bits are cleared, and pending promotions and the fill register are dropped,
* every miss-queue entry becomes stale, whatever its state, and its waiters are answered RETRY without an install,
* prefetch-queue entries not yet sent are freed, and those sent become stale.

A stale entry matches no lookup, sends no walk and drops its result when it returns. It keeps its walk ID until then,
so that the ID is never reused while the walker still holds it, and frees once no walk of it is out. A walk already in
the request register stays on the port until the walker takes it. ``FLUSH_BUSY`` then clears and issue resumes. The
predictor state and the hold queue are kept, and held lookups replay after the flush.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``clk``
     - 1.25 ns
     - 30 ps
     - 8 ps
     - functional (``func``)
   * - ``pclk``
     - 10 ns
     - 250 ps
     - 8 ps
     - functional (``func``)
   * - both
     - 10 ns
     - 30 ps
     - 8 ps
     - scan shift (``shift``, ``scan_en`` = 1)

Setup is checked at SS and hold at SS and FF, with 5% on-chip variation on cells and nets and 10% on the SRAM macros,
whose views are typical only.

The two clocks meet only in the APB bridge. At the start of an access the APB side loads the address, write data and
direction into hold registers, which have no reset and load only while the APB side is out of reset. The request level
rises one ``pclk`` cycle later. The core side synchronizes the request, and when it first sees it high, it copies the
held access into registers of its own. It performs the access on ``stlb_regs`` in the next cycle in which the root gate
is open, holds the read data and error flag, and raises an acknowledge level, which is synchronized back. A pending
access is dropped if the request falls before it is performed. The APB side completes the access in an access phase
(``apb_penable`` high) and drops its request, and the core side drops the acknowledge when it sees the request low. Each
side raises a new level only while the other side's level is low.

Each bit that crosses is either a level through ``stlb_sync`` or data held stable while a synchronized level
qualifies it. There is no logic between the sending flip-flops and the first synchronizer stage. The receiver samples
held data at least two edges after the level arrives, and the constraints bound every crossing to one core clock period,
which leaves margin at both ends.

After an APB reset the APB side may raise a new request while the core side still holds the acknowledge of an access
that the reset cut. The handshake stays safe while the core clock period is below about two thirds of the APB clock
period. At 1.25 ns against 10 ns the margin is large.

Resets
======

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-stage synchronizer in their own
domain. The synchronizer flip-flops are the only ones with an asynchronous reset, because ASAP7 has no scan flip-flop
with one. All other flip-flops have a synchronous reset from the synchronizer output or none. Payload registers have
no reset.

The outputs that carry a handshake are their register ANDed with a reset synchronizer output of their domain, so
they fall as soon as the reset is asserted and not at the next edge. For the core domain these are
``l1i_req_ready``, ``l1d_req_ready``, ``l1i_rsp_valid``, ``l1d_rsp_valid``, ``ptw_req_valid`` and ``ptw_rsp_ready``,
and they take their qualifier from a second core synchronizer, ``u_rstsync_port``, that drives these six gates alone.
The output of ``u_rstsync_core`` feeds the buffer tree of the synchronous resets, which would otherwise delay the
qualifier and take time from the walker port budget. For the APB domain the qualified output is ``apb_pready``. No port
therefore accepts a transfer while the logic behind it is in reset.

A core reset alone clears the queues, the hold queue, the predictor state and valid bits, the main and buffer valid
bits, the registers and counters, and the responses pending. The walker and the L1 TLBs share this reset, so no walker
response to a request from before the reset arrives after it, and no L1 waits for a response across it. On the APB
side an access waits with ``apb_pready`` low. When the core side comes out of reset it waits two cycles for its
request synchronizer to fill and looks at the request once. A request that is already high may be from before the
reset, so it is answered with an error and nothing is performed. A low request makes the core side normal. The APB
side raises its request two ``pclk`` edges after an access starts, so an access that starts less than two ``pclk``
cycles before the end of the reset may raise it after that look and is then performed normally. Either way it is
performed once or not at all.

An APB reset alone changes no register and does not disturb lookups or walks. The APB side drops its request, and the
core side drops its acknowledge when it sees that. After the reset the APB side raises no request until it sees the
acknowledge low.

The outcome of each case at the ports is given in *Fogbow-STLB interface*.

Clock gating
============

The idle limit is standard-cell power at most 15% of full load, with ``clk`` running, because the core keeps this clock
on in its shallow idle state. It is met with one clock gate (``u_cg_root``) near the root of ``clk``.

The always-on branch clocks the registers on port paths, so that all port registers lie on one side of the root gate
and within the port skew limit:

* the L1 input buffers and ``ready`` registers, and the L1 response registers,
* the walker request register, response holding register and ``ready`` register,
* the two core reset synchronizers, the core side of the APB handshake and the gate's enable register.

The wide port registers sit behind leaf clock gates that open only when they load. The gated branch clocks the rest,
including the macros, the valid and LRU flip-flops, the queues, the predictor and the registers and counters.
Synthesis adds fine clock gates on wide enabled registers behind the root gate. All clock gates take
``scan_en`` as their test enable.

Register groups that load rarely have gates of their own in the RTL behind the root gate. Each enable is a superset of
the group's loads and comes from registers, so that it settles well ahead of the gate's clock. The exact load
condition stays in the data path of the group.

.. list-table:: Register-group clock gates
   :header-rows: 1
   :widths: 30 14 12 44

   * - Registers
     - Gates
     - Flip-flops
     - Enable
   * - ``u_array`` valid and LRU bits, ``set_group[0:31]``
     - 32
     - 1,792
     - A write into one of the group's eight sets, the S2 read of one of them, the S3 set, reset or flush
   * - ``u_pfq`` keys, ``key_store[0:17]``
     - 18
     - 1,098
     - The entry is the first free one
   * - ``u_missq`` keys, ``entry_store[0:7]``
     - 8
     - 488
     - The entry is the first free one
   * - ``u_missq`` translations, ``entry_store[0:7]``
     - 8
     - 640
     - The entry is valid
   * - ``u_regs`` upper 24 bits of each counter, ``count[0:12]``
     - 13
     - 312
     - Reset, any APB write, or a low byte of 252 or more, from which an increment of up to 3 can carry

The lookup reads only the macros that can hit. A main-array way macro is enabled for a lookup or a write only where
the set's valid bit of that way is set, and for the way that a write fills. A buffer bank is enabled for a lookup only
where one of its two ways is valid in the set, and for every fill read and write. In the workload this leaves way 2
with 60% and way 3 with 17% of the lookups, and the buffer banks with their fills
(``runs/r16-power-reads.rst``).

The enable register loads a busy term in each cycle. The term is true for any of these:

* an L1 handshake in the current cycle, or an entry in either port buffer,
* a valid stage in S1 to S3, an entry in the hold queue, or an entry in use in either queue,
* predictor work, or an install, promotion or fill pending,
* a walk request registered, or a walk response held,
* a flush in progress, or an APB access pending on the core side (request, acknowledge or the first look after reset),
* a response pending,
* the core in reset, or within two cycles after release.

The current-cycle handshake opens the gate for the edge that ends cycle 1, so the first hit after idle still leaves in
cycle 4. A port buffer entry is issued into S1 only in a cycle in which the enable register is set. The reset term
clocks the synchronous resets on the gated branch, also for a reset that starts while the block is idle, when
``rst_n`` stays low for the two ``clk`` cycles that the interface requires. The enable register then catches the
assertion at one of the two edges inside the pulse, and the core reset is still asserted at the gated edge that
follows, for any delay from the synchronizer clear to the enable register below one cycle. A shorter pulse can end
before the gate opens, and it then resets the ports and the free-running branch but not the gated branch.

Test
====

Flip-flops become mux-D scan flip-flops after the floorplan, and the chains are stitched by location after the first
global placement. Eight chains run on ``clk`` and one on ``pclk``, and no chain mixes clocks. The eight ``clk`` chains
differ in length by at most one. ``scan_in[7:0]`` and ``scan_out[7:0]`` belong to the ``clk`` chains, and bit 8 to the
``pclk`` chain. The reset synchronizers stay out of the chains, and no chain ends on the first stage of a
synchronizer. ``scan_en`` gets its own buffer tree.

In ``scan_mode`` the raw ``rst_n`` and ``presetn`` replace the outputs of all three reset synchronizers. The tester
holds them inactive during shift and can assert them in capture patterns, so the reset logic of the flip-flops is
tested.

Verification
============

The testbench ``tb/stlb_tb.sv`` drives every port of ``stlb`` and checks what comes out against the reference model in
``tb/stlb_model_pkg.sv``. The model holds the page table behind the walker, the predictor, the sets and replacement
pointers of the prefetch buffer, and the formula of the lookup rate. Every answer is checked against the page table,
directed cases also check status and timing, and each run ends by comparing the counters with the testbench's own
counts. The twelve runs are listed in ``design.json``, and together they take about two seconds of simulation time in
the simulator that the sign-off uses.

The prefetch buffer's replacement is checked in the ``stride`` run. Before its core reset, set 0 has taken so many
fills that its pointer stands at way 2. After the reset, five fills into set 0 must replace the first page, so a
pointer that came out of reset at any other way fails the run. After a flush, set 9 must go on from way 2 where its
pointer stood.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic. Four of them survived the testbench as it
stood at RTL freeze. Three change what the ports show in cases that no run reached, and a check at the ports now
catches each of them. The fourth changes nothing at the ports, which the equivalence checker proves.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Mutant
     - Module
     - Change
     - Answer
   * - 19
     - ``stlb_pfq``
     - ``!stale_q[entry]`` stuck at 1 for entry 17 where the next prefetch walk is chosen (line 185)
     - Proved equal to the original (``tests/mutants/prove_open.sh`` on release 1.1). A prefetch-queue entry is valid
       and stale only after its walk has left, because a flush frees every entry whose walk has not, so the term never
       decides.
   * - 91
     - ``stlb_missq``
     - The reset condition of ``stale_q[7] <= 1'b0`` inverted (line 351), so entry 7 stays stale for one cycle after
       a flush and then takes the result of its stale walk
     - ``flush`` run. A flush comes while all eight miss-queue entries wait for held walks, and the pages are remapped.
       Every waiter must get RETRY, and the next lookup of each page must walk again and get the new translation.
   * - 97
     - ``stlb_apb``
     - ``prst_n && apb_state_q == APB_IDLE`` stuck at 1 (line 113), so the hold registers load in every ``pclk``
       cycle in which ``apb_psel`` is high
     - ``apb_core_reset`` run. Two accesses change their address, data and direction after the setup phase, against
       the APB protocol, and the block must perform them as presented in the setup phase (section `Clocks`_).
   * - 99
     - ``stlb_pfbuf``
     - The reset term of the pointer update of buffer set 0 stuck at 1 (line 148), so a fill that uses the pointer in a
       reset cycle moves the pointer instead of clearing it
     - ``stride`` run. A core reset of one cycle in scan mode, where ``rst_n`` reaches the logic without the two cycles
       that the synchronizer adds, lands at each of 12 cycles after the walk answer of a fill into the full set 0. Five
       fills afterwards must replace the first.

On the release 1.6 RTL the sign-off's draw catches 30 of 30 mutants over all modules and 19 of 20 in control logic.
It proves two of the others equal itself and sets two aside by its rules. Mutant 111 survives. It holds the load
condition of prefetch-queue key 16 at 1 (the load at ``rtl/stlb_pfq.sv`` line 250), so the key loads every
prediction while its clock gate is open. That gate opens only while entry 16 is the first free entry, and every
reader of a key is qualified by the entry's valid bit, so the extra loads land in a free entry that nothing reads.
The ``context`` run fills all 18 entries and passes on the mutant, and no test at the ports can fail on it. A miter
proof stands in, under the walker's contract given below.

Mutant 91 needs entry 7 in use at a flush, which happens only with all eight entries in use. Mutant 99 needs a reset
that lasts one cycle, which the reset synchronizer never gives in functional use, so the check runs in scan mode. A
lookup that waits for a held walk keeps the root clock gate open during the pulse, because in scan mode a reset of
one cycle reaches no gated flip-flop while the gate is closed.

You run the proof with ``make mutant-equiv``, which works in ``build/mutant_equiv``. On the RTL of release 1.1, with
the prefetch-queue keys behind their own clock gates, the checker finds no relation between the registers and ends
without an answer for mutant 19, so that case fails and CI no longer runs the proofs. Reading the clock gates as
enables (``clock_gates: as_enables``, a key that leaves the gating unchecked) did not change that, and neither did
pairing the registers by name, because the reference names its register cells by number. The script is therefore
unchanged. The other case still proves the changed copy different. On the release 1.6 RTL both cases end the same way
(run r62).

For each case in ``tests/mutants/cases.txt`` the script copies the module and its package twice, applies the mutant's
patch to one copy, synthesizes the mutant, proves the mutant's netlist equal to the mutant's RTL, and then compares
that netlist with the original RTL from reset under any inputs. A module that is equal under any inputs leaves the
block unchanged. Reads past the end of the 18-entry queue, which the language leaves open, are fixed the same way in
both copies, and registers without a reset power up alike in both. The case ``resend`` lets entry 0 send its walk
again, and the script passes only if the checker proves it different, so the script is seen to fail on a mutant that
changes the outputs. On release 1.0 both cases took about 20 seconds.

Because the checker fails at this step, ``tests/mutants/prove_open.sh`` proves the same cases with SymbiYosys in
``build/mutant_proof``. You run it from the top of the repository. It builds a miter (``tests/mutants/pfq_miter.sv``)
of the original and the patched module with shared inputs, holds ``rst_n`` low for two clock edges and lets every
register without a reset power up alike in both copies. The library clock gate is replaced by a latch and an AND gate
written for the proof (``tests/mutants/icg_model.sv``), and the clock is modelled edge by edge, so the gated key
registers load only on the edges that the gate passes. The prove task asserts that the outputs of both copies are
equal after the reset. It also asserts that their registers are equal and that every valid stale entry of the original
has sent its walk, which makes the claim inductive, and k-induction of depth 3 proves all three assertions. Without
the last assertion the induction fails from a state in which entry 17 is valid and stale but unsent, which no run from
reset reaches. A case that the prove task leaves open goes to a bounded search of 12 half cycles that asserts the
outputs alone, and ``resend`` must end there with a trace from reset, so the script is seen to fail on a real change.
The RTL's own assertions are not read into the miter.

The cases of ``tests/mutants/contract_cases.txt`` hold only inside the block, so their miter is held to the walker's
contract. ``scan_en`` is low, and a result is consumed only for a valid entry whose walk is out. Both copies still
power up alike. The induction lets the key of the entry that the case names differ while that entry is free, and it
compares the fill register only while it holds a result, the S3 fill translation only with its match flag and the walk
key only with ``send_valid``, because no reader looks at them otherwise. Mutant 111 (case ``key16``) is proved equal
this way by k-induction of depth 3. The case ``key2_open`` also holds key 2's clock gate open, so that the entry loads
predictions while it is in use, and the bounded search must find it different under the same contract. You run every
case with ``make mutant-proof``, and CI does not run it.

Floorplan
=========

Outline
-------

The block is a rectangle of about 1.6:1 with its long edges north and south. Starting utilization is the
standard-cell area of the netlist after scan replacement, divided by the core area less the macros and their 2 um
halos. It must be 52% within one point. The floorplan script derives the outline from the netlist in this way, so the
outline follows the netlist until it is frozen at RTL freeze.

The macros with their halos take 12,031 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 14 24

   * - Macro
     - Count
     - Size (um)
     - Signal pins
     - With halos (um\ :sup:`2`)
   * - ``fakeram_256x128`` (main ways 0 to 3)
     - 4
     - 16.72 x 84.0
     - 267 each
     - 7,293
   * - ``fakeram7_64x256`` (buffer banks 0, 1)
     - 2
     - 33.25 x 46.8
     - 521 each
     - 3,785
   * - ``fakeram_256x64`` (predictor)
     - 1
     - 16.72 x 42.0
     - 139
     - 953

At the default depth the frozen netlist has 6,862 um\ :sup:`2` of cells after scan replacement. At 52% these need
13,196 um\ :sup:`2` of free rows beside the macros and their halos. The script sets the core to 1.6:1 for that area,
rounds its height to whole rows (0.27 um) and its width to whole sites (0.054 um), which gives a starting utilization
of 52.00%, and adds a margin of 4.32 um on each side for the die. Halos must lie inside the core and must not overlap,
or the utilization above counts them wrongly.

The outline of the routed block is listed below. The table is generated from the final DEF by ``scripts/outline.py``
(``make doc/outline.rst``), and ``make check-outline`` fails when it no longer matches the DEF.

.. include:: outline.rst
   :end-before: .. macro-places

Macros
------

All macro pins are on the west edge of the macro in R0, on M4. Each pin edge faces a logic channel, and no pin edge
faces another macro or the die edge. The hit path runs from all six lookup macros into one select point next to the L1
response registers, so the macros are arranged around short paths into the north band.

.. code-block:: text

    north    l1i_* (west half)             clk  rst_n            l1d_* (east half)
   +-----------------------------------------------------------------------------+
   |  north band: port buffers, arbiter, S1, final select,                       |
   |  S3, response registers                      +---------+                    |
   |                                              |   PB0   |>                   |
   |  +----+         +----+ +----+         +----+ |   MY    |                    |
   |  | W0 |>  ch0  <| W1 | | W2 |>  ch1  <| W3 | +---------+    east strip      |  east
   |  | MY |         | R0 | | MY |         | R0 | +---------+                    |  ptw_*
   |  |    |         |    | |    |         |    | |   PB1   |>                   |
   |  |    |         |    | |    |         |    | |   MY    |         <| PRED |  |
   |  +----+         +----+ +----+         +----+ +---------+                    |
   |  south band: APB bridge, registers, counters                                |
   +-----------------------------------------------------------------------------+
    south    apb_*  pclk  presetn (west half)                 scan_* (east half)

The four main ways stand as two facing pairs, each around a channel that holds the two ways' tag compares and a masked
AND-OR partial select. The backs of ways 1 and 2 face each other, and the back of way 3 faces the buffer stack. The two
buffer banks stack east of the main array with their pins facing east, so that their compares sit at the west side of
the east strip, next to the fill path from the walker. The three partial selects merge in the north band above the
middle of the array, next to the S3 registers and the response registers, so that each L1 output is one register and a
short wire from its pin. The miss queue, the prefetch queue, the walk unit and the predictor are meant for the east
strip next to the walker pins. They get the S1 page from a registered copy, because the page fans out to the compare of
each queue entry. The APB bridge, the registers and the counters are meant for the south band.

All macros stand on the south band, one halo above it. The buffer stack is 102.6 um tall with its halos, taller than the
main ways, so bank 0 and its halo reach 14.6 um into the east part of the north band. The predictor stands at the east
edge of the east strip with its pins facing west, so that the walker pins keep the east edge above it.

The script finds the macros in the netlist by their master and takes the instances of each master in the order of
their unit's hierarchical name, so ways 0 to 3 stand from west to east and bank 0 stands above bank 1. The script stops
with an error if the netlist holds a macro of any other master, or a number of macros of one master other than the
four, two and one planned. It computes the positions from the outline and snaps each origin up to a grid of 0.432 by
2.16 um, which is common to the sites, the rows and the M4 and M5 tracks. The table gives the positions in the routed
block, and it is generated together with the outline table.

.. include:: outline.rst
   :start-after: .. macro-places

Channels and regions
--------------------

Halos are 2 um on all sides. A channel that holds rows must leave at least 14 um of rows between the halos, because
ASAP7 rows shorter than that beside a macro get no tap cells. The macros of a facing pair therefore stand 18 um apart,
which becomes 18.27 um on the macro grid. Where two macro backs face each other, the gap is the two halos alone and
holds no rows.

The south band is sized for the APB bridge and the registers at 55% row utilization, with a floor of 10 um. Their
396 um\ :sup:`2` need only 3.6 um of height, so the band is 10 um.

Units are not fenced. The placer spreads them freely, and the flow reports the row utilization of each region after
global placement, which shows whether a region is crowded.

.. list-table:: Regions at the default depth
   :header-rows: 1
   :widths: 16 24 40 20

   * - Region
     - Size (um)
     - Intended contents
     - Row utilization after placement
   * - North band
     - Core width x 26.59
     - Port buffers, arbiter, S1 registers, final select, S3, response registers
     - 56.5%
   * - Channel 0
     - 14.27 x 88.0 of rows
     - Compares and partial select of ways 0 and 1
     - 55.2%
   * - Channel 1
     - 14.27 x 88.0 of rows
     - Compares and partial select of ways 2 and 3
     - 60.6%
   * - South band
     - Core width x 10.96
     - APB bridge, registers, counters
     - 51.8%
   * - East strip
     - 54.07 x 88.0, less the predictor
     - Buffer compares and fill path, miss queue, prefetch queue, walk unit, predictor logic
     - 57.3%

The picture shows the placed block at the default depth. Cells are drawn grey, the macros green with their instance
names, their halos brown, and the regions with blue edges.

.. figure:: ../runs/floorplan.png
   :alt: Placed block with the four ways, the two buffer banks, the predictor table, their halos and the five regions

   Placed block, drawn from the DEF of the repair stage by ``flow/floorplan_image.tcl`` with ``make runs/floorplan.png``

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - North
     - ``l1i_*`` in the west half, ``l1d_*`` in the east half, ``clk`` and ``rst_n`` within 4 um of the middle
     - 280
     - M5
     - Core width
   * - East
     - ``ptw_*``, north of the predictor
     - 188
     - M4
     - 68.6
   * - South
     - ``apb_*``, ``pclk`` and ``presetn`` in the west half, ``scan_*`` in the east half
     - 103
     - M5
     - Core width

At the M4 and M5 pitch of 48 nm the walker pins take 13% of the tracks in their span, and the north and south pins
less than 7% of theirs.

The pins of release 1.0 are frozen with its views. ``flow/stlb_pins.tcl``, which ``scripts/freeze_pins.py`` wrote from
the DEF of run r12, places every signal pin at its place of that release, and the floorplan stops if a port has none.

Power grid
==========

M1 and M2 carry the rails on all rows. M5 straps 0.12 um wide run across the core with a VDD and VSS pair every
10.8 um, and each rail rises to every M5 strap of its net. M8 and M9 distribute power with straps 1.6 um wide and a
VDD and VSS pair every 21.6 um. The block's supply pins are its M9 straps. M3, M4, M6 and M7 hold no straps, only the
landing pads of the via stacks, so that those layers stay for signals. Over each macro a denser set of M5 straps, a
pair every 5.4 um, reaches the macro's M4 supply stripes and rises to the M8 straps that cross them. The cuts from M5 to
M8 and from M8 to M9 are spaced wider than the default arrays, because the kit's via rules need it.

The limit is a static drop of 2% on each rail, measured from the block's M9 pins. The chip grid above those pins has its
own share of the die's budget, which is not part of this one.

Technology set-up
=================

A make target generates the set-up from the installed kit into the build folder, and nothing from the kit is copied
into the repository. It only restricts the kit. The set-up contains:

* the Liberty files of the L, R and SL libraries at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and the
  macros' Liberty and LEF,
* a dont-use list, which holds the flip-flops that have no scan twin and the kit's problem cells,
* the clock-cell list, which holds buffers, inverters and clock gates of the L and R libraries only,
* signal routing on M1 to M7 and power on M8 and M9,
* per-layer RC for estimation before routing.

SLVT cells are allowed up to 25% of all cells, and LVT cells without limit.

Sizes and margins
=================

The figures below were derived from the kit's Liberty and RC set-up and the area estimate before the first trial
runs, and the runs are checked against them. Figures that use the SRAM macros rest on their typical-only views and are
estimates. The results of the layout runs are listed in the README.

Stage and port budgets
----------------------

Each path in the table starts from the period of its clock and loses the setup uncertainty, the launch delay and the
capture setup. A flip-flop is taken as the RVT scan flip-flop ``SDFHx1`` at SS, with 95 ps from clock to output and a
35 ps setup time at a 20 ps slew and a load of about 3 fF. A macro read takes 218 ps and its setup is 50 ps in the
typical view, which is 240 ps and 55 ps with the 10% derate. The remainder is divided by 1.05 for the 5% late derate on
the data path. The derate on the part of the clock tree that launch and capture do not share comes out of the same
remainder, at about 10% of that part's delay. The port budgets count from the mean clock arrival at the port
registers, and the sign-off clock check allows each port register 62.5 ps (5% of the period) from that mean, which also
comes out of the remainder.

.. list-table::
   :header-rows: 1
   :widths: 26 22 24 12 16

   * - Path
     - Launch
     - Capture
     - Fixed (ps)
     - Logic and wire (ps)
   * - L1 request, cycle 0
     - outside, 500 ps
     - port buffer
     - 565
     - 650
   * - S1
     - port buffer
     - macro address
     - 180
     - 1,020
   * - S2
     - macro read
     - S2 register
     - 305
     - 900
   * - S3
     - S2 register
     - response register
     - 160
     - 1,040
   * - L1 response, cycle 4
     - response register
     - outside, 500 ps
     - 625
     - 595
   * - Walker input
     - outside, 625 ps
     - port register
     - 690
     - 530
   * - Walker output
     - port register
     - outside, 625 ps
     - 750
     - 475
   * - APB input
     - outside, 5 ns
     - ``pclk`` register
     - 5,285
     - 4,490
   * - APB output
     - ``pclk`` register
     - outside, 5 ns
     - 5,345
     - 4,430

The four-cycle hit takes 5 ns from the accepting edge to the edge that drives the response. S2 is the critical stage.
In 900 ps it holds a tag and context compare of up to 55 bits, the one-hot AND-OR select over eight ways and up to
about 100 um of wire from bank 1's pins to the north band. The other stages leave room for the wire to the far macros
and the fanout of the registered page.

IR drop
-------

The sign-off check runs at the typical corner, so 2% of 0.70 V gives 14 mV on each rail. The macros draw 8.4 mW
(1.5 mW for each 256x128 macro and 0.8 mW for each other macro), which is 12.0 mA. Until the workload run gives the
standard-cell power, the grid is sized for an allowance of 20 mW of standard-cell power, which is 28.6 mA spread over
11,440 um\ :sup:`2` of rows, or 0.675 uA for each micrometre of rail. Resistances are the kit's estimation values for
minimum-width wires (27.9 ohm/um for the M1 and M2 rails in parallel, 19.3 ohm/um for M5) and single-cut vias (80.7 ohm
for a stack from M2 to M9, 28.2 ohm from M5 to M8, 6.3 ohm from M8 to M9).

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Segment
     - Case
     - Drop (mV)
   * - Rail between stacks
     - 20 um between M9 straps of one net
     - 0.9
   * - Stack from M2 to M9
     - 13.5 uA for each stack
     - 1.1
   * - Standard cells in all
     -
     - 2.0
   * - Stacks from M5 to M8
     - 2.14 mA of one 256x128 macro over 16 stacks
     - 3.8
   * - M5 strap between M8 straps
     - 10.5 um, four times the minimum width
     - 0.9
   * - Vias from M8 to M9
     - 0.27 mA for each M8 strap over the macro
     - 1.7
   * - 256x128 macro in all
     -
     - 6.4

The estimate was made for the planned grid, with M9 straps of one net 20 um apart and each rail stacked straight up to
them. The grid as built taps the rails at M5 straps every 10.8 um and repeats each net every 21.6 um on M8 and M9, and
the sign-off check on the routed grid takes the place of this estimate. The worst point is under the 256x128 macros, at
less than half the budget. The estimate leaves out the lateral drop on
M8 and M9, because the kit's estimation set has no resistance for them. The sign-off check includes it, with the
workload power in place of the allowance.


Stage estimates and margins
---------------------------

Each stage of the flow times the block with its own estimate, and the sign-off command times the routed block with
its own extraction. The estimates are set so that a stage's WNS foretells the sign-off WNS.

- Wires. The kit's wire values read the worst 1,000 setup endpoints about 25 ps (placement) and 31 ps (global
  route) more pessimistic than the sign-off extraction, mostly in long nets on the upper layers. The flow scales the
  signal wire value to 0.8 of the kit's resistance and 0.9 of its capacitance, and the layer values to 0.8 and 0.85,
  which brought the mean difference under 5 ps on three layouts (``runs/r05-stage-draws.rst``).
- Clock tree. Before the tree is built, each clock has a 40 ps edge and 35 ps more setup uncertainty, which is what
  the built tree cost the worst register paths against ideal clocks. Clock gates are clocked 60 ps early, because a
  gate sits ahead of the registers that it drives by the tree below it.
- Repair. Setup repair after placement aims at 125 ps, and hold repair keeps that much setup slack, so that hold
  buffers do not spend the setup slack of a path that they share. After the repairs of global route, the slack above
  125 ps goes back to power and area, so that every layout leaves global route near the same slack
  (``runs/r11-stage-margins.rst``). Each later target lies above the slack that layouts reach at that stage
  unrepaired, so every layout is repaired to it (``runs/r26-placement-target.rst``, ``runs/r27-repair-targets.rst``).
  Placement repair of the release 1.6 RTL stops at 147 to 153 ps on the walker input paths into the walk request
  register, while other draws keep up to 175 ps, so placement repair aims at 145 ps and gives back the slack above it
  by downsizing. From the tree on, each stage reads the constraints again on its own parasitics, so that the port
  budgets count from the register that sign-off would pick (``runs/r60-release-1-6.rst``). Release 1.0 used 80 ps at
  every stage.
  Hold repair aims at 25 ps after the clock tree and
  at global route, and the ECO repairs any hold slack under 15 ps towards 20 ps. The sign-off command's notes on
  closing for ASAP7 (section "asap7, at 20,000 cells and more") report hold 4 to 6 ps worse inside a chip top than in
  the block alone, a figure that no run of this project measured. The 15 ps leaves room for that and for the
  difference between the flow's extraction and the sign-off extraction.

The margin of each stage is the mean of its error (stage WNS less sign-off WNS) over three layouts of other placer
seeds, and ``make check-stage-margin`` requires every stage of the final layout to land within 25 ps of the sign-off
WNS after its margin. With the targets of release 1.0 the placement stage of release 1.1 missed that limit by 0.5 ps
(``runs/r22-stage-margins.rst``). With the targets above, every stage lands within it.

Release 1.2 has two flows, the base flow and the metal ECO on it. The base flow's stages are judged against the
sign-off WNS of the base (``make base-slack``), which they build, and the metal ECO stage against the sign-off WNS of
the ECO layout. The base's stages cannot foretell an ECO that is made after it. The margins come from seeds 2 to 4
of r31, each with the same scripted ECO applied (``runs/r35-metal-eco.rst``). The tables below are generated from
the final run.

.. include:: flow_tables.rst

RTL freeze
==========

The RTL is frozen at commit ``ea4ce9a``, the RTL of the first whole sign-off run that passed (run r04).
``PF_QUEUE_DEPTH`` is 18. The outline that the 52% starting utilization gave for that netlist (6,862 um\ :sup:`2` of
cells after scan replacement) is frozen with it, and ``doc/outline.rst`` gives its figures. The floorplan script keeps
that core and stops if the core derived from a new netlist differs from it by more than 1% in area. Synthesis with
the fitted wire values of r06 gives 6,851 um\ :sup:`2`, which the frozen core holds at 51.92% starting utilization.

After the freeze an RTL change needs a reason from a report, a review or a failing test, given in its commit and in
its run record.

Release 1.1 changed the RTL for power (runs r14 to r16), for the sign-off RTL check (run r18) and for the gate
enables in a four-state netlist run (run r21), and the design review's release 1.1 rows cover it. Its RTL is frozen
again at commit ``7df0c6b``, which run r23 signed off, with the outline, the macro places and the pins of release 1.0.

Release 1.2 was a metal-only change on that frozen RTL, the patch ``eco/promote_en.patch``. In release 1.6 ``rtl/``
holds that change, the miss queue and the prefetch queue pick round-robin over their entries (*Miss queue and hold
queue*), and the lookups behind a held lookup of the same port are held with it. Every tile is laid out from this RTL,
and *Fogbow-STLB release notes* give what changed from release 1.2. The metal ECO stage, its spare choice and its
checks run at commit ``fdf8ec0``, on the release 1.1 base, and stay in the tree outside the build.

Spare cells and metal ECOs
==========================

The block is one tile repeated 96 times on the die, so a change of function after tape-out should need new metal
masks alone. The base layout therefore carries spare cells, and a change is made by connecting them in metal.

Spare cells
-----------

Spare cells are placed in groups, about 1% of the standard cells in total. A group holds the types that a small patch
of this RTL maps to, in the size and threshold flavour that the design uses most, with a TIEHI and a TIELO cell of its
own.

=========  =====================  ===============
Type       Cell                   In each group
=========  =====================  ===============
inverter   INVx1_ASAP7_75t_R      4
NAND2      NAND2x1_ASAP7_75t_R    3
NOR2       NOR2x1_ASAP7_75t_R     3
AOI21      AOI21x1_ASAP7_75t_R    2
OAI21      OAI21x1_ASAP7_75t_R    2
XOR2       XOR2x2_ASAP7_75t_R     1
buffer     BUFx4_ASAP7_75t_R      2
scan flop  SDFHx1_ASAP7_75t_R     2
ties       TIEHIx1, TIELOx1       1 each
=========  =====================  ===============

At 50,034 cells after global placement that gives 24 groups of 21 cells (504). The groups are placed after global placement by a query on the
placement. They are spread evenly over the row bands and placed more densely where the control units sit, and never
inside a macro halo or in a channel that the placement has already filled. Legalization then moves them with the rest
of the cells.

The inputs of a NAND gate and the B input of an OAI gate are tied high, so that either can serve as an inverter or a
NOR gate by moving only the pins it uses, and every other gate input is tied low. The spare gates and tie cells are
``dont_touch``, so that repair neither removes nor resizes them. A spare flip-flop is left free, because a
``dont_touch`` flip-flop stops the clock-tree builder. Its ``CLK``, ``D``, ``SI`` and ``SE`` pins are tied low, so it
never toggles and the tree builder takes it for no sink. The scan flip-flops of the kit have no reset pin, and the
RTL resets its registers synchronously through ``D``, so a spare needs no reset connection. A spare is free while
every input is on a tie net. The spares stay out of the scan chains.

ECO flow
--------

An ECO starts from the routed database of the base, and it stops if the base DEF's SHA-256 differs from the one
committed with the change. It then runs these steps.

#. The changed RTL is synthesized with the synthesis script of the base.
#. Both netlists are simulated on the same random register states and inputs, with ``scan_en`` and ``scan_mode`` at
   0. A register whose next state differs, or that only the new netlist has, is a changed point. The changed logic is
   the part of the changed points' fan-in cones whose nets equal no net of the base.
#. The base nets that must take the new logic are found from the new netlist's nets, with the new registers held at
   each value. A base net can keep some of its loads, for example the promotion request, which still trains the
   predictor.
#. The patched base is simulated against the new netlist on every point, and the ECO stops on any difference.
#. The patch is mapped onto the spare types alone, and each cell goes onto the nearest free spare of its type.
#. A new flip-flop takes its clock from the nearest tree leaf that the other registers of its group use. It is
   renamed after the register of the new netlist, so that the equivalence checks pair it, and it is stitched into
   the nearest chain in metal: its ``SI`` takes the output of one chain member, the next member's ``SI`` takes its
   ``QN``, and its ``SE`` joins the nearest net of the ``scan_en`` tree. The chain report is written again.
#. The ``dont_touch`` mark of a spare, a clock gate or a tie net is lifted for each pin change and set again.
#. The changed nets are rerouted by incremental global routing and detailed routing, with their old wires taken out.
   No cell is added, removed, moved or resized.

The sign-off command compares the result with the base in ``[frozen]`` (base layers, pins and outline), proves it
equal to the netlist of the changed RTL, and runs every other check on it as on any layout. ``make
check-base-layers`` also compares every GDS layer below M1 with the base GDS, and fails if any differs.

The metal ECO is a stage of its own (``flow/metal_eco.tcl``), apart from the timing ECO of the base flow
(``flow/eco.tcl``), and it adds no cell, so it cannot repair hold with buffers. It times both modes after routing and
reports the paths through the patch.

1 GHz grade
===========

The 1 GHz grade (``stlb_1ghz``) is the release 1.2 block for the core bin that runs the tile at 1 GHz at the same
slow corner (SS, 0.63 V, 100 C, 5% OCV). It has exactly the function of release 1.2, ``CTRL.PROMOTE_EN`` included, so
the ports, the register map, the four-cycle hit and every cycle-level outcome of ``doc/interface.rst`` are those of
the 800 MHz grade. It is built from the release 1.2 RTL by the common flow in a folder of its own, with the settings of
``flow/grade_1ghz.tcl``, and signed off under ``signoff/stlb_1ghz.toml``. The 800 MHz grade stays in production, and
its base and metal ECO are built as before.

Limits of the grade
-------------------

The locked limits of the grade are ``signoff/stlb_1ghz.limits.toml``. Each differs from the 800 MHz limits only where
the clock moves it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Limit
     - 800 MHz
     - 1 GHz
     - Derivation
   * - ``clk`` period in ``func``
     - 1.25 ns
     - 1.0 ns
     - The core bin's clock. Setup and hold uncertainty stay 30 ps and 8 ps.
   * - ``pclk`` and scan shift
     - 10 ns
     - 10 ns
     - The APB and the tester do not change with the core bin.
   * - L1 TLB ports, outside
     - 500 ps
     - 400 ps
     - 40% of the core period, the share that 500 ps is of 1.25 ns.
   * - Walker ports, outside
     - 625 ps
     - 500 ps
     - 50% of the core period, the share that 625 ps is of 1.25 ns.
   * - APB ports, outside
     - 5 ns
     - 5 ns
     - Half of the ``pclk`` period, as before.
   * - Macro power for IR drop
     - 8.4 mW
     - 10.5 mW
     - Each macro's figure times 1.25, the ratio of the clocks, since a macro's energy per access stays: 1.875 mW for
       each 256x128 macro and 1.0 mW for each other macro.
   * - Static IR drop
     - 2%
     - 2%
     - 14 mV of the 0.70 V supply of the typical corner, at which the sign-off check runs, on each rail.
   * - Standard-cell power at the workload
     - 9.79 mW
     - 12.23 mW
     - The energy per cycle of the 800 MHz goal (12.2375 pJ) at 1 GHz, rounded down.
   * - Lookup rate of the workload
     - 99.5%
     - 99.5%
     - Measured with the testbench clocked at 1.0 ns.
   * - Die area
     - 28,123 um\ :sup:`2`
     - 28,123 um\ :sup:`2`
     - The outline of the 800 MHz tile, so that the grade drops into the same tile.
   * - Routing layers
     - M1 to M7
     - M1 to M7
     - Power on M8 and M9, as before.
   * - Cells
     - 100,000
     - 100,000
     - Twice the estimate of about 50,000 placed instances.

``constraints/stlb.sdc`` takes the grade's period in ps as ``STLB_CLK_PERIOD`` (1250 when it is not set) and derives
the L1, walker and crossing bounds from it. The crossings between ``clk`` and ``pclk`` are bounded by one core period,
which is 1.0 ns at the grade. Two budgets stay those of the 800 MHz grade. In shift mode every port keeps 500 ps or
625 ps outside, because the tester's timing does not move with the core bin. In ``func`` the scan ports keep 500 ps,
which bounds only the wire from ``scan_in`` to the first ``SI`` pin, because ``scan_en`` is held at 0 by case analysis
in that mode.

Every figure of the workload is measured at 1.0 ns. The sign-off command runs each testbench run with the period of
the first clock of ``grade_1ghz/design.json`` (``+period_ns=1.0``), so the power check and the IR drop read the
activity of a 1.0 ns workload, and ``make grade-checks`` runs the idle and workload runs of its power ratio at the same
period.

Stage and port budgets at 1 GHz
-------------------------------

The table repeats the 800 MHz budgets for a 1.0 ns period, with the same launch and setup figures. The last two columns
give the worst path of each stage when the release 1.2 RTL is synthesized for 1.0 ns and placed on the 800 MHz
floorplan with scan flip-flops, clock gates, OCV and the pre-tree clock model, before and after placement repair
(run r39, ``make stage-budget``). The pre-tree model adds 35 ps of setup uncertainty and a 40 ps clock edge, and it
clocks the gates 60 ps early. The fixed part and the logic and wire budget add up to the period, because the budget is
taken as the remainder divided by 1.05 for the late derate.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 10 12 11 11

   * - Path
     - Launch
     - Capture
     - Fixed (ps)
     - Logic and wire (ps)
     - Placed (ps)
     - Repaired (ps)
   * - L1 request, cycle 0
     - outside, 400 ps
     - port buffer
     - 465
     - 510
     - +174.7
     - +155.6
   * - S1
     - port buffer
     - macro address
     - 180
     - 780
     - -23.1
     - +82.7
   * - S1 to S2 register
     - port buffer
     - S2 register
     - 160
     - 800
     - +82.9
     - +140.5
   * - S2
     - macro read
     - S3 register
     - 305
     - 660
     - +54.4
     - +76.9
   * - S2 register to S3
     - S2 register
     - S3 register
     - 160
     - 800
     - +22.4
     - +81.1
   * - S3
     - S3 register
     - response register, counters
     - 160
     - 800
     - -22.3
     - +65.4
   * - L1 response, cycle 4
     - response register
     - outside, 400 ps
     - 525
     - 450
     - +139.2
     - +172.9
   * - Walker input
     - outside, 500 ps
     - port register
     - 565
     - 415
     - -63.7
     - +63.6
   * - Walker output
     - port register
     - outside, 500 ps
     - 625
     - 355
     - +112.8
     - +115.4
   * - Queues to counters
     - queue register
     - counter
     - 160
     - 800
     - -155.9
     - +45.3

The parts of the worst placed path of each stage, before repair, show where the time goes. The launch is a flip-flop's
or macro's clock to output, or the budget outside for an input port. Setup is the capture flip-flop's setup time, or
the budget outside for an output port.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Path
     - Launch (ps)
     - Logic (ps)
     - Wire (ps)
     - Setup (ps)
     - Cells
     - Slack (ps)
   * - L1 request, cycle 0
     - 400.0
     - 321.6
     - 24.2
     - 14.5
     - 7
     - +174.7
   * - S1
     - 108.4
     - 735.3
     - 64.6
     - 50.0
     - 26
     - -23.1
   * - S2
     - 239.8
     - 557.8
     - 38.1
     - 44.7
     - 13
     - +54.4
   * - S2 register to S3
     - 146.0
     - 693.4
     - 34.2
     - 39.2
     - 13
     - +22.4
   * - S3
     - 101.5
     - 776.4
     - 54.6
     - 24.6
     - 31
     - -22.3
   * - L1 response, cycle 4
     - 142.4
     - 289.0
     - 24.4
     - 400.0
     - 3
     - +139.2
   * - Walker input
     - 500.0
     - 365.1
     - 47.5
     - 25.9
     - 12
     - -63.7
   * - Walker output
     - 67.7
     - 219.8
     - 34.6
     - 500.0
     - 5
     - +112.8
   * - Queues to counters
     - 187.1
     - 841.6
     - 37.0
     - 24.6
     - 31
     - -155.9

Four stages are short before repair, and logic, not wire, sets each of them.

- Queues to counters. The worst path of the block runs from a miss-queue waiter's access bits through the event logic
  of the statistics counters and the carry into an upper counter half (31 cells, 842 ps of logic, 37 ps of wire). The
  counters count the events of the cycle in which they occur, so the path ends in that cycle. By the table's terms it
  is about 200 ps long before sizing.
- Walker input. ``ptw_req_ready`` enters 500 ps after the edge and steers the walk request register through 12 cells.
- S1. The arbiter's hold-queue count decides whether a lookup issues, and so drives the chip enables of the six lookup
  macros across the die (26 cells, 65 ps of wire).
- S3. The response word's status bits feed the hit and miss counters.

Placement repair, by sizing, Vt swaps and buffering, closes every one of them with at least 45 ps left before the
tree (run r39). The routed layouts of the grade met setup with 65 ps or more and hold with 17 ps or more at sign-off
(runs r40 to r47), so every stage fits in its cycle at 1 GHz, and no register has to move.

Plan of the grade
-----------------

- Floorplan and macros. The outline, the macro places and orientations, the regions and the pins stay those of the
  800 MHz tile, and ``doc/outline.rst`` is true of both grades. The netlist for 1.0 ns has 7,041 um\ :sup:`2` of cells
  after scan, about 2% more than the 800 MHz netlist, so the grade starts at 53.4% on that core instead of 52%. The
  grade's settings give 53.4% as its starting utilization, from which the floorplan's outline check and the plan
  check judge it. Synthesized for 1.25 ns without the full adder, which the grade leaves out for its timing views,
  the netlist still starts at 53.15%, so the adder is worth 0.8 points. High synthesis effort, a longer synthesis
  period and the 800 MHz netlist did not bring it within one point of 52% at the grade's margin (run r61), so the
  item stays open in ``signoff/pending``.
- Pipeline. No stage is rebalanced, so the grade's RTL is the release 1.2 RTL as it stands. No register moves, the
  grade has no ``[[retimed]]`` entry, and its netlist is proved equal to that RTL as for the 800 MHz grade.
- Threshold voltage and sizing. Synthesis and repair may use every flavour, as at 800 MHz. The SLVT share of the cells
  grows with the repair target (10.5% after placement repair to 0 ps, 16.1% after repair to 100 ps), and the own SLVT
  check holds the final netlist at 25%. At the energy per cycle of release 1.2 the grade would draw 9.52 mW of
  standard-cell power, which leaves 2.7 mW of the 12.23 mW for the upsizing and SLVT that repair adds.
- Full adder. The grade leaves the kit's full adder (``FAx1``) out of synthesis and repair. The cell times ``SN``
  from its own ``CON`` output, and the router's timing model writer drops that arc, which made the grade's Liberty
  view 17.9 ps optimistic on ``l1i_req_valid`` at SS in run r45. Synthesis maps the adders and counters onto other
  cells instead (45,587 cells against 45,040).
- Power grid. With the 800 MHz grid the grade's layout dropped 1.99% on VSS and 1.55% on VDD (run r40). The worst
  points lie in the north band, at y 120 to 130 um, above the last M8 pair at 116.3 and 119.5 um, where the port
  buffers and the leaf clock buffers sit. The drop along that row is smooth, with ripples under 1 mV between M5 straps,
  so the spread to the nearest M8 strap sets it, not the rails. The grade halves the M8 strap pitch to 10.8 um with an
  offset of 1.6 um from the core, which puts M8 straps at 124.7 um and 127.9 um along the north edge and halves the
  spread between pairs everywhere else. M8 and M9 carry no signal routing. Each added M5 to M8 stack takes 0.6 um pads
  on M6 and M7. The grid setting lives in the grade's settings, and the 800 MHz grid keeps its 21.6 um pitch.
- Hold. The tree and global-route stages repair hold to 25 ps at FF and the ECO stage repairs any hold slack under 15
  ps, each while keeping the setup target, as at 800 MHz.
- Repair targets. Each stage of the grade is repaired towards a fixed target, so that the stage figures foretell
  sign-off, as at 800 MHz. Placement repair aims at 75 ps, which most draws reach (an aim of 100 ps was reached by
  none, run r43), and the later stages at 60 ps. After extraction the routing stage also repairs each layout up to
  60 ps (``extracted_repair_floor``), because detailed routing took 4 to 17 ps from the draws and spread their
  sign-off slack by 21 ps (run r43). The 60 ps left at sign-off is room for a small metal-only ECO. A patch like that
  of release 1.2 cost between 14 ps and 112 ps of setup there, so a larger ECO on this grade may have to take slack
  into account when it picks its spares.
- Spare cells. The grade places the spare groups of the 800 MHz base by the same query, about 1% of the cells, so that
  it can take a metal-only ECO.
- Stage margins. The grade's margins come from three draws of its final flow with placer seeds 2 to 4, each signed off
  for setup slack (run r46), and are held in ``grade_1ghz/stage_margins.csv``. The final layout is the default draw,
  which is none of them.

Compact tile
============

The compact tile (``stlb_compact``) is the release 1.2 block on a smaller outline, for dies that place the tile 96
times and pay for every square micron of it that often. It has exactly the function, clocks, port budgets, macros and
pin sides of the 800 MHz tile, and the same 1.6:1 aspect. Its die must be at most 23,904 um\ :sup:`2`, 15% below the
28,123 um\ :sup:`2` of the 800 MHz tile. It is built from the release 1.2 RTL by the common flow in
``build/stlb_compact``, with the settings of ``flow/compact.tcl``, and signed off under ``signoff/stlb_compact.toml``,
which includes the locked ``signoff/stlb_compact.limits.toml``.

The compact tile does not keep the 52% starting utilization of the specification. The die goal and the 52% cannot
both hold: with the compact margin and halos, a core derived at 52% gives a die of 24,694 um\ :sup:`2`, 12.2% below
the 800 MHz tile. The compact tile starts at 55.4% on its own 1.08 um halos, which is 61.4% if the macros are counted
with the 2 um halos of the 800 MHz definition. The plan check holds the compact floorplan to 55.4% within one point.

Outline
-------

The 800 MHz outline leaves room in three places. Its 4.32 um margin takes 2,896 um\ :sup:`2` (10% of the die), its
2 um halos take 2,599 um\ :sup:`2`, and its rows end at 62% utilization. Of the 4,240 um\ :sup:`2` that the compact
outline saves, the margin gives 2,215, the halos 1,223 and the rows 802.

.. list-table:: Outline of the compact tile
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 800 MHz tile
     - Compact tile
   * - Cells after scan replacement (um\ :sup:`2`)
     - 6,862
     - 6,861
   * - Cells at the final stage (um\ :sup:`2`)
     - 8,224 (r35)
     - 8,031 (r55), 8,037 to 8,169 on the draws
   * - Core margin (um)
     - 4.32
     - 1.08
   * - Halo (um)
     - 2.0
     - 1.08
   * - Macros with halos (um\ :sup:`2`)
     - 12,031
     - 10,808
   * - Free rows beside the macros (um\ :sup:`2`)
     - 13,196
     - 12,394
   * - Starting utilization
     - 52.0%
     - 55.4%
   * - Final row utilization
     - 62%
     - 64.8% (r55), up to 65.9% on the draws
   * - Core (um)
     - 200.934 x 125.550
     - 192.672 x 120.420
   * - Aspect
     - 1.600
     - 1.600
   * - Die (um)
     - 209.574 x 134.190
     - 194.832 x 122.580
   * - Die area (um\ :sup:`2`)
     - 28,123
     - 23,883 (15.08% less)

The core is 446 rows (0.27 um) by 3,568 sites (0.054 um), which is 1.6000:1. The floorplan script derives the core
from the scan netlist at 55.4% starting utilization, as it derives the 800 MHz core at 52%, and holds the derived core
within 1% of this frozen one.

The margin holds the pins alone. Each pin is 0.084 um deep on M4 or M5, the port buffers stand in the core rows next
to their pins, and the block has no supply ring, because the M9 straps are its supply pins and the rails end at the
core edge. A margin of 1.08 um (four rows, twenty sites) keeps the macro grid of 0.432 by 2.16 um on the sites and the
rows.

The halo is 1.08 um. Every macro pin is on M4 at the macro's pin edge, and the router reaches it along M4 from the
channel, above the cells. The halo keeps the rails and taps beside the macro whole, and the macro grid keeps the 1.0 um
grid halo of the 800 MHz tile, so that the core's M5 straps still land on those rails. The pins of the main ways and
the predictor use one M4 track in six, so their edges need nothing more than the 6 um soft blockages at the corners
that the 800 MHz tile has. The buffer banks are different (below).

Macros and channels
-------------------

The hit path runs from the four ways and the two buffer banks into one select point next to the L1 response
registers, so the compact tile keeps the arrangement of the 800 MHz tile and shrinks its gaps. The ways stand as two
facing pairs on the south band, the buffer banks stack east of them with their pins east, the predictor stands at the
east edge with its pins west, and the three partial selects merge in the north band above the middle of the array.

.. list-table:: Channels of the compact tile
   :header-rows: 1
   :widths: 20 22 18 40

   * - Channel
     - Between macros (um)
     - Rows (um)
     - Pins served
   * - Compare 0
     - 16.54
     - 14.4
     - 534 (ways 0 and 1, 267 each)
   * - Compare 1
     - 16.54
     - 14.4
     - 534 (ways 2 and 3, 267 each)
   * - East strip
     - 35.9 beside bank 1, 54.8 beside bank 0
     - 33.7, 52.7
     - 1,369 (banks 0 and 1, 521 each, the predictor's 139 and the 188 walker pins)
   * - North band
     - 23.5 tall, 11.0 over bank 0
     - the same
     - 280 L1 and clock pins, and the selects of all six lookup macros
   * - South band
     - 11.9 tall
     - 10.8 tall
     - 103 APB and scan pins

Each compare channel keeps the 14 um of rows that the 800 MHz channels have, because that channel holds the two
ways' tag compares. It has about 1,060 vertical tracks on M3, M5 and M7 for about 330 long nets.

A buffer bank's 521 pins are not spread along its 46.8 um edge. The 256 read data pins take every M4 track from 0.06
to 12.30 um above the bank's lower edge, and the 256 write data pins every track from 19.55 to 31.79 um. Each of those
wires turns onto a vertical track within about 12 um of the edge. The compact floorplan therefore puts a soft
blockage 4.32 um deep in front of each of the four 256-pin runs (212 um\ :sup:`2` in all), so that the placer keeps
cells out of the turns. The same runs face the walker pins, 106 of which lie beside bank 0, and 25 of those inside its
read data run.

After placement repair the regions fill to 57% (south band) to 62% (north band), against 53.1% to 59.4% on the
800 MHz tile. The north band is the fullest region at the end too, because it holds the port buffers, S1, the
select, S3, the response registers, the clock root and the port-path hold buffers. Above bank 0 it is 11 um tall, and
it carries the east-west wires between the east strip and the array. After hold repair at global route, one draw in
four (seed 2) left one horizontal track over there. The compact settings let up to four overflowing tracks go on to
detailed routing, which must end without a violation, and that draw routed clean (r51, r53).

Pins
----

The pins keep their edge and their order along it. The floorplan scales each frozen place of release 1.0 about the
core onto the compact core, puts it on the pin layer's track, and pushes it along to keep the least spacing of the
frozen pins, two tracks (0.096 um). The table gives the spans on the compact floorplan.

.. list-table:: Pin spans
   :header-rows: 1
   :widths: 16 12 36 36

   * - Edge
     - Pins
     - 800 MHz tile
     - Compact tile
   * - North (M5)
     - 280
     - 85.84 to 160.14 um, mean pitch 0.266 um
     - 79.26 to 150.54 um, mean pitch 0.255 um
   * - East (M4)
     - 188
     - 61.36 to 129.80 um, mean pitch 0.366 um
     - 55.79 to 121.50 um, mean pitch 0.351 um
   * - South (M5)
     - 103
     - 61.07 to 204.88 um, mean pitch 1.410 um
     - 55.50 to 193.40 um, mean pitch 1.352 um

The least spacing is 0.096 um on every edge of both tiles, and most pins stand at it: 252 of the 279 gaps on the north
edge, 114 of 187 on the east edge and 59 of 102 on the south edge. The push moves no pin more than 0.48 um. Ten north
pins and two south pins land on the track of an M5 supply strap, which ends 0.97 um inside the die, so their wires
leave the strap's track within the margin. On the 800 MHz tile twelve pins did so with a 4.32 um margin.

Power grid
----------

The grid is the 800 MHz grid with M8 straps every 10.8 um, as on the 1 GHz grade, at an offset of 3.8 um, which
gives 11 pairs across the core. The sign-off drop analysis loads about 30 mW at the workload (7.6 mW of cells and
22.8 mW of macros), about 43 mA at 0.7 V. Each of the 11 M8 pairs then carries about 3.9 mA and each of the nine M9
pairs about 4.8 mA, against 7.2 mA for each of the six M8 pairs of the 800 MHz grid. The macro figures rest on the
typical-only SRAM views, so they are estimates.

The router's grid analysis at a flat toggle rate did not rank the trials. Its worst point was the root clock gate,
which drives the whole clock net before the tree is built, and the averages were 2.0 mV on the compact trial against
3.7 mV on the 800 MHz placement. Sign-off measured 1.02% on VDD and 1.10% on VSS on the compact layout (r55), against
1.27% and 1.60% on the 800 MHz tile (r35).

Repair, spares and margins
--------------------------

- Repair targets. Placement repair aims at 160 ps, above what every draw of the release 1.6 RTL reaches, and every
  later stage at 165 ps, against 145 ps and 125 ps on the 800 MHz tile. Compact placements and trees leave 150 to 200 ps unrepaired, so the compact placement
  and tree stages also give back the slack above their targets by downsizing and higher threshold voltage
  (``repair_timing -recover_power``), as the global-route stage does on every tile. With the common 125 ps aim the
  trees of four draws ended at 141 to 155 ps and the routes at 126 to 167 ps, each at its own figure, so the stage
  errors spread by up to 34.5 ps (r51, r52). At 165 ps every stage of every draw is repaired to one figure. The
  placed cells fall from 7,424 to 7,382 um\ :sup:`2` by the recovery, and the final cells are no larger than with
  the 125 ps aim.
- Hold. Hold is repaired to 25 ps at FF after the tree and on the global routes, and the ECO stage repairs any hold
  slack under 15 ps, as at 800 MHz. Hold repair keeps the 165 ps setup target on shared paths.
- Spares. The tile places 24 groups of 21 spare cells (504, 1.0% of the cells) by the query of the 800 MHz base. It
  needs 24 bins below 64% density, and the compact placement has 68. On the first compact layout the tree stage's
  hold buffers pushed the spare groups apart by up to 40 um, so the compact tile fixes every spare after placement
  repair, and the later stages place around them.
- Metal ECO. The tile keeps at least 60 ps of setup at sign-off for a later metal-only ECO, as the 1 GHz grade does.
  The 165 ps target leaves about 160 ps at sign-off, which also covers the 112 ps that a patch like that of release
  1.2 cost at 800 MHz. The ECO stage still picks its spares by their nets and not by the slack of the patch chain.
- Port budgets. The port budgets count from the register nearest the mean clock arrival, which the constraints
  pick on the parasitics loaded when they are read. Read at load, with none, the pick lay up to 20 ps off the
  routed tree's mean, and the walker input paths, which set sign-off slack on some draws, read 3.6 to 19.7 ps off
  sign-off. Every compact stage after the tree therefore reads the constraints again after each estimate or
  extraction (``::port_budgets_on_wires``). The released tiles keep the pick at load, so that their layouts stay
  as released.
- Stage margins. The margins come from three draws of the final compact flow with placer seeds 2 to 4, and are held
  in ``compact/stage_margins.csv``. The draws signed off at 173.4 to 176.4 ps, and their stage errors spread by
  15.5 ps at most (r55), against 27.6 ps before the budgets were read on wires (r53).

Outline trials
--------------

Five outlines were placed and routed globally from the release 1.2 netlist (run r50). Each trial's settings are in
``compact/trials``. IR figures are the averages of the router's grid analysis at a flat toggle rate.

.. list-table:: Outline trials (run r50)
   :header-rows: 1
   :widths: 8 12 10 10 12 18 30

   * - Trial
     - Die (um\ :sup:`2`)
     - Margin (um)
     - Halo (um)
     - Starting utilization
     - Global route
     - Result
   * - A
     - 25,875
     - 2.16
     - 2.0
     - 55.2%
     - no overflow, +171.7 ps, 1.9 mV
     - 8.0% below the 800 MHz die, short of the goal
   * - B
     - 23,883
     - 1.08
     - 1.08
     - 55.4%
     - no overflow, +197.9 ps, 2.0 mV
     - chosen
   * - C
     - 23,896
     - 0.27
     - 2.0
     - 58.7%
     - not reached
     - 6 bins free for 24 spare groups
   * - D
     - 23,253
     - 1.08
     - 1.08
     - 58.3%
     - not reached
     - 18 bins free for 24 spare groups
   * - E
     - 23,856
     - 0.54
     - 1.62
     - 57.2%
     - no overflow, +161.1 ps, 2.2 mV
     - the grid loses 645 vias near the macros

Trial B meets the goal with the least utilization of those that do, routes without overflow, and has the most setup
slack at global route. Trial F is B with the fixes of the review (the bank blockages, the 1.0 um grid halo, fixed
spares and the slack recovery), which the compact settings now hold. It routed globally without overflow at
+171.4 ps.
