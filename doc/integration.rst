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

``make handoff`` builds every view from the routed database into ``build/stlb/handoff``, and ``make views`` copies the
LEF and the Liberty models into ``views/``, where they are committed. Each sign-off run compares the committed views
with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``stlb.gds``
     - Full layout of ``stlb``. The kit has no layout for its SRAM macros, so their cells are empty.
   * - ``stlb.lef``
     - Abstract with the outline, the signal pins on M4 and M5, the VDD and VSS straps on M9 as supply pins, and an
       obstruction over the whole outline on every layer from M1 to M9
   * - ``stlb_ss.lib``, ``stlb_tt.lib``, ``stlb_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``stlb.v``, ``stlb_physical.v``
     - Verilog of the routed block with scan stitched, without and with taps, fillers and decaps
   * - ``stlb.spef``
     - Parasitics of the routed block. The kit ships one set of extraction rules, so one file serves every corner.
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - Constraints of each mode as the timer holds them on the routed block, with the port budgets as numbers

Each Liberty model is written in a session of its own with only its corner loaded, and from constraints without
input driving cells, so you add your own drivers and the fast model carries the fast clock-to-output. Its setup and
hold at the inputs include the block's 5% derates, and its clock-to-output leaves them to your own. The model does not
keep the delay bound on ``rst_n`` and ``presetn``, so you must state it again in your constraints (see Resets).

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

The block is sized for a static drop of 2% on each rail (14 mV at 0.70 V), measured from its M9 pins at the workload's
power. The sign-off check of the released layout (run r35) read 1.27% on VDD and 1.60% on VSS. Drops add, so
your chip grid must keep its own drop to the block's pins within the die budget less the block's own figure, and at
least within the die budget less 2%.

Power
=====

The own power check of run r35 (``make checks``) simulated the routed netlist with its parasitics at TT and 1.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of the testbench
     - Standard cells
     - SRAM macros
   * - Workload, both L1 ports every cycle
     - 8.55 mW
     - 16.19 mW
   * - Idle, ``clk`` running
     - 0.73 mW (8.5% of full load)
     - 0.90 mW

The macro figures come from the SRAMs' typical-only views and are estimates.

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
is yours to balance at the chip level. On the released layout (run r35) that mean was 382.2 ps at SS and 224.3 ps at
FF, timed with the sign-off parasitics by ``make port-margins``, and the sign-off clock check read a port skew of
21.6 ps against its 62.5 ps limit. In scan shift both clocks run at 10 ns.

Port timing
===========

The outside share of each path is the budget below, counted from the mean clock arrival at the port registers. The
block keeps the rest of the period, and the table gives what it left on the released layout (run r35) at the worst
port of each group, setup at SS and hold at FF with the sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Ports
     - Outside budget
     - Setup left (ps)
     - Hold left (ps)
   * - L1 inputs
     - 500 ps of 1,250 ps before the block
     - 239.5
     - 34.2
   * - L1 outputs
     - 500 ps of 1,250 ps after the block
     - 215.1
     - 34.7
   * - Walker inputs
     - 625 ps of 1,250 ps before the block
     - 156.6
     - 32.5
   * - Walker outputs
     - 625 ps of 1,250 ps after the block
     - 182.5
     - 31.4
   * - APB inputs
     - 5 ns of 10 ns before the block
     - 4,362.2
     - 25.5
   * - APB outputs
     - 5 ns of 10 ns after the block
     - 4,458.0
     - 57.7

Hold at the ports is counted with a minimum outside delay of 0 and 8 ps of hold uncertainty. The sign-off command's
notes report hold 4 to 6 ps worse inside a chip top than in the block alone (not measured here), which these figures
leave room for. The scan ports have 40% of their
chain's clock period outside.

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
       L1 TLBs and the page walker must share this reset. An APB access that meets it ends as *Fogbow-STLB
       interface* gives under APB access during a reset.
   * - ``presetn``
     - ``apb_pready`` falls at once, and the APB side of the bridge is reset. No register changes, and lookups and
       walks go on.

``rst_n`` must stay low for at least two ``clk`` cycles (2.5 ns at 800 MHz, 2 ns for the 1 GHz grade). A shorter pulse
can end before the root clock gate opens, and the gated registers then keep their values. Each reset must reach its
synchronizers within one period of its own clock (1.25 ns for ``rst_n``, 10 ns for
``presetn``). The block's SDC states that bound with ``set_max_delay -ignore_clock_latency``, and the timing models
do not carry it, so you must state it again at the chip level.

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

