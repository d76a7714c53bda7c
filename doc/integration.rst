Integration notes
=================

The lane is delivered as the hard block ``enc_lane``, which contains 16 placed copies
of the hard block ``enc_tile``. Chip integration places ``enc_lane`` once per lane and
sees only its ports, which the Brambling-ENC interface document specifies. The outline
follows from the tile. With the tile of run T11 (50.760 x 122.040 um) the lane is
507.276 x 273.240 um.

This is release 1.2. Its top is laid out from RTL that holds the SUM_ENABLE register
and the mended resets of the register file (run L23), on the tile of T11. The figures
of run L23 are gathered under Release 1.2. Figures elsewhere in these notes come from
tile run T11, which L22 rebuilt with the same results, and from top run L20 (release
1.0), which has the same floorplan, clock plan, power grid and flow, unless another
run is named. They were not measured again on L23 unless that section says so.

Views
-----

Each level's views are written from its final database,
``build/LEVEL/results/6_final.odb``.

.. list-table::
   :header-rows: 1

   * - view
     - tile file, run T11
     - top file, run L24-E7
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

The tile's views, in ``build/enc_tile/views``, come from run T11, whose database has
the SHA-256 beginning ``9db7efe6ac42`` recorded in its sign-off report. T11 passes
every check of the tile's sign-off that applies, and its release run passes as well.
Its die area is 6,194.8 um2, which meets the goal of at most 6,195 um2.

.. list-table::
   :header-rows: 1

   * - figure, T11
     - SS
     - TT
     - FF
   * - setup slack, functional (ps)
     - +11.7
     - +179.1
     - +221.8
   * - hold slack, functional (ps)
     - +29.6
     - +15.1
     - +7.4

The top's views, in ``build/enc_lane/views``, come from run L20, which is signed off:
its record run (``build/signoff/enc_lane_full``) and its release run
(``build/signoff/enc_lane_release``) give SIGNOFF PASS, with setup +12.9 ps at SS and
hold +4.4 ps at FF on the tile views.

Each tile Liberty corner is written in an OpenROAD session of its own, because with
several corners loaded every view takes the slow corner's clock-to-output. The top's
Liberty models are written by ``flow/enc_lane/views_model.sh``, one OpenSTA session per
corner, from the final netlists and parasitics of both levels read flat. A model built
over the tile views would inherit what those views leave out, the input slew at a tile
pin and the tile's earliest clock-to-output. The clock ports carry no driving cell in
the views, so the chip's own tree drives them without an extra buffer in every arc.
The tile's views keep ``scan_en`` free, so its model keeps the shift arcs. The top's
views hold ``scan_en`` and ``test_mode`` at 0.

The kit has one set of RC rules, so the three SPEF files of a level hold the same
extraction and differ only in their header. Sign-off reads 17.56 pF of wire
capacitance in the T10 tile at SS, TT and FF alike (read on T10, not read again on
T11). The top's SPEF covers only its own
nets. A flat run of the lane reads each tile's SPEF with ``read_spef -path`` for its
instance (``g_tile[i].u_tile``), as ``scripts/flat_timing.sh`` does. The top's GDS
holds the 16 tiles' GDS merged.

Hand-off set
~~~~~~~~~~~~

``make handoff`` runs ``scripts/handoff.sh``, which takes what the views stages left
and builds nothing. It collects into ``build/handoff/enc_tile`` and
``build/handoff/enc_lane`` the GDS, LEF, the three Liberty corners, the final netlist,
the three SPEF files and one SDC per mode (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``).
Release 1.0 and release 1.1 are collected the same way at their own commits
(``d4c24da`` and ``5c3ff90``).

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
the top's ``pclk`` flip-flops, since no tile receives ``pclk``. The figures below come
from a flat timing run of L20 with the T11 tile in every instance, at each corner with
that corner's parasitics of both levels (``scripts/flat_timing.sh``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flip-flops
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - skew (ps)
   * - ``clk_core``
     - SS
     - 29,741
     - 511.0
     - 592.1
     - 542.3
     - 81.0
   * - ``clk_core``
     - TT
     - 29,741
     - 397.4
     - 471.8
     - 434.6
     - 74.4
   * - ``clk_core``
     - FF
     - 29,741
     - 328.4
     - 409.3
     - 377.6
     - 81.0
   * - ``pclk``
     - SS
     - 136
     - 200.5
     - 349.9
     - 277.2
     - 149.5
   * - ``pclk``
     - TT
     - 136
     - 147.6
     - 271.9
     - 208.0
     - 124.3
   * - ``pclk``
     - FF
     - 136
     - 121.2
     - 232.0
     - 173.0
     - 110.8

