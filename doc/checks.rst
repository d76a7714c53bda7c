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

Running
~~~~~~~

::

    scripts/scan_shift.sh build/enc_tile/results/6_final.v 8
    scripts/scan_shift.sh build/enc_tile/views/enc_tile.v 8
    scripts/scan_shift.sh build/enc_lane/results/1_2_yosys.v 9 [--tile-netlist FILE]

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
before it at the same edge. The trace and simulation logs are kept in
``build/checks/scan/LEVEL/``. The simulation is not run when the trace fails. A
tile run takes about 35 s.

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

The lane's chains are not stitched yet. The synthesized lane
(``1_2_yosys.v``) drives every ``scan_out`` bit from a tie cell through a buffer,
its own registers are still ``DFFHQNx1``, and the ``scan_in`` of every tile is tied
low. The check fails on it without simulating:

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
* No stitched lane netlist exists yet, so the lane has only been run to the
  failure above. The lane testbench was compiled with the synthesized lane and
  the routed tile and run once by hand with a header of four stages for each
  chain. Every chain failed with mismatches, because every ``scan_out`` is 0.
