===============================
r10: port buffers kept
===============================

The sign-off layout, timing and deck checks on the final layout of r09 (``signoff run --only
logic,layout,decks,timing``) passed everything but one item::

    FAIL  electrical   12 of 13 items passed, 230 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

``buffer_ports`` had put a buffer on ``rst_n``, and the setup repair of the placement stage took it out again, since
the reset path has slack to spare. A scan of the placed databases of the four r09 draws found ``rst_n`` without its
buffer on seeds 1 and 2, and ``ptw_rsp_data[87]`` and ``[89]`` with a second load beside the buffer on seeds 3 and 4.
The placement stage now keeps every port buffer (``set_dont_touch`` on the 531 buffers right after ``buffer_ports``),
and later stages leave them.

The same four seeds were run again (``build/r10/seedN``). Errors are stage WNS less sign-off WNS in ps:

===== ========== ========== ============ ========== ========= ========= =========
Seed  Placement  Clock tree Global route Route      Sign-off  Hold (FF) Cell area
===== ========== ========== ============ ========== ========= ========= =========
1     +25.9      +12.1      -15.9        -1.6       120.4 ps  19.7 ps   7,779
2     +9.0       -14.7      +4.2         -10.9      131.3 ps  18.9 ps   7,911
3     +31.5      +3.5       -10.7        -9.2       105.3 ps  22.4 ps   7,747
4     +42.0      +13.7      -6.1         -14.4      105.0 ps  21.6 ps   7,761
===== ========== ========== ============ ========== ========= ========= =========

Over seeds 2 to 4 the placement errors spread by 33.0 ps and the clock-tree errors by 28.4 ps, over the 25 ps limit,
although seed 1 would land within 11.7 ps of such a table. The placement figure itself stayed within 10 ps (136.8 to
147.0 ps) over the four seeds, and the spread came from the sign-off WNS, 105.0 to 131.3 ps. The layouts now left
global route 15 to 56 ps above the 80 ps target, because sizing all cells together overshoots it by a different
amount on each layout, and r11 gives that slack back.