L20 meets both limits at SS: the latest arrival is 592.1 ps on
``u_output_stage.g_delay[5].stored_valid``, followed by ``rtile[4]`` (591.4 ps) and
``rtop`` (589.9 ps), and the spread is 81.0 ps. The earliest are the coefficient
registers of tile 7 (511.0 ps). The margin to the 595 ps limit is 2.9 ps, against
9.1 ps in L14 (585.9 ps on the same register). The 6.2 ps of difference is the wire of
the trunk's last branch, ``clk_trunk_4_net``: the route stage laid it mostly on M6
(53.5 fF at SS), where L14's ECO had routed it again on M4 and M2 (45.5 fF), and the ECO
has kept the route stage's clock wires since L15 (record of the top, "The 6.2 ps of clock
insertion from L14 to L20, traced"). The registers that the tree step gives a buffer of their
own for far loads get it 55 um short of them on the line from their driver
(``u_core_ctrl.command_stage`` and ``u_filter_sum.sv5..6`` at 587.0 to 587.1 ps). Within
the tiles the skew is 24.3 ps at SS in every instance, and the tiles' mean arrivals lie
between 527.4 and 557.4 ps at SS (L14: 526.1 to 568.9 ps).

Inside the tile, measured from its own clock pin in T11 (the same tree as T10), the mean arrival is 218.2 ps
at SS, 161.1 ps at TT and 130.1 ps at FF, with 24.9 ps of skew. Its port registers
lie within 9.3 ps of that mean at SS. The top's tree is balanced to a tile insertion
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
PREADY comes from a register, the inverse of the register file's registered reset
``apb_reset``, and is timed like the other APB outputs within their output budget of
3,200 ps, so a master sees one level anywhere in that budget. The first ``pclk`` edge
after ``presetn`` falls is the last out of reset: a transfer that completes there is
carried out, and an APPLY or COEF_CMD request or a reload that rises there lands with
the values written before ``presetn``. From that edge PREADY is low until the register
file has left reset (specification, Resets). ``presetn`` reaches the domain only
through the synchronizer's set arc and ``apb_reset``, which samples the
synchronizer's output. That path is not timed, because the timer does not trace set
and clear arcs; a fall within a setup time of an edge is taken by that one register
at that edge or the next, and the whole domain follows its value. Software that
wants the core to run the registers' reset values after ``presetn`` writes APPLY once
the register file is out of reset. A transfer that starts in the first cycle after
``presetn`` rises waits with PREADY low and then completes (interface, Resets in the
handshake).

After reset the lane runs the default map with FREEZE set, so the filters run with
zero coefficients and do not adapt. Software sets LOOP_DELAY and STEP, clears FREEZE
and writes APPLY. APPLY reads 1 until the core has loaded the new image.

Power
-----

Power is taken at TT on the final netlists of both levels with their extracted
parasitics, by sign-off's power check on the gate-level activity of the testbench's
run of each workload, over the window of the run that the workload's sign-off
configuration names. The top's own cells are computed once per workload, and each of
the 16 tiles is computed in place with its own activity from the same run, which
makes 48 tile runs. The figures below are from L20 with the T11 tile in place
(``make power-workloads`` in L20's build, reusing the 48 tile runs that L15 made on the
same tile database).

