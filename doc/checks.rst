Checks
======

The reset of the lane depends on its clock gates. A gated register takes its reset
value only because every gate enable includes the registered reset or clear
(design review, DR-2). The power plan of the specification also sets a lower limit
on the share of flip-flops behind a clock gate and an upper limit on the share of
SLVT cells. The two scripts below check these points on the RTL and on the
netlists of the flow. They write only into ``build/checks/`` (or
``$CHECKS_BUILD``), and each exits with a non-zero status when it fails or cannot
run.

Four-state reset check
----------------------

Icarus Verilog starts every register at X. A register that the reset does not
reach, or a gate that stays closed during reset, therefore keeps an unknown value,
and the outputs that depend on it show X. The check simulates each level from
power-up with its own small testbench in ``tests/fourstate/`` and fails when a
listed output is X or Z in any sample after the reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 10 30 26 12 30

   * - level
     - reset
     - checked from
     - length
     - outputs
   * - ``enc_lane``
     - from time 0, ``rst_core_n`` low for 35 ``clk_core`` rows (rises at
       33.1 ns) and ``presetn`` low for 4 ``pclk`` rows (rises at 27.1 ns)
     - ``clk_core`` row 39 or ``pclk`` row 8, whichever is later (66.9 ns)
     - 700 ``clk_core`` rows
     - ``out_sample_valid``, ``out_sample``, ``pready``, ``pslverr``,
       ``prdata``, ``scan_out``
   * - ``enc_tile``
     - ``rst_n`` low for 3 rows
     - row 7
     - 400 rows
     - ``psum_out``, ``hist_out``, ``coef_rdata``, ``scan_out``

Clocks, rows and drive times follow the verification plan. Every output is sampled
100 ps before each edge of either clock. The stream inputs are random from time 0,
so valids also arrive during reset. In the lane, symbols and samples are valid in
about three cycles of four and errors in one of four. The register traffic starts
with a STATUS read in the first ``pclk`` cycle after ``presetn`` rises, which waits
with PREADY low. It then clears FREEZE, sets STEP to 3 and LOOP_DELAY to 8,
applies, writes tap 1 of tile 0, reads tap 5 of tile 7 through COEF_RDATA, and
ends with an unmapped read, a write to STATUS and a TILE_PAIR read. The tile
testbench drives ``cfg_enable`` low for rows 150 to 159, a coefficient command
every 23 rows (every other one a write) and ``cfg_last`` in about one row of eight.
The adaptation is on in both, so coefficients move from their reset values.

A run passes when no sample is unknown and the traffic has taken effect: at least
one valid ``out_sample`` and a finished register sequence in the lane, and a known
non-zero ``psum_out`` in the tile. Each unknown sample is printed (the first 20)
with the output, its bits, the time and the rows of both clocks, and the run ends
with a count for each output and ``FOURSTATE PASS`` or ``FOURSTATE FAIL``.

Running
~~~~~~~

::

    scripts/fourstate_reset.sh tile
    scripts/fourstate_reset.sh lane
    scripts/fourstate_reset.sh tile --netlist build/enc_tile/results/1_2_yosys.v
    scripts/fourstate_reset.sh lane --netlist build/enc_lane/results/1_2_yosys.v \
        --tile-netlist build/enc_tile/results/1_2_yosys.v

Without ``--netlist`` the file lists of ``design.json`` and
``designs/enc_tile.json`` are simulated. A lane netlist takes the tile from
``--tile-netlist``, or from the tile RTL when that option is left out. The kit
has behavioural models for RVT only, so the script copies them into
``build/checks/cells/`` with the suffix renamed to ``_L`` and ``_SL`` as well. The
RTL run compiles only the LVT copy of the sequential cells, and a netlist run
compiles every copy. ``dff.v`` of the kit is not used, because it redefines
``DFFHQNx1`` without the UDP tables. The reset synchronizers rest on the model of
``DFFASRHQNx1``, whose table gives a known output while ``SETN`` or ``RESETN`` is
low. The compile and run logs are kept in ``build/checks/fourstate_LEVEL_KIND/``.
A lane netlist takes about 9 minutes, the other runs less than 20 s.

An odb must first be written out as Verilog. Once the chains are stitched,
``scan_out`` shows the last flip-flop of each chain, so a chain that ends on a
register without reset reads X until that register is loaded. The interface
leaves ``scan_out`` undefined in functional mode, so its unknown samples are
counted and printed but do not fail the check.

Seen to fail
~~~~~~~~~~~~

A copy of the tile RTL in which ``ce3`` of ``enc_tap_group`` was loaded with
``ue | we`` alone (the registered reset taken out of the coefficient gate enable,
the failing case of DR-2) was given as ``--netlist`` for the tile and as
``--tile-netlist`` beside the synthesized lane netlist. Both runs failed:

