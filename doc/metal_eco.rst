=================================
Metal-only ECO of release 1.2
=================================

Release 1.2 adds the control bit ``CTRL[1]`` (``PROMOTE_EN``) to the ``stlb`` block as a change of the metal
layers alone. The base is a routed layout of release 1.1 that carries spare-cell groups, and the ECO wires free
spares into a patch without adding, removing, moving or resizing any cell. The RTL change is
``eco/promote_en.patch``. It adds the register ``u_regs/promote_enable_q`` (reset 1), reads it back in ``CTRL``
bit 1 and gates the promotion request of the lookup with it, while training and the duplicate check keep the
ungated request.

The stage and its checks run at commit ``fdf8ec0``, where ``rtl/`` is release 1.1 and the Makefile includes
``flow/metal_eco.mk``. From release 1.6 on, ``rtl/`` holds the change and every tile is laid out from it, so the
stage's scripts, patch and spare map stay in the tree outside the build and CI, and they have not been run on a
release 1.6 layout.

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
   * - ``ECO_CHOICE``
     - ``eco/spare_map_r35.tcl``
     - Spare map of the layout stage, or ``slack`` or ``distance`` (see *Maps and checks*)
   * - ``ECO_CHOICE_EVALS``
     - 4000
     - Assignments that the spare choice may score
   * - ``ECO_CHOICE_SECONDS``
     - 900
     - Wall-clock guard of the spare choice, an error when reached
   * - ``ECO_CHOICE_BAR``
     - 40
     - Setup in ps that ``check-eco-choice`` lets the patch cost

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco-synth``
     - ``ECO_SYNTH/synth/stlb.v``, the release 1.2 netlist from the RTL that ``make eco-rtl`` patches
   * - ``eco-find``
     - ``ECO_BUILD/patch/``: the plan ``patch.tcl``, the report ``patch.rpt``, the patch module and its mapping
   * - ``eco-choose``
     - ``ECO_BUILD/patch/choice/choice.tcl`` and ``choice.rpt``, the spare choice by slack
   * - ``eco-layout``
     - ``ECO_BUILD/final/stlb.{odb,def,v,spef}``, the applied map ``choice.tcl``, the chain report
       ``patch_chains.rpt``, the scan chain report ``chains.rpt`` and the ECO report ``eco.rpt``
   * - ``eco-release-map``
     - ``eco/spare_map_r35.tcl``, the released choice made again on the base of r32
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
own nets (the *distance choice*). The choice never looked at timing. Every spare gate is of the weakest size, so a
chain of four x1 gates in four spare groups drives three long new wires at slews of up to 219 ps (seed 4,
``runs/r35-metal-eco.rst``), and a NAND2 spare that drives 8.6 fF of new wire gives a 148 ps slew
(``runs/r49-grade-eco.rst``). From release 1.5 a stage of its own, ``flow/eco_choose.tcl`` with the procedures of
``flow/eco_choice.tcl``, chooses the spares by the timing of the paths through the patch, and the layout stage
applies its choice.

What a choice is judged on
--------------------------

A candidate assignment maps each patch cell (each gate and each new register) to one free spare of its master, and
may put free spare buffers in front of some loads. The stage judges it on the base's own final database, in the
same timer and with the same constraints that the layout stages use:

* the base's placement, its SPEF for every net that the assignment leaves alone, and the propagated clock of the
  launch and capture registers;
* the SS corner for setup and the FF corner for hold, with the late and early derates, the clock uncertainty and
  the reconvergence pessimism removal of the constraints, which sign-off applies in the same way;
* the patch connected in memory as the assignment says: the spares' pins on their nets, the moved loads on the
  patch nets, the new register on the clock leaf nearest to its spare.

Every net whose pins change (a patch net, a base net that gains a patch input or loses a moved load) loses its SPEF
and gets the router's placement estimate instead, a Steiner tree over its pins with the flow's per-layer resistance
and capacitance. The timer then takes the new wire's load and the slew of the weak spare that drives it from the
spare's own Liberty tables. The estimate knows no detours, and a base net that gains one pin is estimated whole.
The chain report below shows how far each path moved once the patch was routed and extracted.

The *affected pins* of an assignment are the output pins that drive a changed net and the data pins of the
registers on a new register's clock leaf, whose paths see the new load only through their clock. A path that runs
through none of them keeps its timing, whatever the choice. Two scores are compared as follows:

#. An assignment is *feasible* when its worst hold slack at FF through the affected pins is at least 10 ps (or the
   base's worst hold slack, where that is smaller), it adds no max-slew or max-capacitance fault to the base's, and
   its worst slew slack is at least 10% of the limit (32 ps of 320 ps), or the base's own where that is smaller.
   A feasible assignment beats one that is not. Between two that are not, fewer faults, then more setup slack,
   more slew slack and more hold slack win.
#. The worst setup slack at SS through the affected pins, larger is better.
#. The worst setup slack through the patch cells themselves, counted up to the base's worst slack plus 25 ps, since
   a base path through a changed net can be the worst one while the choice barely moves it.
