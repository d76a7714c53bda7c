Design review
=============

The plan of the lane was reviewed twice from the requirements and the plan alone.
Each row gives the failing case found, its severity, the fix now in the
specification, and the test or run that covers it. Rows DR-1 to DR-11 come from
the first review, rows DR-12 to DR-16 from the second, and row DR-17 from a review
of the spine copies after the RTL freeze. The covering runs are the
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
     - PREADY is low while the ``pclk`` domain is in reset.
     - ``lane:reset_apb``, ``lane:reset_both``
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