::

    UNKNOWN psum_out = xxxxxxxxxxxxxxxxxxxxxxxxxx at 7487 ps (row 7)
    unknown samples: psum_out 392, hist_out 0, coef_rdata 138, scan_out 0
    FOURSTATE FAIL enc_tile

    unknown samples: out_sample_valid 0, out_sample 529, pready 0, pslverr 0, prdata 10, scan_out 0
    FOURSTATE FAIL enc_lane

Not covered
~~~~~~~~~~~

* RTL X propagation in Icarus is optimistic: an ``if`` on an unknown condition
  takes the ``else`` branch. The netlist runs, where the cell models work on
  gates and UDPs, are the stronger form of the check.
* Icarus does not run the timing checks of the cell models (it reports "ifnone
  with an edge-sensitive path is not supported" and goes on), and every cell has
  zero delay.
* Only the outputs are watched. A register that stays unknown without reaching an
  output within the run is not found, and registers that the specification leaves
  without reset are allowed to be unknown until they are loaded.
* There is one seed and one reset sequence, both resets together from power-up.
  ``rst_core_n`` or ``presetn`` alone in mid-traffic is left to the testbench runs
  ``reset_core`` and ``reset_apb``. ``scan_en`` and ``test_mode`` stay at 0.

Clock-gating share
------------------

``scripts/gating_share.py`` reads a netlist and counts its flip-flops (cells
named ``DFF*``, ``SDF*`` or ``ASYNC_DFF*``, a multi-bit cell once for each data
pin). A flip-flop is gated when its ``CLK`` pin is reached from the ``GCLK`` pin
of an ``ICG`` cell through buffers and inverters alone (``BUF*``, ``HB*``,
``INV*``, ``CKINV*``). A clock that reaches a port or any other cell is ungated,
and the ungated flip-flops are listed by that root. Cells are counted by the
suffix of their name (``_L``, ``_R``, ``_SL``). Tap, filler and decap cells are
left out.

For the lane, every instance of ``enc_tile`` in the top netlist stands for one copy
of the tile netlist given with ``--tile``, so both figures cover the top and all 16
tiles. The limits of the power plan, at least 92% of flip-flops gated and at most
28% SLVT cells, are the defaults of ``--min-gated-pct`` and ``--max-slvt-pct``.

::

    scripts/gating_share.py build/enc_tile/results/1_2_yosys.v
    scripts/gating_share.py build/enc_lane/results/1_2_yosys.v --tile build/enc_tile/results/1_2_yosys.v
    scripts/gating_share.py build/enc_lane/results/3_place.odb --tile build/enc_tile/results/3_place.odb

A Verilog netlist is read by Yosys, which flattens it into
``build/checks/gating/``. An ``.odb`` is first written out as Verilog by OpenROAD.
The output has one ``level`` line for each netlist and one ``ungated`` line for each
root, then the totals in a fixed form, here for a synthesized lane with its 16
tiles:

::

    flops 29804
    gated_flops 28831
    gated_flop_pct 96.7
    cells 457364
    slvt_cells 0
    slvt_cell_pct 0.0
    GATING PASS

======  ========================================================
status  meaning
======  ========================================================
0       both limits met (``GATING PASS``)
1       a limit missed or no flip-flops found (``GATING FAIL``)
2       an input can't be read or its tile is missing (``GATING ERROR``)
======  ========================================================

Seen to fail
~~~~~~~~~~~~

``tests/cases/gating_ungated.v`` is a hand-made netlist of four flip-flops. One is
behind an ICG and a buffer, one is clocked from the port, one through a buffer
from the port and one through an AND gate:

::

    ungated gating_ungated 2 flops from port clk
    ungated gating_ungated 1 flops from driver AND2x2_ASAP7_75t_L
    gated_flop_pct 25.0
    GATING FAIL gated flops below 92%

With ``--min-gated-pct 20 --max-slvt-pct 10`` the same netlist (one SLVT cell of
eight) fails on the SLVT limit instead. A missing file or a file that Yosys
cannot parse ends with status 2.

Not covered
~~~~~~~~~~~

* Latches are not counted, and a gate built from logic cells counts as no gate.
* The enable of a gate is not looked at, so a flip-flop behind a gate whose
  enable is tied high still counts as gated.
* The SLVT share is a share of cells, not of area or leakage. Power figures are
  measured by the sign-off tool.

Scan shift check
----------------

Every flip-flop of the tile is an SDFH cell, whose only output is ``QN``, so each
stage of a chain inverts the bit it passes on. A chain of ``n`` stages must
therefore deliver at ``scan_out`` the bit taken from ``scan_in`` exactly ``n``
shifts earlier, inverted when ``n`` is odd. ``scripts/scan_shift.sh`` checks this
on a netlist in two steps.

``tests/scan/trace_chains.py`` first walks back from each ``scan_out`` bit through
buffers, inverters and the ``SI`` pins of SDFH cells until it reaches a ``scan_in``
bit, and counts the stages and inversions on the way. The walk goes down into
instances of modules defined in the netlists it reads, so a lane netlist is traced
through its 16 tiles. A chain that ends on a constant, a tie cell, another port, a
logic cell, an undriven net or a loop, or that has no stage, is reported as
``chain N not connected``. The trace also fails when an SDFH cell is on no chain or
on two, and when the netlist contains any flip-flop other than SDFH. The
``DFFASRHQN`` cells of the reset synchronizers are the one exception.

The testbench ``tests/scan/tb_scan_shift.sv`` then simulates the netlist in Icarus
Verilog with the kit's cell models. ``scan_en`` and ``test_mode`` are held at 1,
and ``clk_core`` and ``pclk`` run in phase at 10 ns. The clock is held low for
20 ns before the first edge, so every ICG latch has taken its test enable. Each
chain is fed its own pseudo-random sequence of ``2 * L + 32`` bits, where ``L`` is
the longest traced chain. After its first ``n`` shifts, every sample of a chain's
output must be known and equal to the expected bit. The testbench also searches,
without using the trace, for the smallest delay and polarity that explain the
whole output of each chain, and fails when they differ from the traced ones.

Icarus is the default simulator. With ``--simulator verilator`` the same
testbench is compiled with Verilator instead, and the lane is run this way. The
kit's cell models are built from user-defined primitives, which Verilator does not
read, so ``tests/scan/cell_models.py`` writes two-state models of every LVT, RVT
and SLVT cell from the ``function``, ``ff`` and ``latch`` groups of the typical
Liberty files. The ICG cells have only a state table there. Their model is a
latch that takes ``ENA | SE`` while ``CLK`` is low, and ``GCLK`` is ``CLK`` ANDed
with the latch output. A two-state simulation has no X, so every flip-flop starts
from a random value (``+verilator+rand+reset+2``) and the unknown count is always
0. Verilator converts and builds with 6 jobs (or ``$SCAN_THREADS``), and the
model runs on one thread.

Running
~~~~~~~

::

    scripts/scan_shift.sh build/enc_tile/results/6_final.v 8
    scripts/scan_shift.sh build/enc_tile/views/enc_tile.v 8
    scripts/scan_shift.sh build/enc_lane/results/1_2_yosys.v 9 [--tile-netlist FILE]
    scripts/scan_shift.sh build/enc_lane/results/6_final.v 9 --simulator verilator

The arguments are a Verilog netlist and its number of chains, which must equal the
width of ``scan_in`` and ``scan_out``. The level follows from the module that the
netlist defines. A lane netlist takes its tile from ``--tile-netlist``, or else
from ``build/enc_tile/results/6_final.v`` when that file exists and from
``build/enc_tile/views/enc_tile.v`` otherwise. An odb must first be written out as
Verilog.

The cell models are copied into ``build/checks/scan/cells/`` (or under
``$CHECKS_BUILD``) with the suffix renamed for ``_L``, ``_R`` and ``_SL``, as for
the four-state check. In these copies the ``Q`` and ``QN`` outputs of the
sequential cells have a 10 ps delay. The clock trees of the routed netlist have
zero delay, and the delay keeps a flip-flop from seeing the new value of the one
before it at the same edge. The Verilator models need no delay, because every
clock net settles before the flip-flops update. They are written to
``build/checks/scan/verilator_cells.v``. The trace and simulation logs are kept in
``build/checks/scan/LEVEL/``, and the Verilator build in its ``verilator/``
folder. The simulation is not run when the trace fails. A tile run takes about
25 s in Icarus and 35 s with Verilator.

Results
~~~~~~~

The routed tile (``6_final.v``, the same file as ``views/enc_tile.v``) passes.
Its 1,755 SDFH cells are all on the eight chains, and no chain contains an
inverter, so the polarity follows the parity of the length.

=====  ======  ===========  ========
chain  stages  scan_out     measured
=====  ======  ===========  ========
0      219     inverted     219
1      219     inverted     219
2      220     true         220
3      219     inverted     219
4      219     inverted     219
5      220     true         220
6      219     inverted     219
7      220     true         220
=====  ======  ===========  ========

::

    chain 7 traced 220 measured 220 inverted 0 unknown 0 mismatches 0
    SCAN PASS 8 chains, 472 shifts

The tile gives the same figures with Verilator.

The routed lane of run L7 (``build/enc_lane_l7/results/6_final.v`` with the routed
tile, 464,000 cells flat) passes with Verilator. All 29,800 scan cells lie on the
9 chains. Chain 8 is the ``pclk`` chain.

=====  ======  ===========  ========
chain  stages  scan_out     measured
=====  ======  ===========  ========
0      3702    true         3702
1      3702    true         3702
2      3718    true         3718
3      3703    inverted     3703
4      3702    true         3702
5      3718    true         3718
6      3702    true         3702
7      3719    inverted     3719
8      134     true         134
=====  ======  ===========  ========

::

    chain 8 traced 134 measured 134 inverted 0 unknown 0 mismatches 0
    SCAN PASS 9 chains, 7470 shifts

The run took 7 min 24 s. Verilator needed 3 min 20 s and 4.6 GB to convert the
netlists and 1 min 15 s to build the model with 6 jobs, and the 7,470 shifts
took 2 min 38 s on one thread.

Before the lane's chains were stitched, the synthesized lane (``1_2_yosys.v``)
drove every ``scan_out`` bit from a tie cell through a buffer, its own registers
were still ``DFFHQNx1``, and the ``scan_in`` of every tile was tied low. The check
failed on it without simulating:

::

    scan cells 28080 on chains 0
    SCAN FAIL chain 0 not connected: tied to 0 by TIELOx1_ASAP7_75t_L _14240_
    ...
    SCAN FAIL chain 8 not connected: tied to 0 by TIELOx1_ASAP7_75t_L _14240_
    SCAN FAIL 1720 flip-flops are not scan cells (DFFHQNx1_ASAP7_75t_L 1720)

Seen to fail
~~~~~~~~~~~~

Each bad input below is a copy of the routed tile netlist changed in one place.
All runs ended with a non-zero status.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - ``SI`` pins of two SDFH cells of chain 3 swapped (stages 51 and 121
       counted from ``scan_out``)
     - chain 3 traced with 149 stages, ``SCAN FAIL 70 scan cells are on no
       chain``
   * - ``scan_out[5]`` assigned ``1'b0``
     - ``SCAN FAIL chain 5 not connected: tied to 0``
   * - ``scan_out[0]`` assigned ``scan_in[0]``
     - ``SCAN FAIL chain 0 not connected: length 0, scan_out[0] comes straight
       from scan_in[0]``
   * - ``SE`` of one SDFH cell of chain 6 tied to ``1'b0``
     - trace passes, simulation finds 128 mismatches and 8 unknown samples on
       chain 6 and no delay that explains it, ``SCAN FAIL chain 6 does not
       shift over 219 stages``

A missing netlist ends with ``SCAN FAIL cannot read netlist``, and the tile run
with 9 chains ends with ``SCAN FAIL enc_tile has no scan_in[8:0]``.

An SDFH cell with ``SE`` tied to ``1'b0`` was also run with Verilator, in a copy
of the routed tile (a cell of chain 4) and in a copy of the routed lane of run L7
(the lane's own register ``u_loop_delay.g_entry[28].stored[5]`` on chain 2). Both
traces passed and both simulations failed, the lane run after 8 min:

::

    chain 4 traced 219 measured 0 inverted 0 unknown 0 mismatches 131
    SCAN FAIL chain 4 does not shift over 219 stages

    chain 2 traced 3718 measured 0 inverted 0 unknown 0 mismatches 1879
    SCAN FAIL chain 2 does not shift over 3718 stages

Not covered
~~~~~~~~~~~

* Only shift is checked. Capture with ``scan_en`` low, the test patterns and the
  order of the cells along a chain are not.
* The cells have no delay apart from the 10 ps on flip-flop outputs, and Icarus
  does not run the timing checks of the models. Hold on the chain paths is left to
  the timing reports.
* The clock of each chain is not traced, so a chain that mixes ``clk_core`` and
  ``pclk`` cells would pass when both clocks run in phase, as they do here.
* The rule that no chain ends on a synchronizer's first stage is not checked.
* The Icarus simulation of the routed lane gave no result within 32 minutes and
  was stopped, so the lane is simulated with Verilator only.
* The Verilator cell models are written from the Liberty functions, not taken
  from the kit's Verilog models, and they are two-state. A stage that would hold
  X in Icarus holds a random value there instead, which still shows as a mismatch
  but not as an unknown sample.

Flat timing and clock skew
--------------------------

Sign-off times the lane with the tile as its Liberty view, so it sees neither the
paths inside a tile nor the tile registers' clock arrival. ``scripts/flat_timing.sh``
times the whole lane flat in OpenSTA (``sta``, two threads), one corner to a
session. It reads the platform's Liberty files of the corner for LVT, RVT and SLVT
(``WC``, ``TC`` or ``BC`` for slow, typical and fast), the tile netlist and the top
netlist, and links ``enc_lane``. It then reads the top SPEF, the tile SPEF once
for each ``enc_tile`` instance with ``read_spef -path``, and
``constraints/enc_lane.func.sdc`` with ``clock_tree_built`` set, and propagates
every clock. The SDC takes the mean clock arrival for its port budgets from every
``clk_core`` register of the session, so in a flat run the tile registers count
in it, unlike at sign-off.

By default the inputs are the copies that sign-off writes:

==========  ======================================================
input       default
==========  ======================================================
tile        ``build/signoff/enc_tile_record/layout/final.v`` and
            ``parasitics/CORNER.spef`` beside it
top         ``build/signoff/enc_lane_full/layout/final.v`` and
            ``parasitics/CORNER.spef`` beside it
==========  ======================================================

The load fails before any figure is judged when a file is missing, when the top
does not hold exactly 16 ``enc_tile`` instances (``--tiles``), when a leaf cell has
no Liberty view, when reading a SPEF gives a warning, when ``check_setup -verbose``
reports anything, and when ``report_parasitic_annotation`` finds a driver without
parasitics. Drivers whose output pin has no net (the dummy loads of the clock tree
and unused outputs) are counted and left out, because there is no wire to
annotate.

Both checks write a report and a log into ``build/checks/flat_timing/`` (or
``$CHECKS_BUILD/flat_timing``), end with a ``PASS`` or ``FAIL`` line and exit with a
non-zero status when they fail or cannot run. A line that ``sta`` does not reach
counts as a failure.

Flat timing
~~~~~~~~~~~

The report ``flat_timing_CORNER.rpt`` gives the worst slack, the total negative
slack and the number of violating endpoints for setup and hold, then the five
worst paths of each path group for setup and for hold. Setup is judged at slow
and typical and hold at every corner, and a negative worst slack fails. The last
line gives the judged figures, here from a development run:

::

    FLAT TIMING FAIL fast, hold wns -236.8 ps, tns -2128468.6 ps, 29674 violating endpoints

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The skew check runs at the corner given (slow by default). It takes every
edge-triggered register that ``clk_core`` reaches, in the top and in every tile,
behind clock gates too, and leaves the ``pclk`` registers out. The insertion delay
of a register is the late arrival of the rising clock edge at its clock pin, counted
from the ``clk_core`` port with the driving cell and the 5% late derate of the SDC.
Every register of the lane is rising-edge triggered. The report
``clock_skew_CORNER.rpt`` gives the count, minimum, maximum, mean and spread for the
top's own registers and for each tile instance, the same over all of them, and the
10 latest and 10 earliest clock pins.

The specification limits the insertion delay to 595 ps at every register and the
spread to 100 ps across both levels. The check also fails when no ``clk_core``
register is found, when a register is reached by neither clock, and when the tiles
together do not hold 16 times the registers of the first tile instance, counted
whatever their clock.

Running
~~~~~~~

::

    make flat-timing
    make clock-skew
    scripts/flat_timing.sh timing --corner fast
    scripts/flat_timing.sh skew --max-spread 80
    scripts/flat_timing.sh timing --top-netlist build/enc_lane_trial/results/1_2_yosys.v \
        --tile-netlist build/enc_tile/results/6_final.v \
        --tile-spef build/enc_tile/views/enc_tile_slow.spef --no-top-spef

``make flat-timing`` runs slow and fast, and ``make clock-skew`` runs slow, typical and
fast. The limits apply at slow; typical and fast are reported with no limit.
``--tile-netlist``, ``--tile-spef``, ``--top-netlist`` and ``--top-spef`` replace the
defaults, and ``--max-insertion`` and ``--max-spread`` (in ps) change the limits.
``--no-top-spef`` reads no top parasitics, so that a netlist of an earlier stage
can be timed while the top has none. Such a run always ends with ``FAIL`` and the
line ``top parasitics not read``, and its top nets count as unannotated. A run
takes 4 to 5 minutes and about 7 GB.

Results
~~~~~~~

Neither sign-off run has written its copies yet, and the lane has no routed
netlist. The scripts were run on the synthesized lane
(``build/enc_lane_trial/results/1_2_yosys.v``, no clock tree) with ``--no-top-spef``
and the routed tile (``build/enc_tile/results/6_final.v`` and the flow's
``views/enc_tile_slow.spef`` or ``enc_tile_fast.spef``). Every run failed on the
missing top parasitics. 990 open outputs were left out (56 in each tile are the
dummy loads of the tree), and ``check_setup`` was clean.

=========  ===========  =========  ==============  ====================
corner     check        WNS (ps)   TNS (ps)        violating endpoints
=========  ===========  =========  ==============  ====================
slow       setup        -572.3     -3,509,241.2    10,849
slow       hold         -499.6     -6,835,834.5    30,218
fast       hold         -236.8     -2,128,468.6    29,674
fast       setup        -19.5      -19.5           1 (not judged)
=========  ===========  =========  ==============  ====================

The synthesized top has no clock tree, so its ``clk_core`` net is one unbuffered
net. The tile registers then see the clock 130 to 360 ps after the top registers,
which gives the hold misses from the spine registers into the tiles. The worst
setup paths end at the enables of the port clock gates (``err_valid`` into
``u_port_err_gate.u_icg``), whose input budgets count from a mean arrival that
includes the late tile registers.

The skew check found 29,668 ``clk_core`` registers: 1,588 in the top and 1,755 in
each tile, the same as every register of one tile. The 136 ``pclk`` registers
were left out.

==================  =====  =========  =========  ==========  ===========
group               count  min (ps)   max (ps)   mean (ps)   spread (ps)
==================  =====  =========  =========  ==========  ===========
top                 1588   994.4      1198.9     1107.9      204.5
each tile           1755   1328.6     1354.4     1345.1      25.8
all                 29668  994.4      1354.4     1332.4      360.0
==================  =====  =========  =========  ==========  ===========

Each run took 4 to 5 minutes. These figures describe the unbuilt top tree and are
no estimate of the routed lane. The spread of 25.8 ps inside a tile is its own
tree as routed.

Seen to fail
~~~~~~~~~~~~

Every development run above ended with ``FAIL`` and a status of 1, on
``top parasitics not read`` and, at slow, on both limits:

::

    CLOCK SKEW FAIL insertion 1354.4 ps over 595 ps
    CLOCK SKEW FAIL spread 360.0 ps over 100 ps

A copy of the synthesized lane with the instance ``g_tile[15].u_tile`` removed
failed the skew check on the tile count:

::

    CLOCK SKEW FAIL 15 enc_tile instances in the top, expected 16
    CLOCK SKEW FAIL 26325 clk_core registers in the tiles, expected 16 x 1755

The default inputs, which do not exist yet, end at once with ``FLAT TIMING FAIL
cannot read build/signoff/enc_lane_full/layout/final.v``, and a missing tile SPEF
ends the same way.

A copy of the tile SPEF without its first 50 nets left 800 more nets without
parasitics, and the count of unannotated drivers failed the run:

::

    unannotated drivers: 1579 in tiles, 8402 in the top, 990 open outputs left out
    FLAT TIMING FAIL 9981 drivers without parasitics, first _07676_/Y ...

Not covered
~~~~~~~~~~~

* Only the functional mode is timed flat. The shift mode is left to sign-off.
* A net that crosses a tile edge is complete only with both SPEFs. Without the
  top parasitics, the tile drivers of such nets count as partly unannotated, so
  the development runs could not show that the tile SPEF alone leaves no net out.
* Coupling capacitance is grounded, as ``read_spef`` does by default.
* The insertion delay is the late arrival and has no pessimism removal. Only the
  rising edge is taken, since every register of the lane is rising-edge triggered.
* The reports list five paths of each path group. The figures cover every
  endpoint.

Power ratios
------------

The specification limits standard-cell power at TT to 16% of full load in the
idle run and to 30% in the partial-load run, and no multiplier input of a
disabled tile may toggle in the partial-load run. ``scripts/power_workloads.sh``
measures both with the power check of sign-off. That check simulates the
testbench on the final netlist without cell delays, annotates the activity of
every pin over a window and computes power at TT with the extracted parasitics.

Lane and tiles
~~~~~~~~~~~~~~

In the lane netlist each ``enc_tile`` is a macro, and sign-off counts every
instance with one fixed figure, whatever the workload. ``signoff/enc_lane.toml``
sets that figure (``power.macro_mw``) to 16.04 mW, the highest full-load power of
a tile in place (tile 5 of run L21), so that the top's power and IR checks see
the current of full load. The three lane configurations below include that file
and count the tiles the same way. The lane run therefore gives the power of the
top cells only, once its ``macro_power_mw`` is subtracted. The tiles are
measured in place instead. A tile run is a power run of the tile's final
database in ``build/enc_tile`` whose bench is the lane testbench, with
``bench.instance`` set to one tile (``dut.g_tile[3].u_tile``). The lane RTL then
runs with the tile netlist at that instance, and only the activity of that tile
is counted. Every tile is run for every workload, 48 runs in all, and the total
of a workload is

::

    total = power_mw - macro_power_mw (lane run) + power_mw of the 16 tile runs

The idle and partial-load ratios are their totals divided by the full-load
total.

=========  ======================  ======================================
workload   testbench run           lane configuration
=========  ======================  ======================================
full       ``test=workload``       ``signoff/enc_lane.power_full.toml``
idle       ``test=idle``           ``signoff/enc_lane.power_idle.toml``
partial    ``test=partial``        ``signoff/enc_lane.power_partial.toml``
=========  ======================  ======================================

The three lane configurations add a ``[power]`` table with the run and its
window to ``signoff/enc_lane.toml``. They are generated by
``scripts/power_workloads.py configs``, and the script fails when they differ
from what the vector files give. The 48 tile configurations are generated at
every call into ``build/signoff/power_configs/`` from ``signoff/enc_tile.toml``,
``designs/enc_tile.json``, the bench of ``design.json`` and the lane
configuration of the same workload, and are not committed. Each is a copy of the
tile configuration with its own design file, because a configuration cannot
override the design of a file that it includes. The design file keeps the tile
sources and takes the lane testbench with the rest of the lane RTL, the instance
and the one run of the workload. The ``[power]`` table of the tile configuration,
which gives the tile's own sign-off its full-load run, is left out of the copies,
which take the run and window of the lane workload instead.

Windows
~~~~~~~

Each window opens 256 ``clk_core`` cycles after the later of the last register
access of the run and the first valid symbol or error, so that the applied
configuration has reached every tile and the filters have filled. It closes at
the second last row of ``core.hex``. The lane and tile runs of a workload use the
same window, and the script checks the window that each run reports.

==========  ==================  =====================  ======
run         ``clk_core`` rows   time (ps)              cycles
==========  ==================  =====================  ======
workload    2265 to 3898        2132365 to 3669018     1633
idle        1194 to 2798        1124554 to 2633918     1604
partial     497 to 3298         468677 to 3104418      2801
==========  ==================  =====================  ======

The workload window starts after the STEP change that the run applies in
mid-traffic, so the full-load figure covers adapted coefficients.

Disabled tiles
~~~~~~~~~~~~~~

The disabled tiles follow from the last applied TILE_ENABLE and TILE_FIRST
writes of the ``partial`` run and the effective enable of the specification, and
the run must disable exactly 8 of them. The activity of the lane run covers only
the pins of the top netlist, so the check reads the partial-load tile run of each
disabled tile. The registers that drive the multiplier inputs are found by query
in that run's ``layout/final.odb``: the Booth digit registers (``times_one3``,
``times_two3``, ``negate3``) and ``coef[17:6]`` of every tap, 416 register
outputs in each tile. Each of them must have an annotated activity in
``activity/activity.tcl`` with a toggle rate of zero. A missing pin or a single
toggle fails the check.

Running
~~~~~~~

::

    scripts/power_workloads.sh [--jobs N] [--cores N]
    scripts/power_workloads.sh --tiles-only
    scripts/power_workloads.sh --lane-only

``make power-workloads`` runs the first form. The script generates the tile
configurations, runs the 48 tile runs ``--jobs`` at a time (6 by default, each
``signoff run ... --only power`` with ``--cores`` of 4), then the three lane runs,
and then judges
the ratios and the disabled tiles. ``--tiles-only`` runs the tile runs and the
toggle check, which need only the tile database and the RTL, so they can go
while the lane is still being built. ``--lane-only`` runs the lane runs and
judges with the tile runs that are already there. ``--reuse`` makes only the tile
runs that are missing or stale. ``--out`` moves the folders, and
``--config-prefix`` and ``--tile-config`` take other configurations.

``make signoff`` uses that split: once the tile's views exist it starts ``make
power-workloads-tiles`` with two runs at a time (``EARLY_POWER_JOBS``, log in
``build/signoff/power_tiles_early.log``) beside the tile's sign-off and the top's
build, waits for it after the top's sign-off, and its own checks then run
``make power-workloads``, which reuses those 48 runs and makes the three lane runs.
A failed early call fails ``make signoff``.

A tile run simulates the whole lane with one tile as a netlist. It takes about 7
to 8 minutes on an idle machine, most of it in the Verilator build and the C++
compile, and each compile job needs about 1.5 GB. Six runs at a time can
therefore take 35 GB, so ``--jobs`` must be lowered on a machine that also runs
a layout job. A lane run takes about 2 minutes.

Each run has its own folder and log under ``build/signoff/``
(``power_tile_full_3/``, ``power_tile_full_3.log``, ``power_full/``). A tile run
is used only when its report is newer than the tile database and the sources
that sign-off lists in it are unchanged. A run that fails, a missing or stale
tile run, or a window that differs from its configuration fails the ratios. The
tile figures are written to ``power_tiles.txt`` and the ratios to
``power_workloads.txt``. The output ends with three result lines, and the exit
status is 0 only when every run and every result passes:

::

    POWER TILE RUNS PASS 48 of 48
    DISABLED TILE TOGGLES PASS tiles 8 9 10 11 12 13 14 15
    POWER RATIOS PASS idle ...% (limit 16%), partial ...% (limit 30%)

Results
~~~~~~~

The tile runs were made on the routed tile of run T10 in ``build/enc_tile``. Every
tile run that finished annotated all 102,083 pins. The lane of run L10 was not
routed yet, so no lane run was made and no ratio has been judged.

=========  ==========  =====================  ==========
workload   tile runs   one tile (mW)          sum (mW)
=========  ==========  =====================  ==========
full       16 of 16    15.559 to 16.034       254.226
idle       16 of 16    0.4805 to 0.4807       7.691
partial    0 of 16     not run                -
=========  ==========  =====================  ==========

The runs took 11 to 15 minutes each beside the routing of the top. The partial-load runs were stopped when the machine ran short
of memory, and are still to be made.

Seen to fail
~~~~~~~~~~~~

With the lane of run L7 and only the older tile runs of an earlier tile database
in place (tile 3 of every workload and tiles 3 and 8 to 15 of the partial run),
``--lane-only`` failed the ratios. Sources changed since a run, and missing runs,
are named:

::

    error: .../power_tile_full_3/report.json: rtl/enc_lane.sv has changed since the run
    error: no full run in place for tiles 0 1 2 4 5 6 7 8 9 10 11 12 13 14 15
    workload     top_mw   tiles_mw   total_mw    ratio  limit
    full          7.169          -          -  no valid tile run in place for tiles 0 1 2 3 ...
    POWER TILE RUNS FAIL 4 of 48
    DISABLED TILE TOGGLES FAIL tiles 8 9 10 11 12 13 14 15
    POWER RATIOS FAIL without every tile run in place

A copy of a partial-load run of tile 8 (on the earlier tile database) in which one
coefficient register output (``g_group[0].u_group.g_tap[5].u_tap.coef[9]``) was
given a toggle rate of 2 MHz failed the toggle check, and the run unchanged
passed it:

::

    tile 8 multiplier inputs 416 (32 operand register outputs, 384 coefficient register outputs)
      toggles g_group[0].u_group.g_tap[5].u_tap.coef[9]$_SDFFE_PP0P_.QN 5
    tile 8 toggling 1, without activity 0, over 468.677 to 3104.420 ns

Not covered
~~~~~~~~~~~

* Glitches are not counted, since the activity comes from a simulation without
  cell delays.
* The lane run gives every tile instance no power of its own, not even the
  switching of the top nets that tile outputs drive. The tile runs load each
  output with the 4 fF of the tile's port budget in place of that net. This load
  accounts for 0.293 mW of the 16 tiles in the full-load run. Tile inputs are
  counted once, in the lane, with the pin capacitance of the tile's Liberty view.
* Each tile run counts one instance, and the other 15 tiles of that simulation
  are RTL. The ports of the counted tile see the same cycles either way, since
  the simulation has no delays.
* Power is computed at TT only. The static IR drop at that power is left to
  sign-off.

Floorplan rules
---------------

``scripts/check_tile_floorplan.tcl`` and ``scripts/check_lane_floorplan.tcl`` hold
a database to the floorplan of its level. The tile script checks the outline, the
utilization at the start of placement (read from ``2_floorplan.odb``), pin sides,
layers and tracks, the supply pins, the routing layers and the eight scan chains.
The lane script checks the outline, the rows, order and orientation of the tiles,
the channels, port sides, the routing layers, the supply mesh and the tile pins on
the top's tracks. Each prints a line for every failed rule and exits with status 1.
CI runs them on the placed databases (``make tile-check``, ``make lane-check``).

``make floorplan-check`` runs them on the databases that ``FLOORPLAN_DATABASES``
lists, each given as ``LEVEL:FILE`` and held to the rules of that level. The
default is the final database of each level, and ``make signoff`` runs the target
among its own checks. Every database is checked even after a failure, and the
target fails when a check fails or a file cannot be read.

::

    make floorplan-check
    make floorplan-check FLOORPLAN_DATABASES="lane:build/enc_lane/results/3_place.odb"

Results
~~~~~~~

On copies of the final databases of run L21 the tile passes:

::

    utilization at the start of placement 58.27%
    outline 50.760 x 122.040 um
    chain 7 has 220 flops
    check_tile_floorplan: clean

The lane script's rule for signal wires above M7 read each wire with
``dbWire getShapes``, which the installed OpenROAD does not have, so on a routed top
it stopped with ``Invalid method``. Placed databases hold no signal wires, and the
rule had passed there. It now walks each wire path by path. On a copy of L21's
final top all lane rules pass:

::

    ok    no signal pin or wire above M7 ()
    ok    tile pins on the top's tracks in both orientations (0 off: )
    all floorplan checks passed

Seen to fail
~~~~~~~~~~~~

A copy of the final tile of L21 in which the ``SI`` pin of one flip-flop
(``clr2``) was disconnected failed, and the target ended with status 2:

::

    FAIL chain 1 from scan_in[1] does not end at scan_out[1]
    chain 1 has 8 flops
    FAIL 1544 of 1755 scan flops are on a chain
    check_tile_floorplan: 2 faults
    make: *** [Makefile:57: floorplan-check] Error 1

Release 1.1
-----------

Release 1.1's ECO ran the same checks on its top with ``make sum-enable-checks``, with
their outputs in ``build/checks_sum_enable`` and the power runs from its own
configurations (``signoff/enc_lane_sum_enable.power_*.toml``). Those targets are in
``flow/enc_lane_sum_enable.mk``, which the Makefile of commit ``5c3ff90`` includes and
the current one does not, because the top is now laid out from RTL that holds
SUM_ENABLE.

``scripts/net_changes.py`` is a diagnostic, not a check: it compares the routing of
every net in the start and final DEF that sign-off's frozen check writes
(``build/signoff/enc_lane_sum_enable_full/frozen/``) and sorts the nets whose wires
differ into new nets, nets on a new cell, and the rest by their distance from the
nearest new cell, to show where an ECO's routing spread. It counts every new net with
wires, so its total (716 on run E2) was above the frozen check's ``nets_rerouted``
(696), which is the figure that is judged; on runs E6 and E7, which hold every kept wire
fixed, the two agree (519 and 531). It stops when a file has no COMPONENTS or
NETS section (tried on a file without them).