#. The shorter total new wire (the half-perimeter of each changed net's pins), then the shorter total distance of
   the spares from their anchors.

Slacks within 0.5 ps count as equal. Setup lost at sign-off is the base's worst slack less the ECO layout's, so only
a path through an affected pin can cost it. The score aims at that figure, which the release bars at 40 ps.

Candidates
----------

The anchor of a patch cell is the centre of the other pins on its nets in the current assignment. The spares of the
patch cells beside it count, its own spare does not, and loads behind a buffer are represented by the buffer. Its
candidates are:

* the eight free spares of its master nearest to its anchor;
* every spare of its master in the groups that hold it and the patch cells on its patch nets.

Search
------

#. **Distance start.** The distance choice, made by the release 1.2 procedure, is scored first. The search only
   ever takes a better score, so the result is never worse, by the estimate, than the distance choice.
#. **Moves on the worst paths.** The search takes the worst setup path through the affected pins and the worst one
   through the patch cells. The cells on them, and the patch cells whose inputs load a net of them, are tried on
   each of their candidates, either a free spare or an exchange with another patch cell of the same master. Every
   run of two to four consecutive patch cells on a path is also tried in each of the four spare groups nearest
   the run, where a spare held by a patch cell outside the run is taken by exchange. The best move that raises the
   score is made, and the step starts again. It stops when no move helps.
#. **Buffers.** Every net driven by a spare gate and every base net that feeds a patch input is tried with a spare
   buffer nearest its driver, half way and nearest its loads, in front of all its loads, of its patch loads alone
   and of its base loads alone. The net behind a buffer is tried in the same way, so that a long run can get a
   chain of repeaters. A net of four loads or more is also tried with its loads split at the widest gap along their
   longer spread, each half behind its own buffer. Every buffer already placed that feeds no other buffer is tried
   removed.
   Each change stays only where it raises the score.
#. **Moves again**, as in step 2, around the buffers.

The search is bounded by a count of scored assignments (``ECO_CHOICE_EVALS``, 4,000 by default), of which step 2
may take 40% and step 3 30%, so that the buffers are never starved. A count, unlike a time, repeats exactly. The
wall-clock limit (``ECO_CHOICE_SECONDS``, 900 s) only guards against a search that runs on regardless, and a search
that it stops ends the stage with an error. The choice report ``choice.rpt`` gives the score after each step, the
number of assignments scored, the time taken and what ended the search.

Maps and checks
---------------

The stage writes the choice as a map (``choice.tcl``): each patch cell with its spare, and each buffer with its
net, its spare and the loads behind it, together with the checksums of the base DEF and of the patch plan. The
layout stage applies a map and nothing else, so that a committed map rebuilds a layout exactly. ``ECO_CHOICE``
selects it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``ECO_CHOICE``
     - Map applied by the layout stage
   * - a file name
     - that committed map. The default is ``eco/spare_map_r35.tcl``, the released choice of release 1.2 on the base
       of r32, which ``make eco-release-map`` makes again. ``make metal-eco`` therefore still rebuilds the released
       ECO layout.
   * - ``slack``
     - the map of ``make eco-choose`` on the base at hand
   * - ``distance``
     - the distance choice of release 1.2, made by the layout stage itself, which writes it as a map

The layout stage refuses a map made for another base or plan, one that gives a cell a spare that is missing, not
free, used twice or of another master, a buffer that is not a buffer, or a load that is not on its net or sits
behind two buffers.

For every patch the layout stage writes the chain report ``patch_chains.rpt``, beside ``chains.rpt`` of the scan
chains. For each path through the patch (the worst setup path through each net that the patch drives into the
base or into a new register) it gives the spares on the path and their groups, the new wire on the path as
estimated and as routed, and the slack estimated before the reroute and after the stage's own routing and
extraction. ``worst_chain.rpt`` holds the worst of these paths in full.

The project check of the choice, ``make check-eco-choice`` (``scripts/eco_choice_check.py``), reads an ECO layout's
reports. It fails where a spare is used twice in the map, where the stage's worst setup slack lies more than
``ECO_CHOICE_BAR`` (40 ps) below the base's, where a path of the chain report keeps less than the base's worst slack
less the bar, where hold in the functional or the shift mode is negative, or where the layout has more max-slew,
max-capacitance or fanout faults than the base. ``make check-eco-choice-cases`` runs it on the reports of the
seed 4 draw of the 800 MHz tile and must see it fail on the distance choice.

The chooser test (``make eco-choose-test``, run in CI) builds a case of a launch register with a strong driver, a
capture register 70 um away and four spare inverters in three groups. Its best assignment, both patch inverters
beside the capture register, is found by scoring all twelve, and the chooser must reach it. The distance choice puts
the first inverter by its input and leaves 90 ps on the table, and ``make eco-choose-test-bad`` must see the test
fail when it takes that choice.

Layout
======

