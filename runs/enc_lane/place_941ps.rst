enc_lane placed at 941 ps
=========================

The top was synthesized with the 16 tiles as macros (``make lane-place``, 4 threads),
its tile views written from the placed tile one corner a session, and its own cells
placed in the middle channel and the strips. Timing is read at SS and FF with the 5%
derates and the uncertainty of the specification, ideal clocks (``make lane-timing``).

Floorplan
---------

``flow/enc_lane/outline.tcl`` derives the outline from the tile LEF (50.760 x 122.040
um, the tile rebuilt with the Booth operand register). Columns are pitched at the tile width plus 10 um rounded up to the 0.432 um
grid, rows are placed 4.32 um from the die edges with a 20 um middle channel, and the
strips are 15 um wide.

==========================  ==================
figure                      value
==========================  ==================
die                         507.276 x 273.240 um
aspect                      1.86
channel between tiles       10.152 um (limit 12)
middle channel              20.520 um
top cells after synthesis   8,418
==========================  ==================

``make lane-check`` passed every floorplan rule, including every tile pin on the top's
tracks in both orientations.

First run (L1)
--------------

The first placement missed by 97.7 ps. Every path of the worst five ran from the
configuration image through the 16-deep effective-enable chain into a tile's
``cfg_enable``::

    u_core_ctrl.image_enable[0]$_SDFF_PP1_/QN (DFFHQNx1_ASAP7_75t_SL)        45.2
    _10159_/Y (OR2x2_ASAP7_75t_SL)                                          72.2
    ... 15 AO21 stages ...
    place2190/Y (BUFx6f_ASAP7_75t_SL)                                      733.4
    g_tile[15].u_tile/cfg_enable (enc_tile)                                744.4
    data required time 646.7 (input budget of the tile 550 ps)
    slack -97.7

The chain is static between applies, but the image feeds it directly, so it is a
one-cycle path. The image now holds the effective enables, computed from the register
file as it loads. That path is a bounded crossing (``set_max_delay`` of one
``clk_core`` period) and the behaviour in every cycle is unchanged. Both benches pass.

Second run (L2)
---------------

=======================  ===========  ===========
figure                   L1           L2
=======================  ===========  ===========
setup WNS at SS          -97.7 ps     -2.8 ps
setup TNS at SS          not kept     -4.3 ps
hold WNS at FF (ideal)   -45.4 ps     -56.1 ps
=======================  ===========  ===========

The worst path of L2 runs from ``tile_first[0]`` in the register file to the image's
``cfg_enable[15]`` (a crossing bounded by one period), then come the stage 6 adds of
the filter sum. Hold misses with ideal clocks are left to repair after the clock tree.

Not run
-------

Clock tree, routing and sign-off of the top were not run in this record.
``signoff run signoff/enc_lane.toml --early`` on the placed database passed its lock,
placement (taps), constrained, sdc and exceptions checks.
