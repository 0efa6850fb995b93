=============================
Fogbow-STLB integration guide
=============================

Fogbow-STLB is a hard block on ASAP7 with one instance in each core. You place it as the rectangle given under
Outline, connect its pins on three edges, and feed it two clocks, two resets and the supply from M9. The ports and
their behaviour are specified in *Fogbow-STLB interface*, and the construction in *Fogbow-STLB specification*.

The RTL and the outline are frozen, as the specification states. The sign-off state of the block and the figures of
every run are listed in the README, which also names every item that is still open.

Outline
=======

The table gives the outline of the routed block at the default prefetch queue depth. It is generated from the block's
final DEF by ``scripts/outline.py`` (``make doc/outline.rst``).

.. include:: outline.rst
   :end-before: .. macro-places

Hand-off
========

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - Full layout of ``stlb``. The kit has no layout for its SRAM macros, so their cells are empty.
   * - LEF
     - Abstract of the outline, the signal pins and the M9 supply pins
   * - Liberty
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Netlist
     - Verilog of the routed block, with scan stitched and without taps and fillers
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - One constraint set for each mode, functional (``func``) and scan shift (``shift``)

Every figure that rests on the SRAM views (macro timing, macro power and the IR drop under the macros) is an estimate,
because the kit gives those views at the typical corner only.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 62 12 12

   * - Edge
     - Ports
     - Layer
     - Pins
   * - North
     - ``l1i_*`` in the west half, ``clk`` and ``rst_n`` in the middle, ``l1d_*`` in the east half
     - M5
     - 280
   * - East
     - ``ptw_*``, on 68.6 um of the edge above the predictor
     - M4
     - 188
   * - South
     - ``apb_*``, ``pclk`` and ``presetn`` in the west half, ``scan_*`` in the east half
     - M5
     - 103

No pin is on the west edge. Signals inside the block use M2 to M7, and M8 and M9 are kept for power.

Supplies
========

The supply pins are the block's own VDD and VSS straps on M9, 1.6 um wide with a pair every 21.6 um. M8 and M9 carry
power over the whole block, so your power grid should connect to the M9 straps where it crosses them.

The block is sized for a static drop of 2% on each rail (14 mV at 0.70 V), measured from its M9 pins. This budget adds
to the drop of the grid above, so your chip grid must keep its own drop to the block's pins within the die budget less
those 2%.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - Core clock of the lookups, the walker port and the registers
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``

The SDC budgets each port from the mean clock arrival at the port registers, so the latency of the block's clock tree
is yours to balance at the chip level. In the first routed run that latency was about 370 ps at SS and 224 ps at FF,
and every port register stood within 15 ps of the mean. In scan shift both clocks run at 10 ns.

Resets
======

Both resets are active low, asserted asynchronously and released through synchronizers inside the block. All other
flip-flops reset synchronously, so both clocks must run while the resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - The L1 and walker handshake outputs fall at once. The queues, the valid bits, the predictor, the registers and
       the counters return to their reset values, and lookups and walks in flight are forgotten without responses. The
       L1 TLBs and the page walker must share this reset. An APB access that meets it ends with an error.
   * - ``presetn``
     - ``apb_pready`` falls at once, and the APB side of the bridge is reset. No register changes, and lookups and
       walks go on.

At power-up you must assert both resets, because the APB side of the bridge starts only from an APB reset, and the
registers take their reset values only from a core reset.

Idle
====

The block closes its root clock gate whenever it has no work: no lookup, walk, fill, flush, APB access or response
pending. It then draws clock power only on its always-on branch, which holds the port registers, the reset
synchronizers, the core side of the APB handshake and the gate's enable register. A lookup that arrives while the
block is idle is still answered in cycle 4. The block is designed for an idle standard-cell power of at most 15% of
full load with ``clk`` running, so you can keep ``clk`` on in a shallow idle state.

Scan
====

The block has nine scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight chains on ``clk``, and bit 8 is one
chain on ``pclk``. In functional use you must hold ``scan_en`` and ``scan_mode`` low.

For shift, drive ``scan_en`` and ``scan_mode`` high and hold ``rst_n`` and ``presetn`` inactive. ``scan_en`` also
opens every clock gate. With ``scan_mode`` high the raw resets bypass the reset synchronizers, so capture patterns can
assert ``rst_n`` and ``presetn`` and test the reset logic. The synchronizer flip-flops are not in the chains.

Flushing translations
=====================

The block does not see the core's TLB invalidations. After the OS changes a page table entry, it must flush the block
as follows.

#. Write CTRL (0x004) with FLUSH (bit 8) set and PF_EN (bit 0) at its current value, for example 0x00000101 with
   prefetching on. The write completes without waiting for the flush.
#. Poll STATUS (0x008) until FLUSH_BUSY (bit 0) reads 0.

Lookups need not be stopped. They wait in the port buffers during the flush, and lookups that waited for a walk are
answered RETRY. After FLUSH_BUSY reads 0, no response carries a translation from before the flush.
