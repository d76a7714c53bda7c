enc_lane on the routed tile at 941 ps
======================================

The top now reads the views of the routed tile from ``build/enc_tile/views`` (abstract,
Liberty at SS and FF) and merges ``build/enc_tile/results/6_final.gds`` into its own
GDS. Every stage from synthesis on is a make target that runs again only when the
content of its inputs, the tile views included, has changed (``make lane-final`` runs
the whole chain, ``make lane-clock`` and ``make lane-timing`` report a stage). All runs
used 6 threads. Slack is read at SS and FF with the 5% derates and the uncertainty of
the specification.

Placement on the routed views (L3)
----------------------------------

The tile's views were rewritten once while the top was being placed, so synthesis,
floorplan and placement ran again on the final views. The outline is unchanged
(tile 50.760 x 122.040 um, die 507.276 x 273.240 um).

======================  ============  ============
figure                  L2            L3
======================  ============  ============
tile views              placed tile   routed tile
setup WNS at SS         -2.8 ps       -3.5 ps
setup TNS at SS         -4.3 ps       -3.5 ps
hold WNS at FF (ideal)  -56.1 ps      -4.0 ps
======================  ============  ============

Clock tree (L4)
---------------

The tree is built from ``clk_core`` at the lower-left corner with ``BUFx12f_ASAP7_75t_L``,
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). Repair is skipped
inside the tree step. The hook ``cts_repair.tcl`` sets ``::clock_tree_built``, reads
the SDC again so that the port budgets take the built tree, and repairs setup and hold
at both corners with a hold margin of 15 ps.

Timing after the tree is met, but the tree is far too late. ``make lane-clock`` on
``4_cts.odb``::

    slow   tile pins            16 pins, 427.2 to 501.8 ps, mean 459.1 ps, spread 74.7 ps
    slow   clk_core registers 1588 pins, 645.8 to 789.1 ps, mean 687.7 ps, spread 143.3 ps
    fast   tile pins            16 pins, 282.3 to 329.3 ps, mean 308.6 ps, spread 47.0 ps
    fast   clk_core registers 1588 pins, 409.6 to 517.2 ps, mean 436.1 ps, spread 107.6 ps

With the tile's own insertion of 225.0 to 249.1 ps at SS, the tile's registers sit at
652 to 751 ps and the top's at 646 to 789 ps. Both exceed the 595 ps limit, and the
spread across both levels is 143 ps against 100.

Two causes were found by tracing the tree back from the tile pins.

* The trunk from the pin to the root buffer at the centre of the sinks takes 228 ps.
  ``-repair_clock_nets`` buffers it with five ``BUFx6f_ASAP7_75t_SL`` along the south
  edge and one 124 um hop up to the root (68 ps alone). Sizing these buffers to
  ``BUFx16f`` or ``BUFx24`` LVT made it 28 and 53 ps slower.
* The tree builder balances the registers against the tile pins plus the Liberty
  insertion of the tile (194 to 212 ps at SS). It adds 143 delay buffers, eight in a
  row on some register branches and three on the tile branches.

A trial of the same tree with ``-no_insertion_delay`` put the tile pins at 407 to
517 ps and the top's registers at 417 to 592 ps. That is the floor of this trunk, so
no setting of the tree builder alone reaches 300 ps at the tile pins. A hand-built
trunk is needed (strong buffers placed from the pin to the root and a root nearer
the pin, with ``clock_tree_synthesis -clk_nets`` below it), and it was not built in
this run.

=========================  ==============  ==============
figure                     L4 at SS        L4 at FF
=========================  ==============  ==============
tile pin insertion         427 to 502 ps   282 to 329 ps
tile pin skew              75 ps           47 ps
top register insertion     646 to 789 ps   410 to 517 ps
top register skew          143 ps          108 ps
setup WNS                  +0.2 ps         +204.0 ps
hold WNS                   +34.5 ps        +15.0 ps
=========================  ==============  ==============

