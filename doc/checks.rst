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
