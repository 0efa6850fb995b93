======================================
r49: a trial metal ECO on a 1 GHz base
======================================

Review row G6 asks what a metal-only ECO costs the grade, which leaves 60 ps of setup. No ECO has been made on the
grade, so the change of release 1.2 was made in metal on a 1 GHz base of the release 1.1 RTL, as release 1.2 was
made on the 800 MHz base. The base is the grade's flow at commit ``c0c3676`` on the release 1.1 sources
(``make grade-layout GRADE_BUILD=build/g1base GRADE_DESIGN=design.json``), and the ECO is the committed metal ECO
stage on it (``make grade-metal-eco`` with ``ECO_BUILD=build/g1base_eco`` and the base's checksum). Both were timed
with ``signoff run signoff/stlb_1ghz.toml --only slack``. The picture of the patch is ``r49-grade-eco.png``.

The ECO stage found and proved the patch in three rounds, as in r35, and placed it on 14 spares::

    metal_eco: 13 loads of eco_fix1_p behind spare_g4_buf1 (BUFx4_ASAP7_75t_R)
    metal_eco: 40 nets to route
    metal_eco: detailed route left 0 violations
    metal_eco: stage metal_eco setup_wns_ps 32.4 setup_tns_ps 0.0 hold_wns_ps 19.5 ... spares_used 14 nets_rerouted 40

==========================  ==========  ==========
Figure                      Base        After ECO
==========================  ==========  ==========
Setup at SS, flow           +68.1 ps    +32.4 ps
Setup at SS, sign-off       +72.1 ps    +46.8 ps
Hold at FF, sign-off        +15.4 ps    +15.4 ps
Spares used                 0           14 of 456
==========================  ==========  ==========

The ECO cost 25.3 ps of setup at sign-off, inside the 60 ps that the grade keeps. The worst path after it runs from
``s3_word_q`` through the patch to ``slot_written_q[1]``, and its largest step is the NAND2 spare driving 8.6 fF of
new wire with a 148 ps slew, the same cause as the 112 ps draw of release 1.2: the stage picks each spare by the pins
of its own nets, not by the slack of the chain. Only one draw was tried, and no whole sign-off ran on the ECO layout.