.. list-table::
   :header-rows: 1

   * - workload
     - testbench run
     - traffic
     - top cells (mW)
     - 16 tiles (mW)
     - total at TT (mW)
     - share of full load
     - limit
   * - full load
     - ``workload``
     - symbols and errors at full rate
     - 8.579
     - 254.228
     - 262.807
     - 100%
     -
   * - idle (low-power idle)
     - ``idle``
     - no symbol or error valid, coefficients held
     - 2.925
     - 7.691
     - 10.616
     - 4.0%
     - 16%
   * - partial load (2.5GBASE-T)
     - ``partial``
     - valids about one cycle in five, 8 tiles enabled
     - 4.738
     - 37.751
     - 42.489
     - 16.2%
     - 30%

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - multiplier input toggles in the disabled tiles (8 to 15), partial load
     - none
     - 0 of 416 inputs in each tile
   * - flip-flops behind clock gates
     - at least 92%
     - 96.7% in the lane, 96.8% in the tile
   * - SLVT cells, both levels
     - at most 28%
     - 0.3%

The top's sign-off counts each tile as a block at one figure, whatever the workload.
The top's configuration sets that figure to 16.04 mW, the highest full-load power of a
tile in place (tile 5 of L21), so the top's sign-off reads 264.9 mW at full load in run
L21-IR, 256.6 mW of it in the tiles. Sign-off marks these figures and the top's drop as
estimates, because the tiles' power is stated rather than simulated. The tile's own
sign-off takes its power from a full-load run of the tile testbench (``tile_full``),
which reads 15.83 mW in run T11-IR. The in-place runs use the activity that each tile
sees in the lane, which is 15.6 to 16.0 mW per tile at full load and 0.48 mW idle, so
the shares above are taken from them. Sign-off takes the activity from a simulation
without cell delays, so glitch power is left out.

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

Both drops are taken at full load, the tile's at the 15.83 mW of its full-load run
(T11-IR) and the top's with every tile at 16.04 mW (L21-IR). Runs T11 and L20 had
counted the tile at the 9.05 mW of a lighter bench run, which gave 0.21% and 0.24% in
the tile and 0.75% and 0.80% in the top. The run record "IR drop at full load" gives
both sets.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, T11-IR (limit 0.5%)
     - top, L21-IR (limit 2.5%)
     - sum (limit 3%)
   * - VDD
     - 0.34% (2.37 mV)
     - 1.32% (9.21 mV)
     - 1.66%
   * - VSS
     - 0.33% (2.33 mV)
     - 1.40% (9.78 mV)
     - 1.73%

The tile's drop is computed with ideal supplies at its 23 M6 pin shapes of each rail.
The top's drop is the worst static drop from the modelled bumps
(``build/signoff/enc_lane_full/ir``). The bump sources were generated for the
507.276 x 273.240 um outline, which is the outline of L20.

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
     - cells per tile (T11)
     - top cells (L20)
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

The top's counts come from the scan chain report of L20
(``build/enc_lane/reports/scan_chains.txt``, the same as L14's, since the ECO does not
change the chains). Sign-off times the shift mode of each
level at every corner (T10: setup slack 5,329 ps at SS, hold slack 6.6 ps at FF; not
read again on T11).
``make scan`` shifts a pattern through every chain of the final netlists, the tile's
in Icarus and the lane's in Verilator. The tile's placement check (``make
tile-check``) traces every chain from its ``scan_in`` to its ``scan_out``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan cells
     - shifts
     - result
   * - tile, T11
     - 8 of 8
     - 1,755
     - 472
     - pass
   * - lane, L20
     - 9 of 9
     - 29,873
     - 7,488
     - pass

Timing views
------------

The tile's and the top's Liberty views, written by ``write_timing_model``, carry for
each input the setup and hold of the registers and clock-gate enables behind it, and
for each output its clock-to-output. The enable check of a clock gate behind an input
port is in the view like a register's setup. The Liberty comparison of each level
shows it (``dsym_in_valid`` of the tile, 33.3 ps of setup at SS in the view and in
the block, design review DR-17). The lane's stream port registers, the tile's stage 2
symbol, delayed-symbol and command registers and the APB registers sit behind clock
gates whose enables come straight from the ports, and a timing run of the next level
sees those checks. What a view cannot carry is the block's own derates and input
slew. In run L7 flat timing read -25.6 ps of setup on the delayed-symbol gate of
tiles 6 and 7 while the top with the tile's view read +3.6 ps, which the spine's four
copies then closed.

