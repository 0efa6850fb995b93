=================================
Metal-only ECO of release 1.2
=================================

Release 1.2 adds the control bit ``CTRL[1]`` (``PROMOTE_EN``) to the ``stlb`` block as a change of the metal
layers alone. The base is a routed layout of release 1.1 that carries spare-cell groups, and the ECO wires free
spares into a patch without adding, removing, moving or resizing any cell. The RTL change is
``eco/promote_en.patch``. It adds the register ``u_regs/promote_enable_q`` (reset 1), reads it back in ``CTRL``
bit 1 and gates the promotion request of the lookup with it, while training and the duplicate check keep the
ungated request.

Running it
==========

You run the whole ECO with one target. ``BUILD`` names the base layout and ``ECO_BUILD`` the new layout folder.

.. code-block:: sh

   make metal-eco BUILD=build/stlb ECO_BUILD=build/stlb_1_2

The base is only read. Its ``final/`` folder must hold ``stlb.odb``, ``stlb.def``, ``stlb.v`` and ``stlb.spef``,
and the checksum of its DEF must equal the one recorded in ``ECO_BASE_SHA``, or both the patch finder and the
layout stage stop. You record the checksum of a new base with ``make eco-base-sha``, and you point ``ECO_BASE_SHA``
at a file of your own to try the ECO on another draw.

.. list-table::
   :header-rows: 1
   :widths: 22 25 53

   * - Variable
     - Default
     - Meaning
   * - ``BUILD``
     - ``build/stlb``
     - Base layout, read from ``BUILD/final``
   * - ``ECO_BUILD``
     - ``build/stlb_1_2``
     - Folder of the patch and the new layout
   * - ``ECO_SYNTH``
     - ``build/eco_synth``
     - Set-up and synthesis of the release 1.2 RTL
   * - ``ECO_BASE_SHA``
     - ``eco/base.sha256``
     - Recorded SHA-256 of the base DEF, first word of the file
   * - ``ECO_SPARES``
     - ``spare_*``
     - Name pattern of the spare cells
   * - ``ECO_THREADS``
     - 4
     - Threads of synthesis and layout

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco-synth``
     - ``ECO_SYNTH/synth/stlb.v``, the release 1.2 netlist from the RTL that ``make eco-rtl`` patches
   * - ``eco-find``
     - ``ECO_BUILD/patch/``: the plan ``patch.tcl``, the report ``patch.rpt``, the patch module and its mapping
   * - ``eco-layout``
     - ``ECO_BUILD/final/stlb.{odb,def,v,spef}``, the chain report ``chains.rpt`` and the ECO report ``eco.rpt``
   * - ``eco-gds``
     - ``ECO_BUILD/final/stlb.gds``
   * - ``eco-image``
     - ``ECO_BUILD/final/eco.png`` and ``eco_zoom.png`` with the patch cells and the rerouted nets marked

Sign-off then reads the new layout with ``-D layout=ECO_BUILD``, ``design = "eco/design.json"``, the release 1.2
netlist as ``files.synth`` and a ``[frozen]`` table whose start is the base DEF, keeping ``base_layers``, ``pins``
and ``outline``.

How the patch is found
======================

``flow/eco_find.py`` reads the base's routed netlist and the release 1.2 netlist with the Liberty functions of
the slow corner and compares them register by register. Each register's next state is taken with its clock
gates as an enable, so that a register behind a gate and one with a hold multiplexer compare equal, and macro
inputs and output ports are compared as well. ``scan_en`` and ``scan_mode`` are held at 0. The sources are the
input ports, the register states and the macro outputs, named alike in both netlists.

The comparison simulates both netlists on words of random patterns. Wide decodes and parity compares almost never
fire on uniform patterns, so each bus also gets small numbers, sparse and dense bits, and every net in the reach
of the new registers that keeps one value is justified to its other value by a search back to the sources. The
release 1.2 run used 16,414 patterns.

The patch is cut out of the new netlist as follows.

#. A changed net of the new netlist that equals a base net with the new registers held at 0 or at 1 is a
   rectification point, and that base net is its twin. The walk starts at the new registers and goes on up to
   six gates past each twin, because the base may read the change through logic of its own further on.
#. Each load of a twin and of its buffered or inverted copies is moved to the new net only where that brings
   the compare points closer to the new netlist, upstream twins first. The training loads of the promotion
   request therefore stay on the ungated net. A compare point that still differs is rectified at its own pin.
#. The gates between the rectification points and the nets that equal a base net are copied, with the
   next-state cone of each new register. A base net stands in for a new net only where both read the same
   sources, because two nets that differ on a rare pattern alone otherwise pass for equal.
#. The copy is synthesized onto the masters of the free spares alone (``tools/patch_synth.tcl``), and the base
   with the mapped patch is simulated again against the new netlist. Any point that differs stops the run.
#. The compare points that read the change in either netlist are proved with ABC on a miter of both. Each
   counterexample joins the patterns, and the search runs again, up to six rounds. An open point or a seventh
   round stops the run.

Layout
======

``flow/metal_eco.tcl`` starts from the base's final database, fill included. Each patch cell takes the nearest
free spare of its master to the base pins of its nets, where a spare is free while all its inputs sit on tie
nets. The new register takes a spare scan flop and the name of the register in the new netlist, so that both
equivalence checks pair it. Its clock comes from the nearest leaf net that drives the registers of its own clock
gate, and it is stitched into the scan chain before the nearest flop on that leaf, whose scan input it takes. The
new chain lengths are in ``chains.rpt``.

A patch net that takes more than four moved loads gets the free spare buffer nearest to those loads in front
of them, since every spare gate is of the weakest size. The touched nets lose their wires between ``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` routes them again. The stage then checks that no cell moved or changed master, and finishes as
``flow/finish.tcl`` does, without a new fill. After the stage, the patch finder simulates the written netlist
against the release 1.2 netlist on every compare point and proves the points near the change once more.

Results
=======

On the base of r32, ``make metal-eco`` takes about two minutes at four threads: 90 s to find, map and prove the
patch in three rounds, 15 s for the layout stage, 20 s for the check of the written netlist, and then the GDS and the
picture. The written DEF is the same, byte for byte, on a second run. The whole sign-off of that layout (r35) passed
with every own check.

=============================  ==========  ==========  ==========  ==========
Figure                         Base r32    Seed 2      Seed 3      Seed 4
=============================  ==========  ==========  ==========  ==========
Nets rerouted                  54          56          58          58
Setup at the ECO stage (ps)    121.2       111.3       110.1       9.2
Setup at sign-off (ps)         136.1       126.2       118.1       34.6
Setup lost to the ECO (ps)     14.4        24.2        27.5        112.2
=============================  ==========  ==========  ==========  ==========

Each draw used 22 spares, chosen by query from its own placement (``runs/r35-metal-eco.rst``).

Limitations
===========

A patch cell takes the spare nearest the pins of its own nets, and the choice does not weigh the slack of the patch
chain. On the seed 4 draw, one chain of four x1 gates lay in four spare groups, with slews up to 219 ps, and the ECO
cost 112 ps of setup. Setup stayed positive on every layout tried, but a larger patch or a base with less slack can
fail timing in metal alone, and the stage then has no fix but a different choice of spares. A spare gate is always
of the weakest size, so a patch net with many loads needs one of the spare buffers.
