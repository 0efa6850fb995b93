==============================================
r34: metal ECO of release 1.2 and its sign-off
==============================================

The ECO stage (``make metal-eco``) ran on the base of r32 (DEF ``b87ed458...``, which matched
``eco/base.sha256``), and ``make signoff SIGNOFF_ARGS=--record`` then judged its layout with
``signoff/stlb.toml``. Both ran on the working state after ``1292074``, whose ECO scripts were committed later with
changes. The ECO took about a minute at four threads and gave the same DEF twice (``423a4457...``).

Patch
=====

The search compared 18,575 points of the base netlist and of the release 1.2 netlist on 16,414 patterns and found 62
changed: the new register ``u_regs/promote_enable_q``, bit 1 of the APB read data, and the loads of the promotion
slots (set, way, VPN and translation) behind their clock gates. It moved 12 loads from 3 base nets to two patch nets
and mapped the patch onto spares.

========  =====================  ====  ====
Type      Cell                   Used  Left
========  =====================  ====  ====
inv       INVx1_ASAP7_75t_R      2     94
nand      NAND2x1_ASAP7_75t_R    1     71
nor       NOR2x1_ASAP7_75t_R     1     71
aoi       AOI21x1_ASAP7_75t_R    1     47
oai       OAI21x1_ASAP7_75t_R    2     46
xor       XOR2x2_ASAP7_75t_R     0     24
buf       BUFx4_ASAP7_75t_R      0     48
sdff      SDFHx1_ASAP7_75t_R     1     47
========  =====================  ====  ====

The flip-flop ``spare_g3_sdff0`` became ``u_regs/promote_enable_q``. It is clocked from ``clknet_leaf_94__05857_``
and stitched into chain 3, which grew from 1,062 to 1,063 flops. 25 nets were rerouted, which ``[frozen]`` counts
as ``nets_rerouted = 25``, with ``cells_added = 1`` and ``cells_removed = 1`` for the renamed flip-flop, and no cell
moved or resized.

=====================================  ==============  ==============
Timing (flow extraction)               Before the ECO  After the ECO
=====================================  ==============  ==============
Setup WNS at SS                        +134.2 ps       +97.8 ps
Hold WNS at FF                         +19.8 ps        +19.8 ps
Setup through the patch                +383.5 ps       +207.8 ps
Hold through the patch                 +152.9 ps       +59.1 ps
=====================================  ==============  ==============

The "before" figures through the patch are those of the paths through the moved loads.

.. image:: r34-eco.png

Sign-off
========

::

    SIGNOFF FAIL stlb (not signed off): 26 passed; failed: gatesim, equiv, rtl, electrical, faults; not applicable: antenna, levels, record

    fail registers: 136 of 8590 registers' next states differ from the synthesised netlist: u_array.slot_age_q[0][0],
      u_array.slot_age_q[0][1], u_array.slot_age_q[1][0], u_array.slot_age_q[1][1], u_array.slot_buffer_set_q[1][0] and 131 more
    fail final/test=stride,seed=8: ... BENCH FAIL three rounds of hits on four buffer pages with PROMOTE_EN at 0:
      PROMOTIONS moved by 12, model 0
    fail slew/func/SS: 11 pins over; worst u_array/clockgate$_21/ENA 0.4388 ns (at most 0.32)

The patch is incomplete, as review row E3 warned. A promotion needs a good buffer hit, whose parity must match, and
no pattern of the search made one with a free slot, so the valid, written and age bits of the promotion slots
looked unchanged. The patch gated only the slots' clock gates. The slots' valid bits still take the ungated request,
so a slot is allocated with the bit at 0 and the promotion is written. The testbench catches it on the netlist in
three runs, and the sign-off equivalence and RTL checks list the 136 registers. The electrical failure comes from one
patch gate that drives the enables of 11 clock gates across the array with no spare buffer.

Setup at sign-off fell from +150.5 ps (base) to +110.7 ps. The worst path now starts at ``slot_valid_q[0]``, whose
output net gained an input of ``spare_g3_nand0`` in a group far from it (9.7 fF, 128 ps slew), and runs into the
counters. The spares were chosen near the centre of all their nets, which does not weigh the nets with the least
slack.

The faults check failed on two commands of the configuration, not on the checks: the stage-margin case now needs
``RELEASE_LAYOUT=`` and the four-state case must copy the release 1.2 sources again from the faulty RTL. Both are
fixed in the configuration.

Passed on the ECO layout: frozen (base layers, pins, outline), slack (+110.7 ps setup, +18.4 ps hold), routing, DRC,
LVS, power (standard cells 7.617 mW), IR (1.60%), clocks, mutants (96.7%, 100%) and coverage (100%, 99.3%). The own
checks passed for scan shift (nine chains, 8,583 flops), four-state reset, SLVT share (2.58%), idle power (8.5%) and
correlation (9.3 ps, 99.9% within 60 ps). After the run, ``make check-base-layers`` found every layer below M2 unchanged against the base GDS and M2 to M7
with their vias redrawn, and ``make check-plan``, ``make check-outline`` and ``make check-views`` (views built from
the ECO layout, within 0.8 ps) passed. The stage-margin check failed, because the table has no metal ECO stage
and the ECO moved the sign-off WNS by 39.8 ps. ``runs/signoff.csv`` and the views built from this layout are
not committed, because the layout is not signed off.

After r34
=========

The patch search then gained a check that a base net stands in for a new net only where both read the same
inputs, and a proof of the points near the change on a miter of both netlists, whose counterexamples join the
patterns (``doc/metal_eco.rst``). The layout stage adds a spare ``BUFx4`` where a patch net takes more than four
moved loads. On the base (the same DEF as r32) that ECO moves 32 loads from five base nets, uses 22 spares and
reroutes 54 nets. ``signoff run --only equiv,rtl,frozen,slack,routing,antenna,structure`` on a copy of the
configuration passed equiv, rtl, frozen, slack (+136 ps setup, +18 ps hold), routing and structure, and it did the
same on a draw with placer seed 2 (+126 ps, +15 ps). No whole sign-off run has been made on this ECO, so gate-level
simulation, the electrical check, DRC of the rerouted windows, the stage margin of the metal ECO stage and the
release run are still to be run, and ``signoff/pending`` keeps the r34 rows until then.
