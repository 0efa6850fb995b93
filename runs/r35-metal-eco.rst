======================================================
r35: metal ECO of release 1.2, its draws and sign-off
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran the committed ECO stage of ``35ac34f`` on the base of r32 (DEF
``b87ed458...``, which matched ``eco/base.sha256``) and judged the ECO layout (DEF ``e7822a38...``) with
``signoff/stlb.toml``. A first pass of the same command ended with every check passing except those that the r34
rows of ``signoff/pending`` still held open, the views check (``views/`` held release 1.1's) and the stage margin,
whose table had no metal ECO stage. The views were rebuilt with ``make views``, the pending rows removed, the
stage margins calibrated again on three draws with the ECO applied, and the second pass, which is this run, gave::

    SIGNOFF PASS stlb: 31 passed; not applicable: antenna, levels, record
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  frozen       3 of 3 items passed, 286 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 1056 s
    PASS  faults       9 of 9 items passed, 593 s

The command exited 0, with every own check passing beside it (``make checks check-plan check-outline check-views
check-base-layers``). ``runs/signoff.csv`` now holds the figures of this layout under ``stlb``.

Patch
=====

The search compared 18,575 points of the base netlist and of the release 1.2 netlist. It needed three rounds: the
proof of the 4,460 points near the change found four registers different after the first round (the valid,
written and age bits of promotion slot 0) and one after the second, and its counterexamples joined the patterns
until the proof found none. The patch moves 32 loads from five base nets onto patch nets and maps 19 gates, the new
register and two buffers onto spares.

========  =====================  ====  ====  ====
Type      Cell                   Free  Used  Left
========  =====================  ====  ====  ====
inv       INVx1_ASAP7_75t_R      96    7     89
nand      NAND2x1_ASAP7_75t_R    72    2     70
nor       NOR2x1_ASAP7_75t_R     72    5     67
aoi       AOI21x1_ASAP7_75t_R    48    2     46
oai       OAI21x1_ASAP7_75t_R    48    3     45
xor       XOR2x2_ASAP7_75t_R     24    0     24
buf       BUFx4_ASAP7_75t_R      48    2     46
sdff      SDFHx1_ASAP7_75t_R     48    1     47
========  =====================  ====  ====  ====

"Free" counts the spares that an ECO can use, 456 of the 504 cells, because the 48 tie cells are left out. The flip-flop ``spare_g3_sdff0`` became ``u_regs/promote_enable_q``. It is clocked from
``clknet_leaf_94__05857_``, the leaf of its register group, and stitched into chain 3, which now holds 1,063
flops. The two spare buffers drive the 11 clock-gate enables of each of the two wide patch nets.

``[frozen]`` found base layers, pins and outline unchanged, with ``nets_rerouted = 55`` (the stage rerouted 54;
the sign-off count adds the net of the renamed flip-flop), ``cells_added = 1`` and ``cells_removed = 1`` for that
rename, and no cell moved or resized. ``make check-base-layers`` found every layer below M1 unchanged against the
base GDS.

=====================================  ==============  ==============
Timing (flow extraction)               Before the ECO  After the ECO
=====================================  ==============  ==============
Setup WNS at SS                        +134.2 ps       +121.2 ps
Hold WNS at FF                         +19.8 ps        +19.8 ps
Setup through the patch                +306.1 ps       +162.1 ps
Hold through the patch                 +64.6 ps        +32.9 ps
Setup at sign-off (SS)                 +150.5 ps       +136.1 ps
Hold at sign-off (FF)                  +18.4 ps        +18.4 ps
=====================================  ==============  ==============

The "before" figures through the patch are those of the paths through the moved loads, and the "before" sign-off
figures those of the base (r32). The worst setup path after the ECO starts at ``slot_written_q[0]``, which the
patch reads. Its output net gained the patch inputs, so the flop's clock-to-output grew to 92 ps with a 70 ps slew,
and the path into the LRU bits of the set groups lost 13 ps. It does not pass through a patch cell.

.. image:: r35-eco.png

The patch cells are labelled and the rerouted nets drawn over the block (``make eco-image``).

Sign-off figures
================

==================================  =============  ===============
Figure                              Base (r32)     ECO layout (r35)
==================================  =============  ===============
Setup slack at SS                   +150.5 ps      +136.1 ps
Hold slack at FF                    +18.4 ps       +18.4 ps
Standard-cell power (goal 9.79)     7.615 mW       7.617 mW
Port skew                           21.7 ps        21.6 ps
IR drop                             1.60%          1.60%
SLVT share (own check)              2.58%          2.58%
Idle power (own check)              8.5%           8.5%
Correlation (own check)             13.7 ps        9.5 ps, 99.7% within 60 ps
Mutants                             96.7%, 100%    96.7%, 100%
Coverage, lines and branches        100%, 99.3%    100%, 99.3%
Lookup rate                         100%           100%
==================================  =============  ===============

The scan shift check passed on nine chains with 8,583 flops, the four-state reset check on 199 samples, and the
views check within 3 ps with the views rebuilt from this layout.

Draws
=====

The same ECO ran on the base draws of r31 (placer seeds 2 to 4), each with its own DEF checksum, and
``signoff run signoff/stlb.toml --only slack -D layout=build/r31/seedN -D release=build/r31/seedN_eco`` timed
each result. Every draw found its spares by query, from other groups than the final layout.

=====  ================  =========  ==============  ============  =============
Seed   Nets rerouted     Base (ps)  ECO stage (ps)  ECO (ps)      ECO cost (ps)
=====  ================  =========  ==============  ============  =============
2      56                150.4      111.3           126.2         24.2
3      58                145.6      110.1           118.1         27.5
4      58                146.8      9.2             34.6          112.2
final  54                150.5      121.2           136.1         14.4
=====  ================  =========  ==============  ============  =============

Setup stays positive on every draw, but seed 4 loses 112 ps. Its patch chain of ``NAND2x1``, two ``NOR2x1`` and
an ``INVx1`` lies in four spare groups, and each x1 gate drives 10 to 16 fF at up to 219 ps of slew. The stage
takes each spare nearest the pins of its own nets and does not weigh the chain's slack, so the cost of the ECO
depends on where the draw left the changed logic. This is a weakness of the stage, listed in ``doc/release.rst``.

The stage margins were calibrated again from these draws (``make calibrate-stage-margin``, ``make
stage-margin-table``). The base flow's stages are judged against each draw's base sign-off, and the metal ECO stage
against its ECO sign-off, because the base is built before the ECO is known. Measured against the ECO's sign-off,
the base stages would spread by 84 to 98 ps across the draws, which seed 4's loss alone makes. The metal ECO stage
spreads by 17.4 ps (errors -25.4 to -8.0 ps).

.. include:: ../doc/flow_tables.rst

Not run or not covered
======================

DRC ran on the 59 windows of the default draw, and the windows that hold rerouted nets are counted in r36.
Power with ``PROMOTE_EN`` at 0 is r37. The release run from a clean checkout is a run of its own.
