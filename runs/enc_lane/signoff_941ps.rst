enc_lane sign-off at 941 ps
===========================

Run L7 is the first top built through every stage with the hand-built clock tree
(``runs/enc_lane/clock_941ps.rst``), the top's scan flops and chains, the extracted
hold ECO and the GDS with the 16 routed tiles merged. The tile under it is T8.

Routing and ECO (L7)
--------------------

Global routing on M2 to M7 ended without overflow (247,586 um) with clock nets held to
M4 and above. Detailed routing took 54 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 5688.
    [INFO DRT-0199]   Number of violations = 865.
    [INFO DRT-0199]   Number of violations = 555.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage extracts the routed top in a session of its own and reads that SPEF at
both corners, which read setup -3.4 ps (a flow-only path from ``scan_en``, which the
flow leaves free, to the SE pins of ``pclk`` flops) and hold -11.9 ps. It put a buffer
behind 12 ports that the scan stitching had tied straight to tile pins and flops, added
48 hold buffers (a few endpoints stayed inside the 10 ps margin, RSZ-0064) and routed
232 nets again. That routing went 848, 371, 367, 14 and 0 violations in 40 minutes.

First full sign-off (L7)
------------------------

``signoff run signoff/enc_lane.toml -j 8 --out build/signoff/enc_lane_full`` took 32
minutes, most of them in DRC (286 of the 1,428 windows). Every check whose row in
``signoff/pending`` read "not run" now passes: placement, size, grid, routing, power,
LVS, DRC (no marker outside the 19 rules that stock blocks break too), corners,
parasitics, slack, macros, gate-level simulation, levels, bench, coverage and mutants.

=====================================  ====================================
figure                                 L7
=====================================  ====================================
setup slack at SS (tile views)         +3.6 ps
hold slack at FF (tile views)          +1.6 ps
power at TT, top and 16 tiles          151.8 mW
VDD drop                               0.78%
VSS drop                               8.77% (limit 2.5%)
die                                    507.276 x 273.240 um, 138,610 um2
cells after synthesis                  8,402 (limit 24,000)
cells of both levels, flat             464,427
=====================================  ====================================

The failures, each with its cause and the fix now committed:

* ``equiv`` and ``rtl``: 128 of 2,016 tile inputs differ from the RTL, all ``scan_in``
  pins of tiles 1 to 15, because the flow stitched the chains through the tiles while the
  RTL tied them to zero. The RTL now joins the tiles' chains in index order, and the flow
  only adds the top's flops behind the last tile. ``rtl`` also leaves 3 of 1,731
  registers undecided (``u_filter_sum.half_sum[25]``, ``half_sum[51]``,
  ``u_core_ctrl.coef_tap[5]``).
* ``crossings``: synthesis merged ``rtop`` into ``rtile[0]``, an equal register, so the
  core-ready crossing started from ``rtile[0]`` and the ``rtop`` entry matched nothing.
  ``synth_keep.tcl`` now keeps ``rtop`` with the tile reset copies.
* ``ir``: the VSS rails of the rows beside the tiles dropped 61 mV at
  (165.7, 127.4) um. The channels' M5 straps stopped at the tiles' PDN halo of 1.08 um,
  exactly where the outer rail of the first row lies, so that rail had no via. The halo
  is now 0.54 um. VDD, whose rails lie further in, dropped 5.4 mV.
* ``electrical``: 67 pins over the slew limit at SS, worst 1.7 ns on the 35 loads of
  the inverted ``test_mode``. The flow held ``test_mode`` constant, so repair never
  buffered it. The flow now leaves ``test_mode`` free as it does ``scan_en``.
* ``clocks``: 29 of 1,724 clock pins over 60 ps of slew at TT, worst 288 ps, all on
  long tree wires to ``pclk`` registers at the south edge and to the core image
  registers. ``cts_repair.tcl`` now gives the loads of a tree net that lie more than
  60 um from its driver a buffer of their own.
* ``structure`` and ``sdc``: ``paddr[1:0]`` are unread and the scan ports had no port
  budget in func mode. Both are now listed in ``signoff/enc_lane.toml``. CI's early
  sign-off of the top then passed ``sdc`` (21 of 21).
* ``record``: ``runs/signoff.csv`` has no row for the top yet.

Own checks on L7
----------------

============================  ========  ==============================================
check                         result    figures
============================  ========  ==============================================
clock insertion and skew      PASS      480.0 to 556.5 ps, spread 76.6 ps
flat timing, SS               FAIL      setup -25.6 ps, 2 endpoints; hold +22.4 ps
flat timing, FF               PASS      hold +1.6 ps
power ratios                  PASS      idle 1.5%, partial 12.4% of full load
disabled-tile toggles         PASS      0 toggles on 5,376 multiplier inputs
gating and SLVT share         PASS      96.7% gated, 0.4% SLVT (464,427 cells)
scan shift                    PASS      9 of 9 chains, 29,800 cells, 7,470 shifts
============================  ========  ==============================================

