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

Choosing the spares
===================

Up to release 1.4 the layout stage gave each patch cell the free spare of its master nearest the base pins of its
own nets (the *distance choice*, below under *Layout*). The choice never looked at timing. Every spare gate is of the
weakest size, so a chain of four x1 gates in four spare groups drives three long new wires at slews of up to
219 ps (seed 4, ``runs/r35-metal-eco.rst``), and a NAND2 spare that drives 8.6 fF of new wire gives a 148 ps slew
(``runs/r49-grade-eco.rst``). From release 1.5 a stage of its own, ``flow/eco_choose.tcl``, chooses the spares by the
timing of the paths through the patch, and the layout stage applies its choice.

What a choice is judged on
--------------------------

A candidate assignment maps each patch cell (each gate and each new register) to one free spare of its master, and
may put free spare buffers in front of some of the patch nets' loads. The stage judges it on the base's own final
database, in the same timer and with the same constraints that the layout stages use:

* the base's placement, its SPEF for every net that the assignment leaves alone, and the propagated clock of the
  launch and capture registers;
* the SS corner for setup and the FF corner for hold, with the late and early derates, the clock uncertainty and
  the reconvergence pessimism removal of the constraints, which sign-off applies in the same way;
* the patch connected in memory as the assignment says: the spares' pins on their nets, the moved loads on the
  patch nets, the new register on the clock leaf nearest to its spare.

Every net whose pins change (a patch net, a base net that gains a patch input or loses a moved load, the clock
leaf of a new register) loses its SPEF and gets the router's placement estimate instead, a Steiner tree over its
pins with the flow's per-layer resistance and capacitance. The timer then takes the new wire's load and the slew
of the weak spare that drives it from the spare's own Liberty tables. The estimate knows no detours: after the
layout stage routes the patch, the chain report below shows how far each path moved.

The *affected pins* of an assignment are the output pins that drive a changed net and the moved load pins. A path
that runs through none of them keeps its timing, whatever the choice. The score of an assignment is:

#. its worst setup slack at SS over the paths through the affected pins, to be made as large as possible;
#. hold at FF through the same pins as a bar: an assignment whose worst hold slack there falls below 10 ps, or
   below the base's own worst hold slack where that is smaller, is refused;
#. between scores within 0.5 ps of each other, the shorter total new wire (the half-perimeter of each changed
   net's pins), then the shorter total distance of the spares from their anchors.

Setup lost at sign-off is the base's worst slack less the ECO layout's, so only a path through an affected pin can
cost it. The score therefore aims straight at the figure that the release bars (40 ps).

Candidates
----------

The anchor of a patch cell is the centre of the base pins of its nets, with the moved loads counted for the net
that they move to, as in the distance choice. Its candidates are:

* the eight free spares of its master nearest to its anchor;
* every free spare of its master in a spare group that holds a candidate of a patch cell on a shared patch net, so
  that a chain can close in one group.

Search
------

#. **Distance start.** The distance choice, made by the unchanged procedure, is scored first. The search only
   ever takes a better score, so the result is never worse, by the estimate, than the distance choice.
#. **Group starts.** A *chain* is a set of patch cells joined by patch nets. For each chain, the four spare groups
   nearest its anchor that hold enough free spares of each of its masters each take the whole chain in turn, and
   the best of these replaces the chain's cells in the current choice where that raises the score.
#. **Moves on the worst path.** The search takes the worst setup path through the affected pins. For each patch
   cell on it, it scores every candidate: a free spare, or an exchange with another patch cell of the same
   master. It applies the best move that raises the score and starts again. It stops when no move on the worst
   path helps.
#. **Buffers.** For each patch net with more than one load whose driver is a spare gate, the search scores a free
   spare buffer among the four nearest the centre of the loads, driving all of them. Where more loads hang on the
   net than one buffer can drive within the slew limit of the Liberty views, the loads are split by place into two
   halves, each behind its own buffer. A buffer that the distance choice put in is also scored removed. Each change
   stays only where it raises the score, and the moves of step 3 then run once more.

The search is bounded by a count of scored assignments (``ECO_CHOICE_EVALS``, 4,000 by default) and not by time,
so that a run repeats exactly. A wall-clock limit (``ECO_CHOICE_SECONDS``, 900 s) stops a search that runs on
regardless. The choice report gives the number of assignments scored, the time taken and which bound, if any, ended
the search.

Outputs and checks
------------------

The stage writes the choice as a map (``choice.tcl``): each patch cell with its spare, and each buffer with its
spare, its net and the loads behind it. The layout stage applies a map and nothing else, so that a committed map
rebuilds a layout exactly. ``ECO_CHOICE`` selects the map:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``ECO_CHOICE``
     - Map applied by the layout stage
   * - a file name
     - that committed map. The default is ``eco/spare_map_r35.tcl``, the released choice of release 1.2 on the base of
       r32, so that ``make metal-eco`` still rebuilds the released ECO layout.
   * - ``slack``
     - the map of ``flow/eco_choose.tcl`` on the base at hand
   * - ``distance``
     - the distance choice of release 1.2, made on the base at hand, for comparison

A map is refused where a spare in it is not free in the base, is used twice, or has another master than its cell,
or where a patch cell has no spare in it.

For every patch the layout stage writes the chain report ``patch_chains.rpt``. For each path through the patch, the
worst setup path through each net that the patch drives, it gives the spares on the path and their groups, the new
wire length on the path, the estimated slack of the choice before the reroute and the slack after the stage's own
routing and extraction.

The project check of the choice (``make check-eco-choice``) reads the map, the choice report and the chain report of
a layout. It fails where a spare is not free, of the wrong master or used twice, where the choice scores worse than
the distance choice on the same base, or where a path through the patch keeps less slack after the stage's
extraction than the bar ``ECO_SLACK_BAR``: the base's worst setup slack less 40 ps unless given. A small test of the
chooser (``make eco-choose-test``, run in CI) builds a case of six cells whose best choice is known by scoring every
assignment, and fails unless the chooser finds that choice. The distance choice misses it, and the test is seen to
fail on it.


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