Sign-off holds ``scan_en`` constant in every mode, so the test enables of the clock
gates are timed only by the place-and-route flow, against the budgets below.

.. list-table::
   :header-rows: 1

   * - port
     - gate behind it
     - budget in the flow
   * - ``scan_en`` of the lane
     - test enable of every clock gate of both levels
     - 0 ps input delay against ``clk_core`` at 941 ps, as the flow times it
   * - ``scan_en`` of the tile
     - test enable of the tile's clock gates
     - 550 ps input delay at the tile's pin, as for every input from the top's middle
       channel

``scan_en`` must therefore change only between patterns, settled at the pin by the
lane's mean clock arrival of the first edge of the new mode.

Liberty comparison
~~~~~~~~~~~~~~~~~~

``scripts/liberty_check.sh`` times each arc of a level's Liberty view against the
level's own netlist and parasitics in the same corner, with a tolerance of 2 ps. An
output's tables are read at the constraints' load plus the capacitance that the view
gives the pin, which is the block's own wire to it, because that is the load at which
a parent reads them. A clock-to-output max arc fails where the view is faster than the
block. A clk-q min arc
where the block is earlier than the view is reported as a budget, which the next
level's hold margin must cover.

The T11 tile views pass at SS, TT and FF. T10's views had failed on 4 ``scan_out``
arcs, up to 27.4 ps faster than the tile, because T10's ECO buffered the whole net of a
bare scan output and the port buffer also drove 18 internal loads; T11's ECO buffers
the pin alone, and its clock to ``scan_out[3]`` is now 9.3 to 10.6 ps slower in the view
than in the tile at SS. The same comparison at SS gives these margins for the T11 view:

.. list-table::
   :header-rows: 1

   * - figure, T11 at SS
     - ps
   * - block's earliest arrival ahead of the view, clk-q min arcs (hold budget)
     - up to 51.7 (``scan_out[1]``; 35.1 at TT, 26.7 at FF)
   * - block over the view with the SDC's derates, clk-q max arcs
     - up to 8.9
   * - block over the view with the SDC's derates, clk-q min arcs
     - up to 68.8
   * - block over the view with the SDC's derates, hold arcs
     - up to 20.6
   * - block over the view with the SDC's derates, setup arcs
     - up to 36.8

The hold budget is the view's single clock-to-output value against the tile's earliest
path to the same port: a top-level run that reads the view sees a tile output up to
51.7 ps later at SS (26.7 ps at FF) than it can come. Only ``scan_out[1]`` exceeds
20 ps at FF (``hist_out[1]`` 19.3 ps). The flat run of both levels (``make
flat-timing``) times these paths through the tile's netlist rather than its view.

The L20 lane views pass at SS, TT and FF (``make liberty-check`` at commit
``d4c24da``): no arc is kinder than the flat block, and the clock to every ``scan_out``
pin is 1.8 to 2.7 ps slower in the view at SS (1.2 to 1.8 ps at TT, 0.9 to 1.3 ps at
FF); L14's views read 1.8 to 2.8 ps at SS. Read at the constraints' 4 fF alone, as the check did before,
those arcs had looked 2.2 to 4.8 ps kinder. The nine ``scan_out`` pins are driven by
repeaters of the flow's repair across 5.9 to 13.7 fF and 1.2 to 2.9 kOhm of the top's
wire, which the view carries as the pins' capacitance. The view's tables hold that wire
only at the load of the constraints, so a chip-level run should load each ``scan_out``
pin with about 4 fF, or allow 7 ps more on these arcs, the error measured on a view
written with no port load (reports in ``build/checks/liberty_check``).

Release 1.3
-----------