Flat timing and clock skew read the top's ``6_final.v`` with the flow's extracted
SPEF and each tile's sign-off netlist and SPEF. The two setup misses end on the clock
gate enable of ``u_dsym_gate`` in tiles 6 and 7, from ``spine_dsym_valid[0]``, which
the placer put in the west group 300 um away::

    Endpoint: g_tile[7].u_tile/u_dsym_gate/u_icg
              (rising clock gating-check end-point clocked by clk_core)
         5   65.1   36.0   35.8  758.7 ^ place3956/Y (BUFx6f_ASAP7_75t_L)
         1    0.8   43.6  146.6 1193.2 ^ g_tile[7].u_tile/hold1676/Y (BUFx2_ASAP7_75t_R)
                                 -25.6   slack (VIOLATED)

The tile's Liberty view gives ``dsym_in_valid`` a setup of 33 ps, the setup of a
register behind it, and leaves out the clock-gating check, so the top's own timing
never saw this path. The next step is to hold the valids into the tiles to the tile's
input budget in the top's constraints, or to register them inside the tile before the
gate.

The power ratios come from the bench runs (Icarus, RTL) annotated onto the routed
netlists by register name, with OpenSTA propagating the rest. Its full-load figure is
725 mW against sign-off's 151.8 mW from a gate-level simulation, so propagated activity
through the multipliers is far too high. The ratios rest on the same propagation and
stand well inside their limits, but their absolute figures are not to be quoted.

The scan shift simulation of the whole lane in Icarus showed no result after 32
minutes and was stopped. ``scripts/scan_shift.sh --simulator verilator`` then shifted
every chain in 7 minutes 24 seconds (3,702 to 3,719 cells on each ``clk_core`` chain,
134 on the ``pclk`` chain), with models of the cells generated from the Liberty files.

Rebuild with the fixes (L8)
---------------------------

The top was built again from RTL with the fixes above (commits ``952c7ac`` and
``1fdb074``). Placement, the tree and routing ran through the make stages. To leave
time for a sign-off run in the same session, the hold ECO was skipped: the final report
and GDS were made straight from the routed database, so L8 lacks the ECO's port buffers
and hold repair. ``signoff run signoff/enc_lane.toml -j 10 --out
build/signoff/enc_lane_l8`` then read:

* ``equiv``: the 128 tile scan inputs now match the synthesized netlist and the RTL.
* ``sdc``: passes with the scan-port budgets.
* The VSS rails beside the tiles now carry their vias. The routed database has 566 VSS
  vias on the two rails at 127.44 and 145.80 um against 92 in L7. The IR check itself
  could not run, because the workload fails on this netlist (below).
* ``electrical``: 30 pins over the slew limit at SS (worst 0.40 ns), against 67
  (worst 1.7 ns) in L7. The ``test_mode`` net is repaired. 6 scan ports lack their
  buffers, which the skipped ECO adds.
* ``clocks``: 4 of 1,724 clock pins over 60 ps at TT (worst 122 ps on the ``pclk``
  reset synchronizer), against 29 (worst 288 ps) in L7.
* The tree step left ``CLK`` of ``u_core_reset_sync.u_stage1`` without a net. The
  tree builder warned ``[WARNING CTS-0179] No paths found for pin
  u_core_reset_sync.u_stage1/CLK.``, and ``4_cts.odb`` has the pin open while
  ``3_place.odb`` has it on ``clk_core``. The core reset therefore never releases in
  gate-level simulation (every test stops at the first STATUS read, ``prdata expected
  0x1 got 0x0``), which also fails ``gatesim``, ``power`` and ``ir``, and the check
  ``constrained`` finds the unclocked register. In L7 the same flop was clocked. The
  cause is not found yet.

Timing, DRC, LVS, routing, placement, grid, corners, macros, mutants and the levels
check pass on L8 (18 checks). The own checks read the routed top with the flow's SPEF:

=============================  ==============  ==============
figure                         L7              L8
=============================  ==============  ==============
setup slack SS (tile views)    +3.6 ps         +33.4 ps
hold slack FF (tile views)     +1.6 ps         +3.0 ps
flat setup SS                  -25.6 ps        +15.2 ps
flat hold FF                   +1.6 ps         +3.0 ps
insertion, every flop (SS)     480 to 557 ps   502 to 574 ps
spread across both levels      76.6 ps         71.5 ps
slew misses at SS              67 pins         30 pins
clock slew misses at TT        29 pins         4 pins
=============================  ==============  ==============

The flat timing and clock checks fail on L8 all the same, on the unclocked register.

The warning came back in a trial of the tree step alone on L8's placement even with the
synchronizer's clock pins taken off the tree first, so the tree builder looks the pin up
whether or not it is connected. ``clock_trunk.tcl`` now takes both stages off the tree,
and ``cts_repair.tcl`` hangs them on the leaf net of ``rtop``, the ungated register that
the synchronizer feeds, and then stops if any clock pin is still open. In that trial the
pins were on ``clknet_2_2_0_clk_root_centre_net_regs`` and the repaired tree read setup
+1.3 ps and hold +14.9 ps with estimated parasitics. The flow has not been run from
there to GDS.
