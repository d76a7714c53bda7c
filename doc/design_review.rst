Design review
=============

The plan of the lane was reviewed twice from the requirements and the plan alone.
Each row gives the failing case found, its severity, the fix now in the
specification, and the test or run that covers it. Rows DR-1 to DR-11 come from
the first review, rows DR-12 to DR-16 from the second, row DR-17 from a review
of the spine copies after the RTL freeze, rows DR-18 to DR-22 from a review of the
SUM_ENABLE register, and rows DR-23 and DR-24 from faults in the resets of the
register file found after release 1.1 (DR-23 extended by one found after release
1.2). The covering runs are the
runs of the testbenches (``tb_enc_lane`` run ``NAME`` is written ``lane:NAME``) and
the flow records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - History and loop delay counted symbols while the loop is fixed in cycles.
       With gapped valids one LOOP_DELAY pairs an error with the wrong symbol.
     - high
     - LOOP_DELAY counts cycles. The top delays the whole symbol broadcast with
       its valid, and every history shifts on the delayed valid.
     - ``lane:adapt_full``, ``lane:adapt_gap``, ``lane:adapt_sparse`` (residual
       echo bound, closed loop in the testbench)
   * - DR-2
     - With a synchronous tile reset and gated registers, coefficients, partial
       sums and history keep their power-up values, because the gates stay
       closed during reset.
     - high
     - Every gate enable includes a registered copy of the tile reset. Every
       register that the model starts at zero is reset. The minimum reset
       length covers the reset tree.
     - ``lane:reset_core``, ``lane:reset_both``, gate-level runs from random
       starts, the four-state reset run
   * - DR-3
     - A ``presetn`` pulse returned toggle handshakes to zero, so after an odd
       number of applies or commands the core ran a stray action.
     - high
     - Four-phase handshakes. A request rises only from a register write, so a
       reset can only lower it.
     - ``lane:reset_apb``
   * - DR-4
     - A ``rst_core_n`` pulse alone could replay a command, drop one while busy
       clears, skip the reload, or reload an image that is being written.
     - high
     - Core-ready holds APPLY pending and BUSY, accesses end with PSLVERR, a
       caught command sets ERROR, and the core acts only on a request it has
       seen low since its reset. The ``pclk`` side reloads on core-ready rising.
     - ``lane:reset_core``
   * - DR-5
     - Disabling a middle tile left the tiles above it adapting on a frozen
       history. After a reset or an enable, unfilled history entries moved
       every coefficient in lockstep.
     - medium
     - Effective enable chain in the top, present bits in the history, partial
       sums cleared on enable.
     - ``lane:config``, ``tile:tile_enable``, ``tile:tile_reset``
   * - DR-6
     - The one-cycle coefficient accumulate sums to about 0.96 ns in LVT at SS
       against about 0.90 ns available.
     - high
     - STEP is one-hot in the core image, LVT is the main flavour. A register of
       the signed step term is kept in reserve (error latency 5 of 7).
     - placed timing of ``enc_tile``, slack of both paths in the run records
   * - DR-7
     - At 58% a 50 x 112 um tile has too little area per cell.
     - medium
     - Tile outline derived from the synthesized area at 58%.
     - floorplan check in CI (utilization at the start of placement)
   * - DR-8
     - M7 is vertical, and with RVT clock buffers the insertion reaches about
       565 ps before balancing.
     - medium
     - Trunk up the west strip and along the middle channel, with clock nets
       routed on M4 to M7, and a binary tree of equal branches to the column
       pairs of tile pins. LVT clock cells in the tile (218 ps). LVT stages
       took 36 ps each at the top and reached the tile pins at 432 ps, so the
       top's trunk and trees use SLVT ``BUFx12f`` (about 340 ps to the tile
       pins).
     - flat insertion and skew script (``make clock-skew``), record
       ``runs/enc_lane/clock_941ps.rst``
   * - DR-9
     - Bump sources 50 um apart give 2.5 to 3.4% drop in the top alone.
     - medium
     - 0.5% in the tile and 2.5% in the top, sources spread over each pad.
       Each rail has 10 x 5 bumps 50 um apart, each a 16 um pad feeding the M9
       straps under it at three points (``scripts/bump_sources.py``).
     - ``signoff`` ir at both levels (tile 0.23% in T8; top VDD 0.78% and VSS
       8.77% in L7, where the rails beside the tiles had no via, see
       ``runs/enc_lane/signoff_941ps.rst``)
   * - DR-10
     - Tracks are offset by a quarter pitch, so pins of a tile rotated 180
       degrees leave the top's tracks when the width is a multiple of 8.64 um.
     - medium
     - Tile width and height are odd multiples of 24 nm, north pins on M5 and
       side pins on M4.
     - pin-on-track check of the floorplan script, detailed routing of the top
       (L7 routed with no violation)
   * - DR-11
     - The ``out_sample`` budget was computed from the port edge.
     - rejected
     - No change. Budgets count from the mean clock arrival at the port
       registers, so the insertion delay cancels.
     - ``signoff`` timing (port budgets and clocks) of ``enc_lane``
   * - DR-12
     - A core reset during a pending apply or command left the request high.
       The core never saw it low, so it never acknowledged, and APPLY read
       pending forever.
     - high
     - Both requests are held low while synchronized core-ready is low, and the
       reload rises only after core-ready returns. ``rst_core_n`` lasts at
       least 4 ``pclk`` cycles.
     - ``lane:reset_core``
   * - DR-13
     - With every crossing bit synchronized separately, the tap address could
       arrive a cycle after the request and a write could land on the wrong
       tap.
     - high
     - Only requests, acknowledges and core-ready are synchronized. The held
       image, address, data and read data are sampled after the synchronized
       request, under a maximum-delay constraint.
     - ``signoff`` crossings (qualified scheme) and the maximum-delay
       constraints, ``lane:coef``
   * - DR-14
     - Coefficient access to a disabled tile was undefined, and a hold rule
       would drop a preload.
     - medium
     - Reads and writes work in disabled tiles.
     - ``lane:coef`` (preload of a disabled tile, then enable),
       ``tile:tile_access``
   * - DR-15
     - A received sample without transmit symbols had no defined result.
     - medium
     - A sample without symbols is paired with a filter sum of zero. Symbols
       without a sample advance the filters and give no output.
     - ``lane:config`` (all four combinations of the two valids)
   * - DR-16
     - With no wait states, an access in the first ``pclk`` cycle after
       ``presetn`` completed while the registers were still in reset.
     - medium
     - PREADY is low from the second ``pclk`` edge after ``presetn`` falls until
       the ``pclk`` domain has left reset, at the first three ``pclk`` edges after
       ``presetn`` rises (specification, Resets).
     - ``lane:reset_apb``, ``lane:reset_both``, ``lane:reset_apb_access`` (the
       bench checks PREADY at each of these edges)
   * - DR-17
     - Flat timing (L7) read setup -25.6 ps at SS on the enable of the tile's
       delayed-symbol clock gate in tiles 6 and 7, from a spine copy that the
       placer had put about 300 um away, while the top's timing with the tile's
       Liberty view read +3.6 ps. Each of the two spine copies drove eight tiles
       across a whole row, and no script placed them.
     - high
     - The spine stands in four copies, one for each quarter of the array, each
       placed in the middle channel at the centre of its four tiles' input pins
       by the flow. The Liberty comparison of each level showed that the tile's
       view does carry the gate's enable check (``dsym_in_valid`` 33.3 ps in view
       and block at SS), so the gap between flat and hierarchical timing comes
       from what a view cannot carry: the block's own derates and input slew. A
       change of the tile's input registers, first made for the gate check, was
       withdrawn. The review found the spine mapping correct and asked for placed
       timing of the spine gates, whose enables come from the port valid register
       and the loop-delay line up to about 390 um away.
     - every ``lane:`` run, flat timing at SS and FF, the Liberty comparison of
       each level (runs L9 onward)
   * - DR-18
     - NEXT 3 is disabled in mid-traffic and enabled again by an apply that
       loads the image at edge A. Tile 13 clears its partial sums only at edge
       A+3, but ``sum(13)`` is taken from the image, so stage 5 adds the
       ``psum_out`` that the tile held while disabled at edges A+1 to A+3. In the
       model that value was -7,923, which raises three outputs by about 124 LSB,
       while the interface said that the partial sums of newly enabled tiles start
       at zero. Release 1.0's selection has the same lead of three cycles.
     - medium
     - No RTL change. The timing is release 1.0's, and the RTL and the model
       share it bit for bit. Changing it would change release 1.0's configuration
       vectors and the tile's interface timing, while the ECO of release 1.1 is
       limited to the SUM_ENABLE register. The fix is in the specification
       (Tiles enabled in mid-traffic). It gives the edges A+1 to A+3 at which
       stage 5 adds the held sum and the outputs at A+3 to A+5 that carry it, and
       tells software to make a map change that enables tiles while no symbol is
       valid, from the APPLY write until APPLY reads 0, or else to discard those
       outputs. From release 1.1 a filter can also come back with its SUM_ENABLE
       bit clear. The interface no longer says that the partial sums of newly
       enabled tiles start at zero.
     - ``lane:sum_enable`` (NEXT 3 disabled in mid-traffic and enabled again with
       a large tap in tile 13, compared with the model)
   * - DR-19
     - Tile 6 of the echo filter is disabled in mid-traffic and enabled again by
       an apply at edge A. Tile 5's ``last2`` falls at edge A+1, so its last tap
       adds the ``psum_out`` that tile 6 held while disabled (26,495 in the model)
       at edges A+2 and A+3, before tile 6 clears at A+3. Both terms run down the
       chain of tiles 0 to 5, and in the model the outputs at edges A+196 and A+197
       came out 414 LSB too low.
     - medium
     - No RTL change, for the reasons given for DR-18. The fix is in the
       specification (Tiles enabled in mid-traffic). It gives the edges A+2 and
       A+3 at which the last tap of the tile below adds the held sum, with the
       symbols sampled at A-2 and A-1, and the outputs that carry it,
       ``(i - f) * TAPS - 1`` valid symbols later (A+196 and A+197 for tile 6 with
       every symbol valid). The rule for software is the same as for DR-18.
     - ``lane:sum_enable`` (tile 6 of the echo filter disabled in mid-traffic and
       enabled again with a large tap in tile 6, compared with the model),
       ``lane:config`` (tiles 3 and 11 enabled again in release 1.0's vectors)
   * - DR-20
     - ``presetn`` falls in the ``pclk`` cycle after an APPLY write whose only
       change is SUM_ENABLE 0xFF7F. The core loads 0xFF7F about three ``clk_core``
       edges after the request rises, before ``presetn`` can lower the request,
       so NEXT 1 stays out of the sum while SUM_ENABLE reads 0xFFFF and APPLY reads
       0. The interface said for ``presetn`` alone that the core keeps its image
       and that no apply takes place, and gave no outcome for a pending apply.
     - low
     - The interface gains a row for ``presetn`` during a pending apply. An apply
       whose request has risen lands with the values written before ``presetn``,
       so the image can differ from the reset values that the registers then
       read. An APPLY write whose access phase meets the fall of ``presetn``
       completes at the next edge and raises its request there, so it lands in the
       same way (DR-23).
     - ``lane:reset_apb_sum``, ``lane:reset_apb_access``, ``lane:reset_apb_budget``
   * - DR-21
     - ``rst_core_n`` falls and ``rtop`` rises just after a ``pclk`` edge. SUM_ENABLE
       writes that complete at the next two ``pclk`` edges end with OKAY and are
       stored, and the reload on release applies them, because the register file
       sees core-ready low only through its synchronizer. The interface said that
       configuration writes end with PSLVERR while the core is in reset.
     - low
     - The interface ties the PSLVERR of these writes to STATUS reading 0. Writes
       that complete at the first two ``pclk`` edges after ``rst_core_n`` falls,
       and at the third when the first ``clk_core`` edge that samples the reset
       comes at or after the first of them, are taken as when the core is ready,
       and the reload applies the configuration writes among them.
     - ``lane:reset_core_sum`` (SUM_ENABLE writes completing in each of the first
       three ``pclk`` cycles after ``rst_core_n`` falls, with the reset falling
       early and late in its ``pclk`` cycle)
   * - DR-22
     - With LOOP_DELAY 10, the apply at edge A that puts the echo filter back also
       clears FREEZE, as the specification advised. The errors that reach the
       update-enable register at edges A+2 to A+8 were formed on outputs without
       the echo filter, so these seven updates move its taps the same way as the
       drift that FREEZE was set to prevent. With LOOP_DELAY 63 there are 60 such
       updates.
     - low
     - The specification (Filter sum and output) has software clear FREEZE only
       in a later apply, once LOOP_DELAY cycles have passed since the filter was
       put back, and gives an apply started 8 ``pclk`` cycles after APPLY reads 0
       as covering the largest LOOP_DELAY.
     - ``lane:sum_enable`` (the echo filter put back with FREEZE cleared in the
       same apply and in an apply started 8 ``pclk`` cycles after APPLY reads 0,
       with tap 1 of tile 0 read after each, compared with the model)
   * - DR-23
     - ``presetn`` falls in the access phase of an APPLY or TILE_ENABLE write. The
       master saw the write complete with OKAY at the next edge while the register
       file was already in reset, so the write was lost and an APPLY raised no
       request. The synchronizer's output, which rises with ``presetn``, was used
       unregistered in the D inputs and clock-gate enables of the domain, so with
       ``presetn`` falling shortly before an edge some registers took the reset at
       that edge and others one edge later. A COEF_CMD write completing there
       could send a command with the reset address and data to the core. Release
       1.2 registered the synchronizer's output, but PREADY and the set terms of
       the two requests still took it directly: a master that samples PREADY
       within its 3,200 ps output budget saw a COEF_CMD or APPLY write complete
       with OKAY when ``presetn`` fell inside the budget, while the request flops
       dropped it, and a reload due at that edge rose while no other request
       could.
     - high
     - The register file registers the synchronizer's output once
       (``apb_reset``), and that register alone decides at each ``pclk`` edge:
       every register, clock gate and request of the domain and PREADY take it.
       PREADY is its inverse, so a master sees the same level anywhere within its
       output budget. A transfer that the fall meets completes at the next edge
       and is carried out there (its register write, its request, the core acting
       on the values written before ``presetn``), a reload due there rises by the
       same rule, and the domain is in reset from that edge (specification,
       Resets).
     - ``lane:reset_apb_budget`` with ``presetn`` 5,000, 6,400 and 7,800 ps after
       the edge, 3,000, 1,600 and 200 ps before the edge that completes the
       transfer (eight COEF_CMD writes read back, three APPLY writes seen in the
       outputs, ``presetn`` in the cycle before the reload's edge; PREADY compared
       with the model 3,200 ps and 100 ps before every edge), ``lane:reset_apb_access``
       with ``presetn`` 1 and 7,800 ps after the edge, ``lane:reset_apb``,
       ``lane:reset_both``. On release 1.2's RTL ``reset_apb_budget`` fails on the
       coefficients read back, the outputs after each APPLY and PREADY at every
       fall, the reload part on PREADY alone; the other three fail on PREADY at
       the first edge after a fall
   * - DR-24
     - A coefficient read has loaded the core's read data and raised the
       acknowledge. ``rst_core_n`` then falls before the ``pclk`` side has taken
       it. The core cleared its read data at the first edge of the reset while the
       synchronized acknowledge and core-ready still read high on ``pclk``, so the
       read completed with COEF_RDATA 0 and ERROR clear.
     - high
     - The core's read data have no reset and load only when a read completes,
       so they stay stable while the ``pclk`` side may sample them. The read then
       ends either with ERROR and COEF_RDATA unchanged or with the coefficient.
     - ``lane:reset_core_read`` (the reset at each of 26 ``clk_core`` edges from
       the acknowledge; fails on release 1.1's RTL)
