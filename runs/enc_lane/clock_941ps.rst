enc_lane clock tree at 941 ps
=============================

Run L5 routed the top with the stock tree and missed the clock limits of the
specification. Every flop of both levels arrived at 598 to 700 ps at SS against 595 ps,
and the spread across both levels was about 135 ps against 100 ps. The tile pins saw
373 to 451 ps. The tree builder had put a trunk of ``BUFx6f`` SLVT buffers from the
corner pin to a root at the centre of all sinks (228 ps) and then balanced the top's
registers against the tile pins plus the tile's Liberty insertion, with 143 delay
buffers.

Hand-built trunk and tile tree (L6)
-----------------------------------

``clock_trunk.tcl`` runs before the tree builder (``PRE_CTS_TCL``). It places a trunk
from the ``clk_core`` pin up the west strip and east along the middle channel to its
centre, one buffer every 100 um or less, with the first buffer at the pin. From the
trunk's end a binary tree of equal branches runs along the channel to the eight
columns, and each leaf buffer drives the north and south tile pins of its column. The
top's registers and clock gates hang from two root buffers. The west root taps the
trunk where it passes the west group (loop delay, stream ports) and the centre root
sits at the trunk's end (filter sum, output stage, core control). The clock is defined
on the two roots while the tree builder runs, so it builds only the top's register
trees, with their gates balanced as usual. ``cts_repair.tcl`` then reads the SDC again
and adds small buffers in front of a root whose registers come early, or a tree stage
in front of the tile branches when a root comes late, until the middle of each range
is within 10 ps of the tile pins plus 218 ps (the mean insertion in the tile's
sign-off).

The first trial used LVT ``BUFx12f`` every 70 um. Each stage took 36 ps at SS, the
port's driving cell took 54 ps into the first buffer 58 um away, and the tile pins
came at 432 ps. Trials of the tree step alone (before repair) gave:

==============================  ==============  =====================
trunk and tile tree             tile pins (SS)  top registers (SS)
==============================  ==============  =====================
LVT, 70 um, one root            432 ps          not balanced
LVT, 70 um, first at the pin    417 ps          645 to 753 ps
SLVT, 70 um                     355 to 359 ps   598 to 705 ps
SLVT, 100 um                    340 to 344 ps   583 to 691 ps
SLVT, 100 um, SLVT tree         340 to 344 ps   547 to 648 ps
==============================  ==============  =====================

With a single root at the centre the top's registers spread over about 100 ps on
their own. The earliest were loop-delay entries near the west root's later position
and the latest the ``clk_core`` reset synchronizer, which the placer had put next to
its port in the corner (648 ps). Two roots and moving the synchronizer into the
channel beside the west group fixed both.

After the tree step of L6 (estimated parasitics, ``make lane-clock LANE_TIMING_STAGE=4_cts``)::

    slow   tile pins            16 pins, 335.9 to 337.3 ps, mean 336.6 ps, spread 1.5 ps
    slow   clk_core registers 1588 pins, 528.9 to 579.4 ps, mean 545.3 ps, spread 50.4 ps
    fast   tile pins            16 pins, 244.0 to 245.4 ps, mean 244.7 ps, spread 1.4 ps
    fast   clk_core registers 1588 pins, 340.5 to 401.6 ps, mean 349.3 ps, spread 61.2 ps

The west root took 16 ``BUFx2`` SLVT delay buffers (257 ps) and the centre root 6.
The tile's registers then sit at about 337 + 206 to 337 + 230 ps, so both levels lie
within 529 to 579 ps at SS on this estimate.

======================  ==============  ==============
figure                  L4              L6
======================  ==============  ==============
tile pins at SS         427 to 502 ps   336 to 337 ps
top registers at SS     646 to 789 ps   529 to 579 ps
setup WNS at SS         +0.2 ps         +0.5 ps
hold WNS (flow)         +15.0 ps        +15.0 ps
hold buffers            not kept        1,469
======================  ==============  ==============

The hold buffers are mostly on the shift paths of the top's 1,720 scan flops, which
the flow times with ``scan_en`` free.

Routed clock (L7)
-----------------

The routed top (L7, ``6_final.v`` with the flow's extracted ``6_final.spef``) was timed
flat with every tile's netlist and its sign-off SPEF (``scripts/flat_timing.sh skew``,
SS, late rising arrival at every ``clk_core`` register, 29,668 pins)::

    group                     count      min      max     mean   spread
    top                        1588    499.3    556.5    521.8     57.2
    g_tile[0].u_tile           1755    508.7    534.6    525.2     25.8
    g_tile[5].u_tile           1755    480.0    505.8    496.4     25.8
    all                       29668    480.0    556.5    510.0     76.6
    CLOCK SKEW PASS slow, 29668 registers, insertion 480.0 to 556.5 ps (limit 595),
    mean 510.0 ps, spread 76.6 ps (limit 100)

Both limits of the specification are met on the routed top, with 38 ps to spare on
insertion and 23 ps on spread. The tiles of columns 4 to 7 come about 28 ps earlier than
those of columns 0 to 3. The two branches of the tile tree are equal in the placement,
so the difference comes from their routing, and it is the first thing to even out if the
spread must shrink.

======================  ==============  ==============
figure                  L5 (stock)      L7 (hand-built)
======================  ==============  ==============
insertion, every flop   598 to 700 ps   480 to 557 ps
spread, both levels     about 135 ps    76.6 ps
======================  ==============  ==============

``enc_lane_clock.png`` shows the clock nets of L7 from the flow's final report: the trunk
from the pin in the lower-left corner up the west strip and along the middle channel,
the tile tree to the column pairs, the two register trees and the ``pclk`` tree down
the centre gap to the APB pins.