The block has nine scan chains, each from ``scan_in[N]`` to ``scan_out[N]``, stitched by location after placement. The
lengths are those of the released layout (``build/stlb/place/chains.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0 and 1
     - ``clk``
     - 1,063
     - inverted
   * - 2 to 7
     - ``clk``
     - 1,062
     - true
   * - 8
     - ``pclk``
     - 84
     - true

The scan flip-flops have only an inverted output, so a chain's polarity depends on its count of flip-flops. The own
scan check shifts a pattern through every chain of the routed netlist. In functional use you must hold ``scan_en`` and
``scan_mode`` low.

For shift, drive ``scan_en`` and ``scan_mode`` high and hold ``rst_n`` and ``presetn`` inactive. ``scan_en`` also
opens every clock gate. With ``scan_mode`` high the raw resets bypass the reset synchronizers, so capture patterns can
assert ``rst_n`` and ``presetn`` and test the reset logic. The synchronizer flip-flops are not in the chains.

Flushing translations
=====================

The block does not see the core's TLB invalidations. After the OS changes a page table entry, it must flush the block
as follows.

#. Write CTRL (0x004) with FLUSH (bit 8) set and PF_EN (bit 0) and PROMOTE_EN (bit 1) at their current values, for
   example 0x00000103 with prefetching and promotion on. The write completes without waiting for the flush.
#. Poll STATUS (0x008) until FLUSH_BUSY (bit 0) reads 0.

Lookups need not be stopped. They wait in the port buffers during the flush, and lookups that waited for a walk are
answered RETRY. After FLUSH_BUSY reads 0, no response carries a translation from before the flush.

Register map of release 1.2
===========================

Release 1.2 adds one field, CTRL[1] ``PROMOTE_EN``, and CTRL now resets to 0x00000003. While the bit is 1 the block
behaves as release 1.1. While it is 0, a lookup that hits the prefetch buffer is answered from the buffer but not
promoted into the main array, and ``PROMOTIONS`` stops counting. Every CTRL write sets the bit, so driver code written
for release 1.1 must be changed: its writes of 0x101 (flush), 0x11 (parity injection) and 0x0 or 0x1 (``PF_EN``)
would turn promotion off until the next core reset. Read CTRL, change the fields you mean to change and write the
whole word back. An APB reset leaves the bit as it is, and a core reset sets it to 1.

No other register, port, pin or timing arc changes. Release 1.2 is made in metal on the base layout, which carries
spare cells, so the outline, the pins and the LEF are those of release 1.1.

1 GHz grade
===========

The 1 GHz grade (``stlb_1ghz``) is the release 1.2 block signed off for a core clock of 1.0 ns at the same slow
corner. Its function, ports, register map, pins, outline and LEF are those of the 800 MHz block, so you place and
connect it the same way. It has views of its own in ``views/1ghz/`` (``make grade-views``), with Liberty models at
SS, TT and FF timed with the 1 GHz constraints, and ``make grade-handoff`` writes the GDS, netlist, SPEF and SDC into
``build/stlb_1ghz/handoff``. The figures below come from the grade's sign-off run r47 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.0 ns
     - Core clock, 30 ps setup and 8 ps hold uncertainty
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``, as at 800 MHz

The port budgets are the same shares of the core period as at 800 MHz, counted from the mean clock arrival at the
port registers, which was 296.4 ps at SS and 165.7 ps at FF (``make grade-port-margins``). The sign-off clock check
read a port skew of 18.0 ps against its 50 ps limit. In scan shift the ports keep the budgets of the 800 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Ports
     - Outside budget
     - Setup left (ps)
     - Hold left (ps)
   * - L1 inputs
     - 400 ps of 1,000 ps before the block
     - 147.7
     - 33.3
   * - L1 outputs
     - 400 ps of 1,000 ps after the block
     - 142.0
     - 26.6
   * - Walker inputs
     - 500 ps of 1,000 ps before the block
     - 61.3
     - 34.7
   * - Walker outputs
     - 500 ps of 1,000 ps after the block
     - 128.5
     - 29.8
   * - APB inputs
     - 5 ns of 10 ns before the block
     - 4,310.5
     - 25.2
   * - APB outputs
     - 5 ns of 10 ns after the block
     - 4,446.8
     - 59.9

The crossings between ``clk`` and ``pclk`` are bounded by one core period, 1.0 ns, and ``rst_n`` must reach its
synchronizers within 1.0 ns.

The own power check simulated the routed netlist of the grade with its parasitics at TT and 1.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of the testbench
     - Standard cells
     - SRAM macros
   * - Workload, both L1 ports every cycle
     - 11.08 mW
     - 20.04 mW
   * - Idle, ``clk`` running
     - 1.04 mW (9.3% of full load)
     - 0.90 mW

The sign-off power check, over the whole workload run, gave 9.503 mW of standard-cell power against the
12.23 mW limit. The grade's grid has M8 straps every 10.8 um, against 21.6 um at 800 MHz, and the M9 supply pins are
the same. The sign-off check read a static drop of 0.92% on VDD and 0.83% on VSS at the grade's power, with the
macros at 1.875 mW for each 256x128 macro and 1.0 mW for each other macro.

Compact tile
============

The compact tile (``stlb_compact``) is the release 1.2 block at 800 MHz on an outline 15% smaller. Its function,
ports, register map, clocks and port budgets are those of the 800 MHz block, and its pins stand on the same edges in
the same order, so you connect it the same way, but you must place it from its own LEF in ``views/compact/``. Its
Liberty models at SS, TT and FF are in the same folder (``make compact-views``), and ``make compact-handoff`` writes
the GDS, netlist, SPEF and SDC into ``build/stlb_compact/handoff``. The figures below come from the tile's sign-off
run r55 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - 800 MHz tile
     - Compact tile
   * - Die
     - 209.574 x 134.190 um
     - 194.832 x 122.580 um
   * - Die area
     - 28,123 um\ :sup:`2`
     - 23,883 um\ :sup:`2`
   * - Core margin
     - 4.32 um
     - 1.08 um
   * - Supply pins
     - M9 straps every 21.6 um
     - M9 straps every 21.6 um

The pins keep their edge and their order, and each moves with the core: a pin's place along its edge is its place
on the 800 MHz tile, less the 4.32 um margin, scaled by 0.9589 along the north and south edges and by 0.9591 along
the east edge, plus the 1.08 um margin. The L1 pins span 79.26 to 150.54 um of the north edge, the walker pins
55.79 to 121.50 um of the east edge, and the APB and scan pins 55.50 to 193.40 um of the south edge. The committed
LEF gives every pin, and ``doc/outline_compact.rst`` gives the macro places. In your floorplan, the L1 TLBs and the
walker must reach pins up to 9.6 um closer to the tile's origin than on the 800 MHz tile, and the tile's M4 and M5
pin shapes lie 1.08 um from its core, so keep your own cells and straps at least that far from its edges.

The power grid has M8 straps every 10.8 um, against 21.6 um on the 800 MHz tile, and the M9 supply pins are the same.
The sign-off check read a static drop of 1.02% on VDD and 1.10% on VSS at the workload's power, with the macros'
figures of the 800 MHz tile. The sign-off power check gave 7.131 mW of standard-cell power against the 9.79 mW goal.
The own power check simulated the routed netlist with its parasitics at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of the testbench
     - Standard cells
     - SRAM macros
   * - Workload, both L1 ports every cycle
     - 8.079 mW
     - 16.17 mW
   * - Idle, ``clk`` running
     - 0.847 mW (10.5% of full load)
     - 0.90 mW

The port budgets count from the mean clock arrival at the port registers, which was 308.9 ps at SS and 170.3 ps at
FF (``make compact-port-margins``), against 296 ps and 166 ps on the 1 GHz grade. The sign-off clock check read a
port skew of 22.0 ps against its 62.5 ps limit.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Ports
     - Outside budget
     - Setup left (ps)
     - Hold left (ps)
   * - L1 inputs
     - 500 ps of 1,250 ps before the block
     - 266.3
     - 37.8
   * - L1 outputs
     - 500 ps of 1,250 ps after the block
     - 299.5
     - 27.1
   * - Walker inputs
     - 625 ps of 1,250 ps before the block
     - 176.8
     - 29.9
   * - Walker outputs
     - 625 ps of 1,250 ps after the block
     - 272.5
     - 29.9
   * - APB inputs
     - 5 ns of 10 ns before the block
     - 4,290.7
     - 25.3
   * - APB outputs
     - 5 ns of 10 ns after the block
     - 4,467.4
     - 57.6

The compact tile keeps 177.0 ps of setup at sign-off, and its draws +173.4 ps to +176.4 ps. See *Later metal
ECOs* for what a change of the size of release 1.2 costs on it.

Later metal ECOs
================

The 800 MHz and compact tiles carry 504 spare cells in 24 groups and the 1 GHz grade 525 in 25 (release 1.6), so a later
change can be made in the metal layers alone with ``make metal-eco`` and ``ECO_CHOICE=slack`` (``doc/metal_eco.rst``).
That stage runs at commit ``fdf8ec0`` on a release 1.1 base and has not been run on a release 1.6 layout. The stage
chooses the spares by the slack of the paths through the patch. The change of release 1.2, made in this way on four
release 1.1 bases of each tile, cost the following setup at sign-off (run r57):

==========  ======================  ======================  ==================================
Tile        Slack choice            Distance choice         Setup the tile keeps
==========  ======================  ======================  ==================================
800 MHz     0.5 ps to 15.2 ps       14.3 ps to 112.1 ps     +150.5 ps on the released base
1 GHz       2.9 ps to 23.3 ps       5.9 ps to 28.6 ps       +68.9 ps, of which 60 ps for ECOs
Compact     -0.2 ps to 157.5 ps     30.3 ps to 417.0 ps     +177.0 ps
==========  ======================  ======================  ==================================

Plan a later ECO of that size against 25 ps on the 800 MHz tile and the 1 GHz grade. On the compact tile the cost
depends on where placement put the loads of the change. One of four compact draws lost 157.5 ps and kept only
+8.8 ps, so time the patch on the tile's own layout with the slack choice before you commit to a metal-only change
there.

What the block does not cover
=============================

- The kit has no layout for its SRAM macros, so their cells are empty in the GDS, and their timing and power views
  are typical only. Paths through the SRAMs are timed with a 10% derate each way, and every figure that uses them is
  an estimate.
- The sign-off DRC on ASAP7 checks a sample of the layout's windows, not every window, as its own report states.
- The hold figures are those of the block alone. Time hold again with the block in place. The sign-off command's
  notes on closing for ASAP7 (section "asap7, at 20,000 cells and more") report hold 4 to 6 ps worse inside a chip
  top than in the block alone. This project has not measured it.
