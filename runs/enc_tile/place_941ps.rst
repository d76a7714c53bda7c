enc_tile placed at 941 ps
=========================

The tile was taken from synthesis to detailed placement with ``make tile-place`` on 8
threads, with every flop swapped for SDFH after the floorplan, eight chains stitched by
location after global placement and the 18 clock gates of the RTL in place. Timing is
read at SS with the 5% derates and 28 ps of setup uncertainty, from the functional SDC
with ``scan_en`` held low (``make tile-timing``). Clocks are still ideal.

Results
-------

=====================================  ===========================  ===========================
figure                                 first synthesis (40 taps)    this run (32 taps)
=====================================  ===========================  ===========================
cells after synthesis                  40,429                       32,444
cell area after synthesis              4,707 um2                    3,777 um2
flops (all SDFH after the swap)        2,147                        1,743
outline                                61.128 x 139.320 um          55.512 x 124.200 um
utilization at the start of placement  57.9%                        57.92%
cells placed (taps aside)              not placed in full           31,133 (43 RVT, no SLVT)
worst setup slack                      -6.9 ps at global placement  -4.4 ps
total negative slack                   -6.9 ps at global placement  -8.7 ps
multiply-add                           -6.9 ps                      -4.4 ps
coefficient accumulate                 38.7 ps                      40.0 ps
from ``psum_in``                       40.5 ps                      51.9 ps
worst hold slack (ideal clocks, FF)    -11.0 ps                     -11.5 ps
=====================================  ===========================  ===========================

The synthesized count includes 1,945 BUFx2 and 3,168 INVx1 cells, which global
placement partly removes. The placed tile misses by 4.4 ps against the 47 ps (5% of the
period) allowed at this stage, and no timing repair has run yet.

Stage times on 8 threads: synthesis 82 to 109 s, floorplan 65 to 85 s, global placement
115 to 141 s, resizing and detailed placement 101 to 108 s. A full ``make tile-ci`` from an
empty build folder took 5 min 37 s, early sign-off and floorplan check included.

Worst paths
-----------

The multiply-add path starts at the operand register of its group, whose level drives
the Booth select of all eight taps. The fanout costs about 210 ps before the first
Booth gate::

    g_group[2].u_group/lvl3[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        83.6   83.6 ^
    g_group[2].u_group/_243_/Y (INVx8_ASAP7_75t_R)          fanout 24  46.6  130.2 v
    g_group[2].u_group/place5046/Y (BUFx10_ASAP7_75t_L)     fanout 37  65.4  195.5 v
    g_group[2].u_group/g_tap[4].u_tap/_1220_/Y (NAND2x1)    fanout 11 104.0  299.5 ^
    ...
    g_group[2].u_group/g_tap[4].u_tap/psum[22]$_SDFF_PP0_/D                 888.9 ^
    data required time 884.5, slack -4.4

The coefficient accumulate starts at the error sign register ``sgn3`` of the group,
which inverts the history code of every tap (fanout 33 and 18 through two buffers, 249 ps
at the first tap gate), and passes the one-hot shift select, the 18-bit add, the
saturation and the write select. It arrives at 844.6 ps and has 40.0 ps of slack.

Floorplan and grid
------------------

The first floorplan stopped in the grid check::

    [WARNING PDN-0195] Removing 1638 via(s) between M1 and M2 at (29.4840 um, 0.0010 um) for VSS
    [WARNING PSM-0039] Unconnected instance _555__1/VDD at location (0.117um, 0.405um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The core had been set equal to the die, so the south rail lay on the die edge and lost its
vias, and ``check_power_grid`` also judged the unplaced cells at the origin. The core now
stays one row clear of the north and south edges, and the grid check runs with
``-floorplanning`` before placement. The floorplan check then found 2,060 supply pins on
M1 and M2, where pdngen had turned the rail ends at the east and west die edges into
pins. A core four sites clear of those edges left only the M6 pins.

Checks seen to fail
-------------------

==================================================  ==============================================
bad input                                           result
==================================================  ==============================================
floorplan script with two more sites of width        ``FAIL width 53.460 um is not an odd multiple
                                                    of 24 nm``, 119 pins off the M5 tracks in
                                                    orientation S, 120 faults
SDC with ``psum_inn*``                              ``[ERROR FLW-0741] the SDC names an object
                                                    that does not exist``
SDC without a delay on ``hist_in``                  ``[ERROR FLW-0711] check_setup is not clean``
an unfixed macro added to the floorplan              ``[ERROR FLW-0715] 1 macros are placed
                                                    illegally``
grid with unconnected rails                         ``[ERROR PSM-0069]``, as above
early sign-off with ``signoff/enc_tile.toml``       ``FAIL sdc``, no ``[[timing.port]]`` gives
                                                    the budgets, driver and load
==================================================  ==============================================

With port entries that state the SDC's budgets, a ``[[mode]]`` for each SDC and an
``[[inserted]]`` entry for scan, the early run on ``3_place.odb`` ended in SIGNOFF PARTIAL
with lock, placement, constrained, exceptions and sdc passed.

Not checked
-----------

Clock tree synthesis, routing, hold repair, the static drop and the shift mode beyond
the early run were not run. The clock tree hook is written but untested.
