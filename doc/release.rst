=========================
Fogbow-STLB release 1.0
=========================

Release 1.0 is the routed ``stlb`` block of the frozen RTL (commit ``ea4ce9a``) at the default prefetch queue depth of
18, built by the flow of commit ``767b23b`` and signed off by run r12.

Delivered
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and SRAM models
     - ``rtl/``, ``models/``
   * - Testbench and reference model
     - ``tb/``
   * - Specification, interface, design review, integration guide
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``, ``doc/integration.rst``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/stlb.sdc``
   * - Flow from synthesis to GDS and hand-off views
     - ``flow/``, ``tools/``, ``Makefile``
   * - LEF and Liberty models at SS, TT and FF
     - ``views/``, committed, and compared with fresh ones by every sign-off run
   * - GDS, routed netlists, SPEF, SDC of each mode
     - built by ``make handoff`` into ``build/stlb/handoff``, not committed
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Run records
     - ``runs/``

What was run
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What was run
   * - r12
     - ``make signoff SIGNOFF_ARGS=--record``: the layout, the hand-off views, the whole sign-off run (SIGNOFF PASS,
       29 checks passed, ``runs/signoff.csv`` written) and the own checks (scan shift, four-state reset, SLVT share,
       idle power, RC correlation, stage margins, floorplan plan, outline table, hand-off views), all passing
   * - r13
     - The same from a clean checkout of commit ``57c66ca`` with ``SIGNOFF_ARGS=--release`` (SIGNOFF PASS, 30 checks
       passed, the record compared), and ``make handoff``. The layout, every figure and the views equalled r12's; the
       GDS differed only in its dates.
   * - CI
     - ``.ci/run`` from a clean clone with an empty home folder: the function checks (design, bench, coverage,
       mutants), the flow through placement with the floorplan check and its bad case, equivalence of the placed
       netlist, the early sign-off, the four-state reset check and the mutant proofs, in 565 s
   * - r05 to r11
     - Draws of the flow with four placer seeds each, timed by the sign-off slack check, which set the estimates,
       the repair targets and the stage margins

The sign-off command reported ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` as not applicable in r12,
each with its own reason, which ``runs/r12-signoff.rst`` quotes.

What was not run
================

- No gate-level test of the scan capture and no fault coverage. The sign-off command reports ``faults`` as not
  applicable (see r12), and the own scan check shifts patterns through the chains only.
- No timing of the block inside a chip top. A top read hold 4 to 6 ps worse inside a block than alone on this kit,
  and the block keeps 19.2 ps at FF.
- No SRAM layout, because the kit has none, so the SRAM cells are empty in the GDS and the decks do not see them.

Known limitations
=================

- The SRAM timing and power views are typical only. Paths through the SRAMs are timed with a 10% derate each way, and
  macro power and the IR drop under the macros are estimates.
- The sign-off DRC on ASAP7 checks a sample of the layout's windows, 59 of the die's 294 windows in r12, and other windows are not checked.
- The flow's own extraction reads about 8% more wire capacitance than the sign-off extraction, so the flow's route
  and ECO figures lie about 9 ps below sign-off. The stage margins carry that difference.
- The stage margins rest on three draws of the flow (r09). The clock-tree stage has the widest spread, 23.3 ps against
  the 25 ps limit.
- The equivalence check that CI runs on the placed netlist takes the payload registers that no reset sets as chosen
  after reset and unknown RTL bits as free, which says less than a strict proof. The sign-off command's own checks
  of the final netlist are not relaxed.
- The Liberty models are written with the router's timing of joint switching at gate inputs turned off, as the
  sign-off timer has it. The router's own timing of the block keeps it, which reads hold at some inputs up to 24 ps
  more pessimistic than the models.
- The timing models cannot hold the delay bound of ``rst_n`` and ``presetn``, which the chip constraints must state
  again.
- Mutant 19 of the sign-off's draw survives the testbench. The equivalence checker proves the mutated prefetch queue
  equal to the original from reset (``make mutant-equiv``), on that module alone and with reads past the end of the
  queue fixed alike in both copies. Mutant 99 is caught only in scan mode, because only there can a core reset last
  one cycle.
- The sign-off RTL check proved 27,147 of 27,150 compare points and took 3 (``u_apb.rdata_q[17]``,
  ``u_apb.rdata_q[18]`` and ``u_pfq.s3_fill_match_q``) from 20,000 random cycles.
