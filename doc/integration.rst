Integration notes
=================

The lane is delivered as the hard block ``enc_lane``, which contains 16 placed
copies of the hard block ``enc_tile``. Chip integration instantiates ``enc_lane``
once per lane and sees only its ports (``interface.rst``).

Views
-----

``make`` builds the hand-off views of each level under ``build/``. The tile's views
are written one corner per OpenROAD session, because with several corners loaded
every timing view takes the slow corner's clock-to-output. The clock port of each
view has no driving cell, so the view carries no buffer of the caller's.

==========  ========================================  ========================================
view        tile                                      top
==========  ========================================  ========================================
LEF         ``build/enc_tile/views/enc_tile.lef``     ``build/enc_lane/views/enc_lane.lef``
Liberty     ``enc_tile_{slow,typical,fast}.lib``      ``enc_lane_{slow,typical,fast}.lib``
netlist     ``enc_tile.v``                            ``enc_lane.v``
SPEF        ``enc_tile_{slow,typical,fast}.spef``     ``enc_lane_{slow,typical,fast}.spef``
SDC         ``enc_tile.sdc``                          ``enc_lane.sdc``
GDS         ``build/enc_tile/results/6_final.gds``    ``build/enc_lane/views/enc_lane.gds``
==========  ========================================  ========================================

``make tile-views`` and ``make lane-views`` build them. The top's GDS holds the 16 tiles'
GDS merged. The top's SPEF covers only its own nets, so a chip timing run of the lane
flat reads each tile's SPEF with ``read_spef -path`` for its instance (``g_tile[i].u_tile``),
as ``scripts/flat_timing.sh`` does. The top's Liberty is written from its constraints
with ``scan_en`` and ``test_mode`` held low, and its timing arcs rest on the tiles'
Liberty views, which leave out the clock-gating checks behind the tiles' valid inputs
(see ``runs/enc_lane/signoff_941ps.rst``). The top's views were last written from run
L7.

Placement in the chip
---------------------

The outline is 507.276 x 273.240 um. The transmit DSP should sit beside the west
edge, where the symbol and sample inputs enter at the height of the middle channel.
The error input and the cancelled output leave on the east edge toward the slicer
and the FFE. The APB port is at the centre of the south edge. ``clk_core`` and
``rst_core_n`` enter at the south-west corner, where the DSP PLL is expected.

Signals are routed on M1 to M7. M8 and M9 carry the supply mesh. The chip's bumps
over the lane feed M9, each rail's bumps at most 50 um apart.

Clocks and resets
-----------------

``clk_core`` (941 ps) and ``pclk`` (8 ns) are asynchronous. Every crossing between
them is inside the lane. Both resets may be asserted asynchronously and must last
at least as long as the specification's reset table states, with both clocks
running. ``scan_en`` and ``test_mode`` must be tied low in functional mode.

Port budgets
------------

The budgets count from the mean clock arrival at the lane's port registers.

================================  ==================================
ports                             budget
================================  ==================================
``tx_sym``, ``tx_sym_valid``      380 ps input delay
``rx_sample*``                    470 ps input delay
``err_sign``, ``err_valid``       510 ps input delay
``out_sample*``                   420 ps output delay
APB                               3.2 ns (40% of 8 ns) in and out
================================  ==================================

Every port is timed with a BUFx2 driver and a 4 fF load.

Software
--------

After reset the lane runs the default map with FREEZE set, so the filters run with
zero coefficients and do not adapt. Software sets LOOP_DELAY to ``D_ext + 7``
(``D_ext`` is the external loop delay in cycles from the output register to the
error input), sets STEP, clears FREEZE and writes APPLY. APPLY reads 1 until the core
has loaded the new image.
