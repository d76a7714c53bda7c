Integration notes
=================

The lane is delivered as the hard block ``enc_lane``, which contains 16 placed copies
of the hard block ``enc_tile``. Chip integration places ``enc_lane`` once per lane and
sees only its ports, which the Brambling-ENC interface document specifies. The outline
follows from the tile. With the tile of run T9 (50.760 x 124.200 um) the lane is
507.276 x 277.560 um.

Figures below come from the tile's sign-off of run T9 or from the run named beside
them. Those marked "run L10" will come from the next top-level run, whose reports were
not yet written.

Views
-----

Each level's views are written from its final database,
``build/LEVEL/results/6_final.odb``.

.. list-table::
   :header-rows: 1

   * - view
     - tile file, run T9
     - top file, run L10
     - make target
   * - GDS
     - ``build/enc_tile/results/6_final.gds``
     - ``build/enc_lane/results/6_final.gds``
     - ``tile-final``, ``lane-final``
   * - LEF
     - ``build/enc_tile/views/enc_tile.lef``
     - ``build/enc_lane/views/enc_lane.lef``
     - ``tile-views``, ``lane-views``
   * - Liberty, SS, TT, FF
     - ``enc_tile_slow.lib``, ``enc_tile_typical.lib``, ``enc_tile_fast.lib``
     - ``enc_lane_slow.lib``, ``enc_lane_typical.lib``, ``enc_lane_fast.lib``
     - ``tile-views``, ``lane-views``
   * - netlist
     - ``enc_tile.v``
     - ``enc_lane.v``
     - ``tile-views``, ``lane-views``
   * - SPEF, SS, TT, FF
     - ``enc_tile_slow.spef``, ``enc_tile_typical.spef``, ``enc_tile_fast.spef``
     - ``enc_lane_slow.spef``, ``enc_lane_typical.spef``, ``enc_lane_fast.spef``
     - ``tile-views``, ``lane-views``
   * - SDC, functional mode
     - ``enc_tile.sdc``
     - ``enc_lane.sdc``
     - ``tile-views``, ``lane-views``

The tile's views come from run T9, whose database has the SHA-256 beginning
``2e85dffe5e09`` recorded in its sign-off report. The top's views will come from run
L10. T9 passes every check of the tile's sign-off that applies except the die-area
goal (6,304.4 um2 against at most 6,195 um2), because the tile is 124.200 um high
against the 122.040 um of its floorplan settings.

Each Liberty corner is written in an OpenROAD session of its own, because with several
corners loaded every view takes the slow corner's clock-to-output. The clock ports
carry no driving cell in the views, so the chip's own tree drives them without an
extra buffer in every arc. The tile's views keep ``scan_en`` free, so its model keeps
the shift arcs. The top's views hold ``scan_en`` and ``test_mode`` at 0.

The kit has one set of RC rules, so the three SPEF files of a level hold the same
extraction and differ only in their header. Sign-off reads 17.23 pF of wire
capacitance in the tile at SS, TT and FF alike. The top's SPEF covers only its own
nets. A flat run of the lane reads each tile's SPEF with ``read_spef -path`` for its
instance (``g_tile[i].u_tile``), as ``scripts/flat_timing.sh`` does. The top's GDS
holds the 16 tiles' GDS merged.

Hand-off set
~~~~~~~~~~~~

``make handoff`` runs ``scripts/handoff.sh``, which takes what the views stages left
and builds nothing. It collects into ``build/handoff/enc_tile`` and
``build/handoff/enc_lane`` the GDS, LEF, the three Liberty corners, the final netlist,
the three SPEF files and one SDC per mode (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``).

