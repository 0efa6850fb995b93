==================================================
r32: sign-off of the base layout with spare cells
==================================================

The base of release 1.2 is the RTL of release 1.1 (``7df0c6b``) built by one pass of the flow with the spares stage
after global placement. ``make signoff-base SIGNOFF_ARGS=--record`` built it from the committed files of
``1292074`` and ran ``signoff run signoff/stlb_base.toml`` with the testbench of release 1.1 (the bench define
``STLB_RELEASE_1_1``), then the own checks on the base::

    SIGNOFF PASS stlb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stage-margin check of that run read the table of release 1.1, whose file lacked the new columns, and failed to
parse it. With the table of r31 it passed, and ``make check-plan`` and ``make check-outline``, which the failure had
stopped, were run after it (build/checks/base). A second build from scratch gave the same DEF.

Base DEF SHA-256: ``b87ed4586b80fbcc760c62b4d7cc7c64cdb5e516bb29817617549fb3efd6c619`` (``eco/base.sha256``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (r32)
     - Release 1.1 (r28)
   * - Setup slack at SS
     - +150.5 ps
     - +153.5 ps
   * - Hold slack at FF
     - +18.4 ps
     - +16.5 ps
   * - Standard-cell power (goal 9.79 mW)
     - 7.615 mW
     - 7.253 mW
   * - Port skew
     - 21.7 ps
     - 27.7 ps
   * - IR drop, worst rail
     - 1.60%
     - 1.51%
   * - SLVT share
     - 2.58%
     - 2.46%
   * - Idle power of full load
     - 8.5%
     - 8.7%
   * - Correlation, mean and within 60 ps
     - 13.7 ps, 99.2%
     - 10.7 ps, 100%
   * - Stage margin, largest error
     - 8.4 ps
     - 20.0 ps
   * - Placed cells, cell area
     - 60,457, 8,224.5 um\ :sup:`2`
     - 58,173, 7,995.5 um\ :sup:`2`
   * - Mutants, all and control
     - 96.7%, 100%
     - 93.3%, 95%
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%

The outline, the pins and the macro places are those of release 1.1. Scan shift passed on all nine chains with 8,582
flops, and the plan check counts the 48 unclocked spare flops out of its scan rules.

Spare cells
===========

There are 24 groups of 21 cells, 504 in all, which is 1.01% of the 50,034 cells at placement and 0.83% of the
60,457 cells at the end. Every spare survived the flow unchanged: none was removed or resized, the largest move was
0.92 um in legalization, every gate and tie kept ``dont_touch``, and no spare flop is in a chain
(``make spare-report``).

=======  =====================  =====
Type     Cell                   Count
=======  =====================  =====
inv      INVx1_ASAP7_75t_R      96
nand     NAND2x1_ASAP7_75t_R    72
nor      NOR2x1_ASAP7_75t_R     72
aoi      AOI21x1_ASAP7_75t_R    48
oai      OAI21x1_ASAP7_75t_R    48
xor      XOR2x2_ASAP7_75t_R     24
buf      BUFx4_ASAP7_75t_R      48
sdff     SDFHx1_ASAP7_75t_R     48
tiehi    TIEHIx1_ASAP7_75t_R    24
tielo    TIELOx1_ASAP7_75t_R    24
=======  =====================  =====

The core was cut into 13 rows and 20 columns of bins. 178 bins touch a macro with its halo and 3 lie above a density
of 0.64, which leaves 79. Half the groups were spread two to each of the six row bands, and the rest follow each
band's share of control cells (cells of ``u_regs``, ``u_lookup``, ``u_missq``, ``u_pfq``, ``u_walk`` and ``u_apb``
outside registers of 32 bits or more). A chosen bin holds 231 control cells on average, against 145 for a free bin.

==========================  ======  =====
Region                      Groups  Cells
==========================  ======  =====
bands 0 to 2 (south)        9       189
bands 3 to 5 (north)        15      315
bins mostly ``u_missq``     11      231
bins mostly ``u_pfq``       9       189
bins mostly ``u_regs``      2       42
bins mostly ``u_array``     2       42
==========================  ======  =====

The compare channel west of the buffer gets no group, because every bin there touches a halo. The east part of the
core, where the queues sit, gets most.

.. image:: r32-spares.png

Power of the spares
-------------------

The spares switch nothing, so they add leakage alone: 0.066 uW at TT (``make spare-power``, vectorless), 0.22% of
the standard cells' leakage of 30.2 uW. The standard-cell power of the sign-off workload rose from 7.253 mW (r28) to
7.615 mW. The spares do not explain that rise. The clock tree of this draw has 1,201 buffers against 904 in r28,
within the range of 859 to 1,227 that draws of release 1.1 gave.