``flow/metal_eco.tcl`` starts from the base's final database, fill included. Each patch cell takes its spare from
the map, or without one the nearest free spare of its master to the base pins of its nets, where a spare is free
while all its inputs sit on tie nets. The new register takes a spare scan flop and the name of the register in the new netlist, so that both
equivalence checks pair it. Its clock comes from the nearest leaf net that drives the registers of its own clock
gate, and it is stitched into the scan chain before the nearest flop on that leaf, whose scan input it takes. The
new chain lengths are in ``chains.rpt``.

The map's buffers are then put in front of their loads. Without a map, a patch net that takes more than four
moved loads gets the free spare buffer nearest to those loads in front of them. The touched nets lose their wires between ``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` routes them again. The stage then checks that no cell moved or changed master, and finishes as
``flow/finish.tcl`` does, without a new fill. After the stage, the patch finder simulates the written netlist
against the release 1.2 netlist on every compare point and proves the points near the change once more.

Results
=======

On the base of r32, ``make metal-eco`` takes about two minutes at four threads with the committed map: 90 s to find,
map and prove the patch in three rounds, 15 s for the layout stage, 20 s for the check of the written netlist, and
then the GDS and the picture. The written DEF is the same, byte for byte, as the released one (``e7822a38...``). The
spare choice by slack adds 105 s to 497 s (``ECO_CHOICE=slack``) and scored 730 to 2,473 assignments on the draws
below, none of them stopped by the count or the clock.

Run r57 made the release 1.2 patch on four release 1.1 bases of each tile with both choices
(``scripts/eco_draws.sh``, table ``runs/r57-eco-draws.csv``). Each layout was timed with ``signoff run ... --only
slack``. Setup lost is the base's sign-off setup slack at SS less the ECO layout's, in ps:

============  ============  ==========  ==========  ==========  ==========
Tile          Choice        Draw 1      Seed 2      Seed 3      Seed 4
============  ============  ==========  ==========  ==========  ==========
800 MHz       distance      14.3        24.2        27.5        112.1
800 MHz       slack         9.6         15.2        6.7         0.5
1 GHz         distance      28.3        28.6        21.4        5.9
1 GHz         slack         23.3        13.1        5.9         2.9
Compact       distance      117.4       328.4       417.0       30.3
Compact       slack         35.1        -0.2        157.5       11.5
============  ============  ==========  ==========  ==========  ==========

Draw 1 is r32 on the 800 MHz tile and the tile's default placement on the others (the 1 GHz one is the base of r49).
The slack choice costs at most 15.2 ps on the 800 MHz tile and 23.3 ps on the 1 GHz grade, inside the 60 ps that the
grade keeps, and adds no slew or load fault. It used 16 to 27 spares, three to five more than the distance choice,
mostly spare buffers. Hold at FF stayed as on each base, 14.5 ps at the least. On the compact tile the distance
choice lost 117 ps to 417 ps on three draws, because the compact placement puts the loads of the change far from
its inputs, and the slack choice brought three of them within 40 ps.

Limitations
===========

The compact seed 3 draw still loses 157.5 ps with the slack choice. Setup stays positive at sign-off (+8.8 ps), but
the draw misses the 40 ps bar, and its ECO layout has slew faults at the weak spares. Its worst path runs 341 um of
new wire through four x1 gates and a spare buffer in two spare groups, from ``u_lookup/s3_word_q[127]`` to
``u_array/slot_written_q[0]`` (``runs/r57-chains/c_s3.rpt``). Three attempts acted on it, each on another cause:

#. the slack choice of the first draws (-77.5 ps at the stage), which could only place one buffer on a net and,
   between choices that both missed the slew bar, preferred slew to setup;
#. repeaters behind buffers and setup first between such choices (+0.6 ps at the stage, +8.8 ps at sign-off);
#. an estimate with the mean resistance and capacitance of M4 and M5 for every signal net, in place of the flow's
   one mean value, which is about 2.6 times the resistance of M6 and M7 and was 67 ps pessimistic on this path
   (-82.2 ps at the stage, with no slew fault). This trial was not committed, because it made the choice worse.

The best figure is the second, a loss of 157.5 ps that keeps +8.8 ps at sign-off. What limits it is the base: the
loads of the change lie more than 300 um from its inputs on this placement, and every long hop is driven by an x1
spare gate or a BUFx4 spare. Bases to come would gain from stronger spares (x2 NAND2 and NOR2, a third BUFx4 in each
group) and from a spare group beside the array's slot registers. The released bases keep their spare mix.

The released ECO of release 1.2 keeps its layout, and with it 13 max-slew faults in the layout stage's own report,
of up to 6.95 ps over the 320 ps limit at ``spare_g4_oai0/B`` and the loads of ``_12871_``. Sign-off's electrical
check passes on its own extraction (r35, r59), and ``make check-eco-choice`` fails on the layout for these faults.

The placement estimate of a base net that gains a patch input replaces the net's SPEF as a whole. The chooser test
has one case. A chain that cannot close in one group, a worst path with no patch cell, a repeater and a hold refusal
are covered only by the draws.