The constraint files are not standalone. They source the sign-off library and place
every port budget against the register nearest the mean clock arrival, which only a
timed database can name. The script therefore reads the final database with the SS
Liberty (the tile's SS view inside the top) and the SS SPEF in OpenROAD, reads each
mode's constraint file with the views step's settings, and writes it back with
``write_sdc``. The written SDC names its reference registers with ``-reference_pin``.
The database is read rather than the netlist alone, because the sign-off library
leaves the tiles' clock pins out of the mean arrival only when it finds the tiles as
blocks in a database. The functional SDC must equal the one that the views step
wrote.

The script stops with ``HANDOFF FAIL`` and a non-zero status on any missing or empty
file, on a level whose views stage has not finished, on a views netlist that differs
from ``6_final.v`` (views of another run), on a functional SDC that differs from the
views step's, and on any OpenROAD error. It replaces
``build/handoff`` only when both levels are complete. ``build/handoff/MANIFEST.txt``
gives the checkout and the SHA-256 of each source database, then each file with its
size, SHA-256, source file and database.

Clocking
--------

``clk_core`` enters on the south edge west of the tiles, at the lower-left corner,
where the DSP PLL is expected. ``pclk`` enters at the centre of the south edge. Every
``clk_core`` flip-flop of both levels must see its clock at most 595 ps after the
lane's pin, and all of them within 100 ps of each other, at SS. Every lane of the chip
is the same block with the same insertion, so the chip's tree balances the lanes by
delivering ``clk_core`` to their pins with equal delay.

Insertion is the late rising arrival from the lane's clock pin to the clock pin of
each flip-flop, over the top's and all 16 tiles' flip-flops for ``clk_core`` and over
the top's ``pclk`` flip-flops, since no tile receives ``pclk``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - skew (ps)
   * - ``clk_core``
     - SS
     - run L10
     - run L10
     - run L10
     - run L10
   * - ``clk_core``
     - TT
     - run L10
     - run L10
     - run L10
     - run L10
   * - ``clk_core``
     - FF
     - run L10
     - run L10
     - run L10
     - run L10
   * - ``pclk``
     - SS
     - run L10
     - run L10
     - run L10
     - run L10
   * - ``pclk``
     - TT
     - run L10
     - run L10
     - run L10
     - run L10
   * - ``pclk``
     - FF
     - run L10
     - run L10
     - run L10
     - run L10

Inside the tile, measured from its own clock pin in T9, the mean arrival is 221.2 ps
at SS, 162.5 ps at TT and 130.8 ps at FF, with 18.0 ps of skew. Its port registers
lie within 9.7 ps of that mean at SS. The top's tree is balanced to a tile insertion
of 218 ps.

Ports
-----

Every budget counts from the mean clock arrival at the lane's port registers, at
every corner. Sign-off times every input, clocks included, as driven by a
BUFx2_ASAP7_75t_R and every output as loaded with 4 fF. The views and the hand-off
SDC leave the clock ports undriven. Every port's minimum delay is 0. Sign-off requires
at least the functional budgets below, with 40% of the period for the APB and scan
ports, and 40% of the period for every port in shift mode, where every data port has
4,000 ps in and out.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - layer
     - functional budget
   * - transmit symbols
     - ``tx_sym``, ``tx_sym_valid``
     - west, north half of the middle channel
     - M4
     - 380 ps input delay, ``clk_core``
   * - received sample
     - ``rx_sample``, ``rx_sample_valid``
     - west, north half of the middle channel
     - M4
     - 470 ps input delay, ``clk_core``
   * - error sign
     - ``err_sign``, ``err_valid``
     - east, north half of the middle channel
     - M4
     - 510 ps input delay, ``clk_core``
   * - cancelled sample
     - ``out_sample``, ``out_sample_valid``
     - east, north half of the middle channel
     - M4
     - 420 ps output delay, ``clk_core``
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` in, ``prdata``,
       ``pready``, ``pslverr`` out
     - south, between the two centre columns
     - M5
     - 3,200 ps in and out, ``pclk`` (40% of 8 ns)
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - south, between the two centre columns
     - M5
     - ``presetn`` 941 ps from the pin, no hold check
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south, west of the tiles
     - M5
     - ``rst_core_n`` 941 ps from the pin, no hold check
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, south half of the middle channel
     - M4
     - 470 ps in and out, ``clk_core``
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - west, south half of the middle channel
     - M4
     - 3,200 ps in and out, ``pclk``
   * - test controls
     - ``scan_en``, ``test_mode``
     - west, south half of the middle channel
     - M4
     - held at 0 (the flow times them with 0 ps input delay)

The supply pins are on M9. Signals are routed on M2 to M7 in the top and M2 to M6 in
the tiles, and M8 and M9 carry the supply mesh.

Error sign route
~~~~~~~~~~~~~~~~

The slicer is far from the lane, so the error sign and its valid need the chip's
longest route to the lane. They must reach the east pins within 510 ps of the lane's
mean clock arrival at SS, which leaves the lane 431 ps of the 941 ps cycle. Where the
route cannot meet this, the chip adds register stages near the east edge, the same
number on ``err_sign`` and ``err_valid``. Each stage adds one cycle to the external
loop delay ``D_ext``, counted from the lane's output register to the error input.
Software sets LOOP_DELAY to ``D_ext + 7``, which the 6-bit register allows up to
``D_ext = 56``.

Resets
~~~~~~

Both resets may be asserted asynchronously, and both clocks must run while either is
asserted. Either reset may be asserted alone, and their releases need no order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
   * - ``rst_core_n``
     - 4 rising edges of ``pclk`` and 35 of ``clk_core``
   * - ``presetn``
     - 4 rising edges of ``pclk``

When ``rst_core_n`` is released more than a setup time before ``clk_core`` edge ``n``,
the first stream valid is taken at edge ``n + 3``, and valids before it are ignored.
An APB transfer that starts in the first cycle after ``presetn`` rises waits with
PREADY low and then completes.

After reset the lane runs the default map with FREEZE set, so the filters run with
zero coefficients and do not adapt. Software sets LOOP_DELAY and STEP, clears FREEZE
and writes APPLY. APPLY reads 1 until the core has loaded the new image.

Power
-----

Power is signed off at TT on the final netlists of both levels with their extracted
parasitics. Sign-off's power check runs once per workload, each time on the
gate-level activity of the testbench's run of that workload, over a window of the
run that the sign-off configuration of the workload names.

.. list-table::
   :header-rows: 1

   * - workload
     - testbench run
     - traffic
     - power at TT (mW)
     - share of full load
     - limit
   * - full load
     - ``workload``
     - symbols and errors at full rate
     - run L10
     - 100%
     -
   * - idle (low-power idle)
     - ``idle``
     - no symbol or error valid, coefficients held
     - run L10
     - run L10
     - 16%
   * - partial load (2.5GBASE-T)
     - ``partial``
     - valids about one cycle in five, 8 tiles enabled
     - run L10
     - run L10
     - 30%

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - multiplier input toggles in the disabled tiles, partial load
     - none
     - run L10
   * - flip-flops behind clock gates, both levels
     - at least 92%
     - run L10
   * - SLVT cells, both levels
     - at most 28%
     - run L10

The tile alone reads 9.131 mW at TT on its own testbench's stream run in T9. Sign-off
takes the activity from a simulation without cell delays, so glitch power is left
out.

Power grid
----------

The static drop limit is 3% per rail. It is split as 0.5% inside the tile and 2.5% in
the top, because the two drops add. The tile's grid uses M1 and M2 rails with M5 and
M6 straps, and its supply pins are on M6. The top adds M7 straps over the tiles and
an M8 and M9 mesh, with its supply pins on M9.

The top's sign-off feeds the grid from modelled bumps. Each rail has 10 x 5 bumps at a
50 um pitch, with the VSS array offset by half a pitch in both directions. Each 16 um
pad feeds the M9 straps under it (10.8 um pitch) at three points 6 um apart. The chip's
bumps over the lane must be at least this dense, with each rail's bumps at most 50 um
apart and landing on M9.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, T9 (limit 0.5%)
     - top, run L10 (limit 2.5%)
     - sum (limit 3%)
   * - VDD
     - 0.26% (1.82 mV)
     - run L10
     - run L10
   * - VSS
     - 0.25% (1.77 mV)
     - run L10
     - run L10

The tile's drop is computed with ideal supplies at its 23 M6 pin shapes of each rail.
The bump sources were generated for the 273.240 um high outline of the earlier tile
and not again for T9's 277.560 um, so the committed bump array lies 2.16 um south of
the centre of the present outline.

Test
----

Scan is full scan. Every flip-flop is an SDFH cell, which has no asynchronous reset.
Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1 for the
whole pattern load. ``scan_en`` drives the scan enable of every flip-flop and the test
enable of every clock gate, so every gated clock runs during shift. ``test_mode``
holds both reset synchronizers' outputs inactive. Both must be tied to 0 in
functional mode. The synchronizer flip-flops are on no chain, and no chain ends on a
synchronizer's first stage.

Each tile has eight chains, stitched by location. The top joins chain ``c`` of the 16
tiles in index order (tile 0 to tile 15) and appends its own ``clk_core`` flip-flops.
The ``pclk`` flip-flops form chain 8.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - cells per tile (T9)
     - top cells (L10)
     - length
   * - 0, 1, 3, 4, 6
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk_core``
     - 219
     - 207
     - 3,711
   * - 2, 5, 7
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk_core``
     - 220
     - 208
     - 3,728
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     -
     - 134
     - 134

The top's counts come from the stitching report of L10's placement and must be read
again from its final netlist. Sign-off times the shift mode of each level at every
corner (T9: setup slack 5,338 ps at SS, hold slack 8.9 ps at FF). ``make scan``
shifts a pattern through every chain of the final netlists, the tile's in Icarus and
the lane's in Verilator. The tile's placement check (``make tile-check``) traces every
chain from its ``scan_in`` to its ``scan_out``. The shift simulation of T9 and L10 is
still to run.

Timing views
------------

The tile's and the top's Liberty views, written by ``write_timing_model``, carry for
each input the setup and hold of the registers behind it and for each output its
clock-to-output. A clock gate's enable check behind an input port is not in such a
view, so a timing run of the next level cannot see it. Registers whose load enable
would come straight from an input port therefore load through an enable in front of
D, and their check is a register setup that the view keeps. This covers the lane's
stream port registers and the tile's stage 2 symbol, delayed-symbol and command
registers. Run L7 showed the hazard, with a flat setup of -25.6 ps on the delayed
symbol gate of tiles 6 and 7 behind ``dsym_in_valid``.

The ports below still reach a clock gate's enable within their block, so a run of the
next level with the block's Liberty view cannot see that check. It sees only the
budget that replaces it. The lane's own sign-off times the APB gates. Sign-off holds
``scan_en`` constant in every mode, so only the place-and-route flow times its gates.

.. list-table::
   :header-rows: 1

   * - port
     - gate behind it
     - budget that replaces the check
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``
     - enable of each APB register's clock gate (write done and address select)
     - 3,200 ps input delay against ``pclk``, met at the lane's pin
   * - ``scan_en`` of the lane
     - test enable of every clock gate of both levels
     - 0 ps input delay against ``clk_core`` at 941 ps, as the flow times it
   * - ``scan_en`` of the tile
     - test enable of the tile's clock gates
     - 550 ps input delay at the tile's pin, as for every input from the top's middle
       channel

``scan_en`` must therefore change only between patterns, settled at the pin by the
lane's mean clock arrival of the first edge of the new mode.

What was not run or checked
---------------------------

* The top's views, its sign-off and every figure marked run L10 were not available
  when these notes were written. The hand-off script ran on the T9 tile alone and
  stopped on the top, whose views at the time came from an earlier run than its
  final database.
* T9 misses the tile's die-area goal, as given under Views.
* Corner-dependent wiring is not modelled, because the kit has one set of RC rules.
* No chip-level timing run has read the lane's views. The gate checks that the views
  leave out are listed under Timing views.
* Power excludes glitches, because the activity comes from simulations without cell
  delays.
* The kit has no antenna rules, so sign-off's antenna check does not apply.
* Only scan shift is constrained and simulated. No capture mode, test patterns or
  fault coverage are part of this hand-off.
* The bump sources were not regenerated for the T9 outline.
