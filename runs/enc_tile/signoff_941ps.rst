enc_tile sign-off at 941 ps
===========================

Both runs were ``signoff run signoff/enc_tile.toml -j 8 --out build/signoff/enc_tile_full``
on the routed tile. Every check but ``record`` passed on the second run.

First run
---------

Routing, DRC, LVS and electrical failed::

    fail rules/Min_Area/M2: 6859 in .../routing/violations.txt: clknet_0_g_group[0].u_group/coef_clk at 10.881 67.383 um ...
    fail rules/Corner_Spacing/M3: 1646 in .../routing/violations.txt ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 12057 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1] ...

The ECO stage had extracted parasitics in its own session and then written its database,
which lost the router's patches. Extraction now runs in a session of its own
(``extract.tcl``), which writes only the SPEF, and the ECO reads that SPEF into a fresh
copy of the routed database.

Scan stitching after placement connects each ``scan_out`` to the QN of the last flop of its
chain, past the port buffers that the flow had added. The ECO now puts a BUFx2 in front of
every output that logic drives directly, 2 um inside the pin, and routes the 37 nets on
new or moved cells again (570 s, from 226 violations to none in four passes).

Second run
----------

==================================  =================  =================
figure                              first run          second run
==================================  =================  =================
router violations                   9,450              0
DRC violations (kit rules)          12,964             0
LVS                                 2 shapes missing   pass
ports without a buffer              8                  0
setup slack SS / TT / FF            +11.2 / +58.8 /    +11.4 / +58.8 /
                                    +81.4 ps           +81.6 ps
hold slack SS / TT / FF             +27.2 / +11.0 /    +27.7 / +11.0 /
                                    +3.1 ps            +3.5 ps
clock latency at SS / FF            217.9 / 129.8 ps   218.1 / 129.9 ps
clock skew                          24.6 ps            24.0 ps
clock slew at TT                    45.2 ps            45.2 ps
placed cells                        28,274             28,282
cell area                           3,584.6 um2        3,585.2 um2
utilization                         59.3%              59.3%
power (workload, TT)                9.06 mW            9.06 mW
static drop                         0.23% (1.58 mV)    0.23% (1.58 mV)
==================================  =================  =================

The worst setup path runs from the configuration register ``step2[1]``, on the ungated
branch of the tree, into the coefficient accumulate of a tap, whose gated branch is
reached about 50 ps earlier::

    step2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                              0.2402 ^
    g_group[2].u_group/g_tap[3].u_tap/coef[8]$_SDFFE_PP0P_/D               1.0661 ^
    g_group[2].u_group/g_tap[3].u_tap/coef[8]$_SDFFE_PP0P_/CLK             1.1300 ^
                                                          0.0114   slack (MET)

The worst hold path at FF enters at ``psum_in[24]`` with the SDC's minimum input delay of
zero and ends at the last tap's partial sum. Paths inside the tile have 8.8 ps or more::

    psum_in[24] (in)                                                       0.1197 ^
    g_group[3].u_group/g_tap[7].u_tap/psum[24]$_SDFF_PP0_/D                0.1700 v
                                                          0.0035   slack (MET)

Not checked
-----------

The ``record`` check ended in ERROR, because ``runs/signoff.csv`` has no row for the tile
yet. The DRC deck ran on 36 of the die's 78 windows, and a second draw (``--only drc --seed 2``)
was clean as well. LVS on ASAP7 traces metal to the
cell pins and extracts no devices. Equivalence and RTL comparison held ``scan_en`` low,
and the scan chains were not flushed.

Third run (T8)
--------------

The tile was rebuilt from a clean checkout with one change. The ECO after routing now
repairs hold whenever the extracted slack is under 8 ps, with a margin of 10 ps,
because flat timing of the lane reads hold inside a block a few picoseconds worse than
the block alone. The extracted routed tile read hold +6.4 ps at FF before the ECO,
which inserted 16 hold buffers and routed them clean. ``signoff run
signoff/enc_tile.toml -j 4 --out build/signoff/enc_tile_record`` then passed every
check (SIGNOFF PASS).

==================================  =================  =================
figure                              T7                 T8
==================================  =================  =================
setup slack SS                      +11.4 ps           +10.7 ps
hold slack FF                       +3.5 ps            +8.9 ps
clock insertion (mean) / skew SS    218 / 24 ps        218 / 24 ps
power at TT                         9.06 mW            9.06 mW
IR drop                             0.23%              0.23%
cells (placed)                      28,282             28,298
==================================  =================  =================
