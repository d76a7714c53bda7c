enc_tile clock tree at 941 ps
=============================

The tile was rebuilt from synthesis with the Booth digit operand register and taken through
``make tile-cts`` on 8 threads. Placed timing with ideal clocks was +27.4 ps at SS (worst
path from ``psum_in`` into the last tap), against -4.4 ps before the RTL change.

Clock gates
-----------

The placer had left several of the 18 gates far from their registers, near the logic that
drives their enables. Before the tree is built, ``clock_gates.tcl`` moves each gate to the
centre of its sinks and legalizes it::

    [INFO FLW-0751] g_group\[1\].u_group/u_psum_gate/u_icg moved 58.9 um to the middle of its 208 registers
    [INFO FLW-0751] u_history/u_history_gate/u_icg moved 66.1 um to the middle of its 160 registers

The tree builder treats the gates as macro sinks of the root tree and builds a tree of its
own below each gate. The 56 ungated registers get delay buffers to match.

Buffer choice
-------------

Each variant was built on the same placed database in a session with the slow corner
alone, and read with placement parasitics before any repair. Insertion is the mean of early
and late arrival at the register clock pins, as the port budgets use it.

==========================================  =============  ======  =======  ==============
tree                                        insertion, ps  mean    buffers  setup before
                                                                            repair, ps
==========================================  =============  ======  =======  ==============
BUFx12 (first run)                          236.0 to 281.9 259.6   256      -92.7
BUFx12, clusters of 30 within 40 um         236.0 to 274.7 257.4   210      -91.2
BUFx12, one cluster for all gates           251.5 to 306.0 265.2   248      -110.5
BUFx24                                      245.5 to 276.7 265.9   227      -96.4
BUFx16f                                     224.2 to 250.1 240.1   228      -85.5
BUFx16f, clusters of 40 within 60 um        224.2 to 249.1 239.7   206      -84.8
==========================================  =============  ======  =======  ==============

The last line was kept. Insertion stays about 40 ps above the 200 ps aimed at, because every
gated register is seven stages from the port: the port itself (31 to 37 ps behind the SDC's
BUFx2 driver), three levels of the root tree, the gate and three levels below it. More
clustering or a stronger buffer did not remove a level.

Result
------

Setup and hold were repaired at both corners after the SDC was read again with the built
tree (hold margin 10 ps). Most hold buffers sit on scan paths, which the flow times with
``scan_en`` free.

=====================================  ==============================
figure                                 after ``tile-cts``
=====================================  ==============================
worst setup slack (SS, placement RC)   +9.4 ps
worst hold slack (SS and FF)           +9.9 ps
hold buffers                           599
cells                                  29,590
cell area                              3,620.9 um2
utilization                            59.2%
insertion at SS                        225.0 to 249.1 ps, mean 239.7
insertion at TT                        162.9 to 182.3 ps, mean 174.5
insertion at FF                        129.3 to 146.2 ps, mean 139.1
worst clock pin slew SS / TT / FF      41.5 / 34.1 / 31.4 ps
gate clock pins reached at SS          142.9 to 193.3 ps
=====================================  ==============================

The clock figures come from ``make tile-clock``, which loads one corner a session, with
placement parasitics. After routing, sign-off measured a mean arrival of 218.1 ps at SS and
129.9 ps at FF with extracted parasitics.

Not checked
-----------

Clock gates with larger drive (the RTL instantiates ICGx2) and a hand-built root tree were
not tried.