Release 1.3 changes only the register file's RTL (design review DR-23): PREADY comes
from the registered reset and is timed as an APB output, and the first ``pclk`` edge
after ``presetn`` falls is the last out of reset (Resets). Its ports, pins, outline and
tile are those of release 1.2. Its top (run L24-E7, record
``runs/enc_lane/release_1.3.rst``) was routed from synthesis by the flow and finished
by the ECO stage and the trim. Its release run gives SIGNOFF PASS (30 checks): setup +15.8 ps at SS, hold +3.2 ps at FF, IR drop 1.32% on VDD and 1.40% on VSS; ``make handoff`` collects its views.

The ECO stage holds the top's 53 registers on port paths of ``clk_core`` (the scan
ports' included) within 25 ps of the mean arrival of all the top's registers of that
clock, which is where sign-off measures port skew (5% of the period, 47.05 ps), and
the SDC's port budgets count from the register nearest that mean. The registers behind
the gates of ``port_sample``, ``port_sym``, loop-delay entry 0 and output-stage delays
1 to 3 and spine copy 0's symbol gate take a chain of one to three BUFx2 (SLVT) delay
buffers before their gate, and the register file's ``pair_clk`` leaf a clock buffer of
its own. The views in ``build/enc_lane/views`` carry them. Sign-off of L24-E7 reads
port skew of ``clk_core`` at 25.6, 21.2 and 30.3 ps at SS, TT and FF, and clock slew at most 35.3 ps at TT.

Release 1.2
-----------

Release 1.2 lays the top out from RTL that holds SUM_ENABLE and the mended resets of
the register file (design review DR-23, DR-24), by the same flow, floorplan, clock plan
and power grid as release 1.0 (run L23). The tile is T11's, rebuilt from its inputs
with T11's sign-off figures. The top's ports and outline are those of release 1.0.

L23's ECO stage gives registers that stand far from the clock tree (reset copies of the
tiles, ``rtop``, valid flags of the output stage and the spine, ``port_err_valid``) and
one clock gate of spine copy 0 clock buffers of their own, 32 in 14 taps, fed from the
tree where the arrival fits. The views in ``build/enc_lane/views`` carry them. Sign-off
of L23 reads setup +7.8 ps at SS and hold +8.8 ps at FF on the tile views and
265.13 mW at full load. The own checks read flat setup +7.8 ps at SS and hold +2.4 ps
at FF, clock insertion 489.4 to 576.9 ps at SS with a spread of 87.5 ps, 96.7% of
flip-flops behind clock gates, 0.3% SLVT cells, idle and partial load at 4.1% and
16.3% of full load, and scan shift through all nine chains (29,905 cells). Its release run gives SIGNOFF PASS (30 checks), and
``make handoff`` gives HANDOFF PASS.

Release 1.1 (commit ``5c3ff90``) added SUM_ENABLE as an all-layer ECO on L20's routed
top, with the tile of T11, and kept release 1.0's ports, pins, outline and LEF. Its
record is ``runs/release_1.1.rst``. Releases 1.0 and 1.1 carry the two reset faults
that release 1.2 mends (design review DR-23, DR-24).

What was not run or checked
---------------------------

* The clocking tables, the power and IR tables, the scan-chain lengths and the
  Liberty comparison of the top views in these notes are L20's; L23's own checks of
  the same kind are summed up under Release 1.2 and in its run record.
* ``apb_reset`` samples the synchronizer's output, which ``presetn`` sets
  asynchronously; no MTBF figure was computed for that register, which has the
  ``pclk`` cycle of 8 ns, less PREADY's output budget of 3,200 ps, to resolve before
  the domain's registers and the master sample it (Resets).
* Corner-dependent wiring is not modelled, because the kit has one set of RC rules.
* No chip-level timing run has read the lane's views. The test enables of the clock
  gates are timed only by the flow (Timing views).
* Power excludes glitches, because the activity comes from simulations without cell
  delays.
* The kit has no antenna rules, so sign-off's antenna check does not apply.
* Only scan shift is constrained and simulated. No capture mode, test patterns or
  fault coverage are part of this hand-off.
