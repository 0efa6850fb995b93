==============================================
r58: whole sign-off of the worst ECO draws
==============================================

The worst draw of each tile under the slack choice in r57 was signed off in full, with the ``[frozen]`` check
against its own base (``base_layers``, ``pins`` and ``outline`` kept) and ``--record``, one run at a time, at commit
``00505bb`` for the layouts::

    signoff run signoff/stlb_eco_draw.toml -D layout=build/eco26/b800_s2 -D release=build/eco26/b800_s2_slack --record --out build/signoff/r58_b800_s2
    signoff run signoff/stlb_1ghz_eco.toml -D layout=build/eco26/g1_s1 -D release=build/eco26/g1_s1_slack --record --out build/signoff/r58_g1_s1
    signoff run signoff/stlb_compact_eco.toml -D layout=build/eco26/c_s3 -D release=build/eco26/c_s3_slack --record --out build/signoff/r58_c_s3

The first run of the 800 MHz draw, without ``--record``, passed 29 checks and failed only the record check, because
``runs/signoff.csv`` had no row for the new configuration. A later pair of runs stopped when the disk filled. The
first whole run of the 1 GHz draw failed the power, IR and goal checks, because ``signoff/stlb_1ghz_eco.toml`` named
``eco/design.json``, whose workload runs the core clock at 1.25 ns, and the grade signs off at 1 ns. The configuration
now names ``grade_1ghz/design.json`` (commit ``00afe7e``), as the grade's own does, and the run was made again. The
runs with ``--record`` wrote the rows for the three configurations into ``runs/signoff.csv``.

==========  ==================================  ========  ========  ======  ===============
Draw        Verdict                             Setup     Hold      Nets    Frozen
==========  ==================================  ========  ========  ======  ===============
b800_s2     SIGNOFF PASS, 29 passed             +135.2    +14.5     61      0 changes
g1_s1       SIGNOFF PASS, 29 passed             +48.8     +15.4     48      0 changes
c_s3        SIGNOFF FAIL, 28 passed, failed:    +8.8      +16.6     69      0 changes
            electrical
==========  ==================================  ========  ========  ======  ===============

Setup is at SS in the functional mode and hold at FF, in ps. Nets is the number that ``[frozen]`` counts as
rerouted. Each ECO added and removed one cell, the renamed spare flop, and moved or resized none.

The compact seed 3 draw fails the electrical check on three pins over the 320 ps slew limit::

    fail slew/func/SS: 3 pins over; worst spare_g1_nor2/B 0.4356 ns (at most 0.32), spare_g7_oai0/A2 0.4348 ns (at most 0.32)

This is the miss of r57: the change's loads lie more than 300 um from its inputs on that placement, and the x1
spares drive long wires (``doc/metal_eco.rst``, *Limitations*).

Worst paths
===========

The worst setup path of each draw at SS, in ps. The sign-off reports give one delay for each cell with the wire that
it drives.

==============================  ============  ============  ============
Part                            b800_s2       g1_s1         c_s3
==============================  ============  ============  ============
Launch clock                    417.7         431.3         382.2
Clock to output                 88.9          71.3          100.1
Cells and wire                  934.2 (25)    760.9 (23)    1047.1 (14)
Uncertainty                     30.0          30.0          30.0
Reconvergence                   -23.3         -23.8         -23.3
Setup                           32.7          32.7          33.2
Slack                           +135.2        +48.8         +8.8
==============================  ============  ============  ============

On b800_s2 the worst path runs from ``u_array/slot_written_q[0]`` to ``u_array/set_group[16].lru_q[0][1]/D`` through
base logic only. Its launching net feeds a patch input, which adds load. On c_s3 it runs through the patch, from
``u_lookup/s3_word_q[127]`` to ``u_array/slot_written_q[0]/D``. On g1_s1 it runs from ``u_array/slot_valid_q[0]`` to
``u_array/set_group[25].lru_q[4][1]/D`` through base logic, and its launching net feeds a patch input.

The worst hold path of every draw ends at a scan input (SI) and is a hop of a scan chain, the worst hold path of the
shift mode, which the functional mode times as well. The worst hold path that ends at a data input is named beside
it:

==========  ==================================================  ========  ==================================  ========
Draw        Worst hold, a scan hop (shift mode)                 Slack     Worst functional data hold          Slack
==========  ==================================================  ========  ==================================  ========
b800_s2     ``u_predictor/last_vpn_q[1][23]`` to                +14.5     ``apb_paddr[9]`` to                 +25.7
            ``u_missq/entry_store[1].translation_q[14]/SI``               ``u_apb/hold_address_q[9]/D``
g1_s1       ``u_missq/s3_translation_q[27]`` to                 +15.4     ``u_walk/hold_data_q[84]`` to       +17.5
            ``u_missq/entry_store[4].translation_q[30]/SI``               ``u_pfq/fill_word_q[31]/D``
c_s3        ``u_missq/entry_store[0].translation_q[76]`` to     +16.6     ``apb_pwdata[1]`` to                +25.6
            ``u_missq/entry_store[3].translation_q[77]/SI``               ``u_apb/hold_write_data_q[1]/D``
==========  ==================================================  ========  ==================================  ========

The second whole run of the 1 GHz draw, with the grade's design file, gave SIGNOFF PASS with 29 checks. Its first run,
on the wrong design file, had passed 26 checks and failed only power, IR and goals on the workload period.