The ``pclk`` tree reaches its 136 registers at 287 to 426 ps at SS and 160 to 261 ps
at FF.

Routing and GDS (L5)
--------------------

Global routing on M2 to M7 ended without overflow (218,789 um, 658 clock nets). The
repair after it left setup at -8.7 ps at SS (endpoint TNS -13.4 ps, two endpoints in
``u_filter_sum``) and could not reach the 15 ps hold margin at 18 endpoints, whose
slack stayed positive (+8.2 ps at worst).

=============  =========  =======  ====  =====  =====  ======
layer          M2         M3       M4    M5     M6     M7
=============  =========  =======  ====  =====  =====  ======
usage          10.5%      3.4%     12.3% 2.3%   4.7%   0.01%
=============  =========  =======  ====  =====  =====  ======

Detailed routing is slow on this top. The first pass took 10 minutes on 6 threads
and left 3,585 violations, most of them end-of-line keep-out and spacing on M2, and
the second left 461::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4
    Metal Spacing      117      0     92      0    163      0    159      0
    Short                0      1    296      2     31      1     94      3
    eolKeepOut           0      0    960      0     87      0    157      0

The third pass left 4 and the fourth none. The route ended clean after 5 passes,
with 200,810 um of signal wire and 112,587 vias (the route stage took 45 minutes in
all, global routing and its repair included)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

``make lane-final`` then wrote ``6_final.odb`` and ``6_final.gds`` with the tile's GDS
merged (162 s). The final report read a worst drop of 0.73% with the M8 and M9
resistances set. ``make lane-timing LANE_TIMING_STAGE=6_final`` extracts the routed
top and reads the parasitics at each corner::

    slow setup wns 2.1 ps, tns 0.0 ps
    slow hold wns 10.5 ps, tns 0.0 ps
    fast setup wns 216.7 ps, tns 0.0 ps
    fast hold wns -2.6 ps, tns -14.5 ps

The routed clock (``make lane-clock`` on the same parasitics) is about 50 ps earlier
than the estimate, but still misses the limits::

    slow   tile pins            16 pins, 372.8 to 450.9 ps, mean 406.6 ps, spread 78.1 ps
    slow   clk_core registers 1588 pins, 584.4 to 719.4 ps, mean 631.8 ps, spread 135.0 ps
    fast   tile pins            16 pins, 248.3 to 301.9 ps, mean 276.4 ps, spread 53.7 ps
    fast   clk_core registers 1588 pins, 371.8 to 473.2 ps, mean 401.9 ps, spread 101.4 ps

=======================  ==============  ==============
figure                   L4 (estimate)   L5 (extracted)
=======================  ==============  ==============
setup WNS at SS          +0.2 ps         +2.1 ps
setup TNS at SS          0               0
hold WNS at FF           +15.0 ps        -2.6 ps
hold TNS at FF           0               -14.5 ps
tile pins at SS          427 to 502 ps   373 to 451 ps
top registers at SS      646 to 789 ps   584 to 719 ps
global route overflow    none            none
router violations        not routed      0
design area              100,694 um2     100,733 um2
=======================  ==============  ==============

The hold misses at FF were not repaired. ``runs/enc_lane/enc_lane_final.png`` shows
the routed top (``make lane-picture LANE_PICTURE_STAGE=6_final``).

For the next route, the global-route adjustments (0.65 on M2, 0.5 on M3, 0.15 above,
set in ``PRE_GLOBAL_ROUTE_TCL``) should move wiring off M2 and shorten the router's
passes. This was not tried.

Not run
-------

* The trunk of ``clk_core``, so none of the insertion limits is met (see above).
* Hold repair on the routed top, and timing of its ``shift`` mode.
* The full sign-off run, so the figures above are the flow's own.
* ``make lane-ci`` in its new form, which writes early tile views from the tile's
  global placement.

