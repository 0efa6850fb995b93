=========================================
r31: stage margins of the base with spares
=========================================

The base flow of release 1.2 places spare cells after global placement, so the stage margins were derived again
from three other draws of that flow. Each draw is ``make layout BUILD=build/r31/seedN PLACE_SEED=N THREADS=8`` at
commit ``1292074`` (the spares stage), timed by ``signoff run signoff/stlb_base.toml --only slack -D
layout=build/r31/seedN``. ``make calibrate-stage-margin`` then wrote the table that ``make stage-margin-table``
committed.

==========  ===============  ==========  ==========  =========  ==============  =====
Draw        Sign-off setup   Placement   Tree        Global     Detailed route  ECO
==========  ===============  ==========  ==========  =========  ==============  =====
seed 2      +150.4 ps        33.5        2.0         -5.5       -9.7            -9.7
seed 3      +145.6 ps        49.8        7.0         -5.3       -13.9           -13.9
seed 4      +146.8 ps        40.0        12.2        -9.2       -6.9            -6.9
margin                       41.1        7.1         -6.7       -10.2           -10.2
spread                       16.3        10.2        3.9        7.0             7.0
==========  ===============  ==========  ==========  =========  ==============  =====

The errors are each stage's setup WNS less the sign-off WNS, in ps. Hold at FF was +14.6, +19.9 and +19.6 ps, and
the cell area 8,104.6 to 8,170.1 um\ :sup:`2`. Against the draws of release 1.1 (r27) the placement spread grew
from 6.6 to 16.3 ps, because the spares shift legalization and the clock tree as a new draw does. Every spread stays
inside the 25 ps limit.

On the base layout of r32 the check gives, with this table::

    stage_margin: placement       WNS   188.5 ps, margin   41.1 ps, off by   -3.1 ps: PASS
    stage_margin: global_route    WNS   135.4 ps, margin   -6.7 ps, off by   -8.4 ps: PASS
    stage_margin: 5 stages, largest error -8.4 ps (limit 25.0): PASS

The same ECO was applied to the three draws to calibrate a margin for the metal ECO stage. It ran on seed 3, where
sign-off gave +121.1 ps of setup against +145.6 ps on its base, and it stopped on seeds 2 and 4 after detailed
routing, when it traced the scan chains again::

    Error: metal_eco.tcl, 453 metal_eco: chain 3 ends at '{l1i_rsp_data[35]} {scan_out[3]}' after 1063 flops

On those draws the end of chain 3 also drives a functional output through a buffer, which the tracer does not
follow. The metal ECO stage therefore has no margin yet, and the stage-margin check of the ECO layout is not run
(r34).
