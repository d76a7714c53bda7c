Brambling-ENC lane specification
================================

Brambling-ENC is the echo and near-end crosstalk (NEXT) canceller of one lane of a
quad-port 10GBASE-T PHY. It subtracts from the received sample stream an estimate of
the echo of the lane's own transmit pair and of the NEXT of the other three pairs.
The estimate is the sum of four adaptive transposed FIR filters built from 16
identical tiles. The tile is hardened once as ``enc_tile`` and placed 16 times in
the top level ``enc_lane``. The kit is ASAP7 and the core clock runs at 1.0625 GHz
(941 ps) at the slow corner.

The ports and registers are specified in the interface document (``interface.rst``).
This document gives the function, the number formats, the pipeline with every
register stage, the resets, and the floorplan, clock, scan and power plans.

Function
--------

Each tile holds ``TAPS`` taps (32 in this implementation, 32 to 48 accepted). The
first synthesis of the tile gave about 1,000 cells a tap, so 32 is the accepted
size nearest the estimate of 25,000 cells a tile. A
filter is a run of consecutive tiles, the first of which has its FIRST bit set. A
filter of ``m`` tiles starting at tile ``f`` has ``m * TAPS`` taps. Tap ``j`` of
tile ``f + q`` is filter tap ``k = q * TAPS + j``. Filter tap ``k`` multiplies the
symbol that is ``k`` valid symbols older than the newest one.

The reset map (the default map) is:

========  ======  ======  =====
filter    tiles   taps    pair
========  ======  ======  =====
echo      0 to 6  224     0
NEXT 1    7 to 9  96      1
NEXT 2    10-12   96      2
NEXT 3    13-15   96      3
========  ======  ======  =====

The cancelled sample is the received sample minus the sum of all filter outputs,
rounded half up and saturated to 12 bits. A filter can be left out
of that sum (see Filter sum and output). Coefficients adapt by sign-error LMS on
each valid error. Throughput is one symbol per pair per cycle. The FIR advances
only on valid symbols.

Number formats
--------------

==============================  ======  ==========================================
quantity                        bits    format
==============================  ======  ==========================================
symbol code ``k`` (per pair)    4       unsigned, level ``L = 2k - 15`` (odd, -15 to +15)
level ``L``                     5       two's complement
coefficient ``c``               18      two's complement, saturating
multiplier operand              12      ``c[17:6]``, two's complement
product                         16      ``c[17:6] * L``, exact
partial sum, filter sum ``S``   26      two's complement, 6 fractional bits
received sample ``x``           12      two's complement, integer
cancelled sample ``y``          12      two's complement, integer
==============================  ======  ==========================================

The partial and filter sums are in units of 1/64 of a received-sample LSB. The
cancelled sample is::

    y = sat12( floor( (64 * x - S + 32) / 64 ) )

where ``sat12`` clamps to -2048 to +2047. Adding 32 before the floor rounds a half
up. The sum of all 16 tiles of 48 taps at full scale is 2048 x 15 x 768 =
23,592,960, below 2^25, so the 26-bit sums never wrap. The difference
``64 * x - S + 32`` needs 27 bits.

The update of a coefficient is::

    c = sat18( c + s * L_h * 2^STEP )

where ``s`` is +1 when the error sign bit is 0 and -1 when it is 1, ``L_h`` is the
level of the tap's delayed symbol and ``STEP`` is 0 to 13. ``sat18`` clamps to
-131072 to +131071. The largest term, 15 x 2^13 = 122,880, fits in 18 bits.

Timing conventions
------------------

Edge ``n`` is a rising edge of ``clk_core``. A register "loaded at edge ``n``" holds
its new value from edge ``n`` to edge ``n + 1``, which is cycle ``n``. An input port
sampled at edge ``n`` is stage 0. A latency is the number of edges from the edge
that samples an input to the edge that registers the result.

Tile
----

Tile registers
~~~~~~~~~~~~~~

Every input of the tile is registered once at stage 2 (tile input registers). The
configuration inputs are registered there every cycle. The stage 2 registers are:

=================  =======================================================  =======
register           next value at each edge                                  reset
=================  =======================================================  =======
``rst2``           ``!rst_n``                                               n/a
``en2``            ``cfg_enable & rst_n``                                   n/a
``clr2``           ``!rst_n | (cfg_enable & !en2)``                         n/a
``pair2``          ``cfg_pair``, and likewise ``first2``, ``last2``,        n/a
                   ``step2`` and ``freeze2``
``symv2``          ``sym_in_valid & cfg_enable & rst_n``                    n/a
``sym2``           ``sym_in`` when ``sym_in_valid & cfg_enable``,           none
                   else held
``dsymv2``         ``dsym_in_valid & cfg_enable & rst_n``                   n/a
``dsym2``          ``dsym_in`` when ``dsym_in_valid & cfg_enable``,         none
                   else held
``errv2``          ``err_in_valid & cfg_enable & rst_n``                    n/a
``errs2``          ``err_in_sign`` when ``err_in_valid & cfg_enable``       none
``csel2``          ``coef_sel & rst_n``                                     n/a
``cwr2``           ``coef_wr`` when ``coef_sel``, else held, and            none
                   likewise ``ctap2`` and ``cwdata2``
=================  =======================================================  =======

``clr2`` is high in every cycle of reset and in the first cycle after
``cfg_enable`` rises. Registers marked "none" are read only under a valid that is reset, so they
need no reset.

The stage 3 registers are copied once per group of eight taps (``TAPS / 8`` groups,
group ``g`` holds taps ``8g`` to ``8g + 7``). Each copy sits at its group and
drives that group's clock gates:

===========  =========================================================  ==========
register     next value at each edge                                    clock gate
===========  =========================================================  ==========
``pe3``      ``symv2 | clr2``                                           none
``clr3``     ``clr2``                                                   none
``lvl3``     level of code ``sym2[4*pair2+3 : 4*pair2]``                ``symv2``
             when ``symv2``, else held
``ce3``      ``ue | we | rst2``, with ``ue = errv2 & !freeze2``         none
             and ``we = csel2 & cwr2 & (ctap2 in group g)``
``ue3``      ``ue``                                                     none
``we3``      ``we``                                                     none
``crst3``    ``rst2``                                                   none
``sgn3``     ``errs2``                                                  none
===========  =========================================================  ==========

The operand register ``lvl3`` is held as the three radix-4 Booth digits of the
level, one copy for every four taps.

One copy per tile of ``wtap3 = ctap2`` and ``wdata3 = cwdata2`` is loaded when
``csel2``. The read register ``rdata3`` is loaded with ``c[ctap2]`` (the
coefficient's value in that cycle) when ``csel2 & !cwr2``, and drives
``coef_rdata``. It resets to zero on ``rst2``.

Partial sums
~~~~~~~~~~~~

Tap ``j`` holds the partial sum register ``p[j]``. At each edge, in every group
whose ``pe3`` is high::

    p[j] = 0                                     if clr3
    p[j] = p[j+1] + c[j][17:6] * lvl3            otherwise

``p[TAPS]`` is ``psum_in``, or zero when ``last2`` is high. ``p[0]`` drives
``psum_out``. When ``pe3`` is low the partial sums hold. The coefficient in the
product is the register's value in the cycle before the edge.

History
~~~~~~~

The history holds ``TAPS`` entries ``h[0]`` to ``h[TAPS-1]`` of 5 bits, a present
bit and a symbol code. At each edge::

    h[*] = 0 (absent, code 0)                     if clr2
    h[0] = first2 ? {1, dsym2 code of pair2} : hist_in,
    h[j] = h[j-1]                                 else if dsymv2
    hold                                          otherwise

``h[TAPS-1]`` drives ``hist_out`` (bit 4 is the present bit, bits 3 to 0 the code).
The history is a stage 3 register of the delayed-symbol path. Its clock gate enable
``dsymv2 | clr2`` is formed from stage 2 registers and registered beside the gate.

Coefficient update
~~~~~~~~~~~~~~~~~~

At each edge, in every group whose ``ce3`` is high, tap ``j`` of the group does::

    c[j] = 0                                      if crst3
    c[j] = wdata3                                 else if we3 and wtap3 == j
    c[j] = sat18(c[j] + s * L(h[j]) * 2^step2)    else if ue3 and h[j] is present
    hold                                          otherwise

where ``s`` follows ``sgn3``. The history entry and ``step2`` are those in the
cycle before the edge. A coefficient write from the register file therefore
replaces the LMS update of its own tap in that cycle, and every other tap updates
as usual. An absent history entry gives no update, so taps whose history has not
filled since a reset or an enable keep their coefficients.

Enable and disable
~~~~~~~~~~~~~~~~~~

While ``en2`` is low the tile holds every register except the coefficient access
registers: its partial sums, operands, history and coefficients do not change, so
no multiplier input toggles. Symbols and errors taken before ``en2`` falls still
update the partial sums and coefficients one and two edges later. Coefficient reads and writes work in a disabled tile,
so software can preload coefficients and then enable the tile. In the cycle after
``cfg_enable`` rises (``clr2`` high), every history entry is marked absent at the
next edge and the partial sums are cleared one edge later. Until then ``psum_out``
keeps the value that it held while disabled. Coefficients are kept. A symbol or
delayed symbol that arrives in that cycle is not taken.

Tile latencies
~~~~~~~~~~~~~~

Counted from the tile's input edge (stage 2): operand at +1, partial sum at +2.
Error: update enable at +1, coefficient at +2. Coefficient access: ``coef_rdata``
at +1, write at +2. Delayed symbol: history at +1.

Top level
---------

Pipelines
~~~~~~~~~

==========  ===========================  ===========================  ==========================
stage       symbol path                  error path                   delayed-symbol path
==========  ===========================  ===========================  ==========================
0           port register (west)         port register (east)         port register (shared)
0 + D       (none)                       (none)                       loop-delay line, ``D`` cycles
1           spine register, per quarter  spine register, per quarter  spine register, per quarter
2           tile input register          tile input register          tile input register
3           tile operand register        tile update-enable register  tile history
4           tile partial sum             coefficient updated
5           filter sum, per half
6           filter sum, final add
7           subtract, round, saturate,
            output register (east)
==========  ===========================  ===========================  ==========================

``D`` is LOOP_DELAY. The spine registers stand in four copies, one for each quarter
of the array: copy ``q`` feeds the tiles of columns ``2q`` and ``2q + 1`` in both
rows (tiles ``2q``, ``2q + 1``, ``14 - 2q`` and ``15 - 2q``) and is placed in the
middle channel at the centre of their input pins. The filter sum's half 0 is tiles
0 to 7 (south row) and half 1 tiles 8 to 15 (north row). The port registers take a
valid only while the core is out of reset (see Resets). Data registers load only
with their valid.

Loop-delay line
~~~~~~~~~~~~~~~

The line is written at every edge with the symbol port register and its valid. The
delayed-symbol spine register is loaded at edge ``n`` with the port register's
content of cycle ``n - 1 - D``. With ``D = 0`` it takes the port register directly.
The line holds 64 entries, so ``D`` reaches 63. The valid bits of the line are
reset by the core reset. A change of LOOP_DELAY takes effect at the next edge, and
the delayed stream then skips or repeats entries.

The history of a filter's first tile therefore receives, at edge ``n + D``, the
symbol that the operand registers received at edge ``n``. An error that reaches
the update-enable register at edge ``u`` pairs with the symbols that formed an
output at edge ``u - D``. LOOP_DELAY must be set to the loop length in cycles
counted from the operand register to the update-enable register::

    LOOP_DELAY = 4 + D_ext + 3 = D_ext + 7

where ``D_ext`` is the number of edges from the edge that registers
``out_sample`` to the edge that samples the matching ``err_sign``. The pairing
holds for any valid pattern, because the delay is counted in cycles.

Configuration distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps an image of the configuration registers (ENABLE, FIRST, PAIR,
STEP, LOOP_DELAY, FREEZE and SUM_ENABLE), loaded in one cycle
by an apply. Each tile's configuration inputs and the filter sum's selection are
these functions of the image. The image holds the
effective enables and the one-hot step themselves, computed from the register
file as it loads, so that no long chain lies between the image and the tiles::

    eff(i)        = ENABLE(i) & (FIRST(i) | eff(i-1)),   eff(-1) = 0
    cfg_enable(i) = eff(i)
    cfg_last(i)   = FIRST(i+1) | !eff(i+1) | (i == 15)
    cfg_first(i)  = FIRST(i),  cfg_pair(i) = PAIR(i)
    cfg_step      = one-hot STEP (bit STEP set),  cfg_freeze = FREEZE
    sum(i)        = eff(i) & FIRST(i) & SUM_ENABLE(i)

A disabled tile also stops every tile above it in its filter. Tile 0 takes zero as
``hist_in``, and tile ``i`` takes tile ``i-1``'s ``hist_out``. Tile ``i`` takes
tile ``i+1``'s ``psum_out`` as ``psum_in``; tile 15 takes zero.

Filter sum and output
~~~~~~~~~~~~~~~~~~~~~

The top carries the symbol valid along stages 1 to 4 (``sv4`` at stage 4). At edge
``n`` (stage 5), each half registers, in carry-save form, the sum over its tiles
``i`` with ``sum(i)`` in the image of cycle ``n - 1``, of ``psum_out(i)``, or zero
when ``sv4`` is low. Stage 6 adds the two halves (26 bits, ``S``). The
received sample and its valid are delayed to stage 6. At stage 7 the output
register loads ``y`` from ``x`` and ``S`` when the delayed sample valid is high,
and holds otherwise. ``out_sample_valid`` is the delayed sample valid.

Bit ``i`` of SUM_ENABLE lets the filter that starts at tile ``i`` into the sum. In
the default map bit 0 is the echo filter and bits 7, 10 and 13 are NEXT 1 to 3.
The bit of a tile that is not the first of an effective filter changes nothing.
The reset value 0xFFFF leaves every filter in. A change reaches both halves at the
same edge, like any apply.

A filter that is left out keeps filtering, so once it is put back it gives its
full output from the first cycle. With FREEZE clear it also keeps adapting, on an
error that no longer depends on its output. While the error still holds the echo
or NEXT that the filter would cancel, nothing balances its updates, and its
coefficients drift one way until they saturate. A filter that is put back
with such coefficients adds a large error and has to adapt back. Software should
therefore set FREEZE in the apply that leaves a filter out, for example to measure
the echo or one NEXT alone. It should clear FREEZE only in a later apply, once
LOOP_DELAY cycles have passed since the filter was put back, because until then
the errors that arrive were formed on outputs without the filter and would move its
coefficients the same way. An apply started 8 ``pclk`` cycles after APPLY reads 0
covers the largest LOOP_DELAY.

A received sample is paired with the filter sum of the symbols that arrived in
the same cycle. The four cases of the two input valids are:

=================  ===================  ======================================================
``tx_sym_valid``   ``rx_sample_valid``  result, 7 cycles later
=================  ===================  ======================================================
1                  1                    ``y`` from ``x`` and the filter sum, valid
0                  1                    ``y`` from ``x`` and a filter sum of zero, valid
1                  0                    the filters advance, no output, ``out_sample`` holds
0                  0                    nothing, ``out_sample`` holds
=================  ===================  ======================================================

Tiles enabled in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let an apply load the image at edge ``A`` and make tile ``i`` effective. The filter
sum takes the new selection at edge ``A + 1``, and tile ``i - 1`` loads the new
``cfg_last`` into ``last2`` at the same edge. Tile ``i`` clears its partial sums
only at edge ``A + 3``, so its ``psum_out`` in cycles ``A`` to ``A + 2`` is still
the partial sum that it held while it was not effective. That held sum enters the
result in two cases:

* Tile ``i`` starts a filter whose SUM_ENABLE bit is set. Stage 5 adds the held
  sum at each of the edges ``A + 1`` to ``A + 3`` at which ``sv4`` is high, so it
  is subtracted from the outputs of the symbols sampled at edges ``A - 4`` to
  ``A - 2`` (registered at edges ``A + 3`` to ``A + 5``).
* Tile ``i`` joins the filter of tile ``i - 1``, which was effective before the
  apply. The last tap of tile ``i - 1`` adds the held sum from ``psum_in`` at each
  of the edges ``A + 2`` and ``A + 3`` at which it takes a symbol, that is with
  the symbols sampled at edges ``A - 2`` and ``A - 1``. The held sum then runs
  down the chain and is subtracted from the output of the symbol that follows
  each of these by ``(i - f) * TAPS - 1`` valid symbols, where ``f`` is the
  filter's first tile. With every symbol valid, tile 6 of the echo filter changes
  the outputs at edges ``A + 196`` and ``A + 197``.

A tile that becomes effective in the same apply as the tile below it adds nothing,
because the tile below takes no symbol before both have cleared. Outside these
cases the partial sums of a tile that becomes effective start from zero at edge
``A + 3``.

To avoid these outputs, software makes a map change that makes a tile effective
while no symbol is valid, from the start of the access phase of the APPLY write
until APPLY reads 0. That window contains edges ``A - 4`` to ``A - 1`` for any
phase of the two clocks. Where the symbols cannot stop, the outputs named above
must be discarded. They are among the outputs of the symbols sampled in that
window and, for a tile that joins a filter, of the symbols ``(i - f) * TAPS - 1``
valid symbols after them. A filter that is enabled again can also be brought in
with its SUM_ENABLE bit clear and put into the sum by a later apply, which avoids
the first case while the symbols run.

A tile that stays effective while its role changes (FIRST set inside a filter, or
PAIR changed) keeps its partial sums and history. For as many valid symbols as its
filter has taps, the outputs, and with FREEZE clear the coefficient updates, mix
the old and the new map. Software discards those outputs and sets FREEZE in the
apply of such a change.

Latencies
~~~~~~~~~

==============================  ======  ======
path                            edges   limit
==============================  ======  ======
symbol in to cancelled sample   7       10
error in to coefficient         4       7
==============================  ======  ======

The spare cycles are reserved for a product register in the tap, an extra spine
stage, or a register of the signed step term, if placed timing needs one.

Clocks
------

``clk_core`` runs at 941 ps in functional mode. ``pclk`` runs at 8 ns and is
asynchronous to ``clk_core``. Both run at 10 ns in scan shift. Every crossing is
described in the interface document.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each synchronizer's output is
registered once, and every other register and clock gate of the domain takes that
register, so the whole domain enters and leaves reset at the same edge.
``test_mode`` holds both synchronizer outputs inactive.

``rst_core_n`` resets the whole ``clk_core`` domain: the port valid registers, the
loop-delay line's valid bits, the configuration image (to the reset map, with
SUM_ENABLE 0xFFFF), the coefficient command logic, and through the reset tree
every tile. The core reset is registered once in the top (``rtop``) and once per
tile (``rtile``), which drives the tile's ``rst_n``. Through its stage 2 registers
the tile then clears its histories one edge later, and its partial sums and
coefficients one edge after that. The core-ready level is low while ``rtop`` is
high. Pipeline registers behind the port registers are not reset, because the
minimum reset length flushes them. The output register is cleared by ``rtop``, so
the first ``clk_core`` edge after ``rst_core_n`` falls can still register an output,
and ``out_sample`` and ``out_sample_valid`` are 0 from the second edge.

The port registers accept a valid at the first edge at which ``rtop`` was low in
the cycle before. With ``rst_core_n`` released more than a setup time before edge
``n``, the synchronizer output falls after edge ``n + 1``, ``rtop`` falls after
edge ``n + 2``, and the first valid input is taken at edge ``n + 3``.

``presetn`` resets the ``pclk`` register file to its reset values. It does not
touch the core, which keeps its configuration image and its coefficients.
``presetn`` sets the synchronizer at once, and the synchronizer's output is
registered once (``apb_reset``). That register alone decides at each ``pclk`` edge
whether the domain is in reset: every register, clock gate and request of the
domain and PREADY take it, and nothing else takes the synchronizer's output.
``apb_reset`` is set at the first ``pclk`` edge after ``presetn`` falls (for a fall
within a setup time of an edge, at that edge or the next), and every register holds
its reset value from the edge after. PREADY is the inverse of ``apb_reset``, so it
changes only just after an edge, and a master sees the same level anywhere within
its output budget. At the edge at which ``apb_reset`` is set the domain still acts
as out of reset: a transfer completes there with PREADY high and is carried out,
and a request that rises there, from an APPLY or COEF_CMD write or the reload, is
acted on by the core with the values written before ``presetn``, within three
``clk_core`` edges and so before the registers take their reset values. From the
next edge PREADY is low, and no transfer completes until the domain has left reset.
After ``presetn`` rises the synchronizer releases at the second edge and
``apb_reset`` at the third, so PREADY is low at the first three edges and a transfer
completes from the fourth. A transfer that starts in the first cycle after
``presetn`` rises thus waits and then completes normally.

======================  ====================================================  =====================================
reset                   minimum assertion                                     reason
======================  ====================================================  =====================================
``rst_core_n``          4 rising edges of ``pclk`` and 35 of ``clk_core``     ``pclk`` must see core-ready low, so
                                                                              that both requests are cleared
``presetn``             4 rising edges of ``pclk``                            synchronizer, register file, PREADY
======================  ====================================================  =====================================

Both clocks must run while a reset is asserted.

Floorplan
---------

The outline is a rectangle of about 2:1. The tiles stand in two rows of eight, so
that the partial-sum and history chains snake through them. Row 0 (south) holds
tiles 0 to 7 from west to east in orientation N. Row 1 (north) holds tiles 8 to 15
from east to west in orientation S (rotated 180 degrees), so every tile faces the
middle channel with its north edge. Tiles 7 and 8 meet across the middle channel
at the east end.

The tile is 50.760 x 122.040 um. The lane is 507.276 x 273.240 um
(138,608.1 um2), with channels of 10.152 um between the tile columns, a middle
channel of 20.52 um, strips of about 15 um at the west and east ends and 4.32 um
at the south and north edges. The spine copies stand in the middle channel at the centre of their quarter's
tile pins (x of about 71, 193, 315 and 436 um).

==========================  ====================================================
region                      contents
==========================  ====================================================
tile                        one ``enc_tile`` at 58% starting utilization
channel between two tiles   routing only, at most 12 um; no rows, so no
                            repeaters; nets that cross a row of tiles take
                            M5 there (the top's ECO gives them no M3)
middle channel              spines, loop-delay line, filter sum, configuration
                            image, register file, coefficient access, reset tree
west strip                  symbol and sample port registers, scan ports
east strip                  error port register, subtract, output register
==========================  ====================================================

The tile's clock, broadcast, configuration and access pins lie on its north edge
on M5. The chain pins lie on M4, ``psum_in`` and ``hist_out`` near the north-east
corner and ``psum_out`` and ``hist_in`` near the north-west corner, so the chains
of neighbouring tiles in a row face each other across a channel. The kit's tracks
are offset by a quarter pitch, so a tile rotated 180 degrees keeps its pins on the
top's tracks only if its width and height are odd multiples of 24 nm (half the M4
and M5 pitch). They must also be multiples of the site (54 nm) and of the row
(270 nm).

Clock plan
----------

``clk_core`` enters at the lower-left corner. A trunk of SLVT buffers (BUFx12f, one
at the pin and then at most every 100 um) runs up the west strip and east along the
middle channel to its centre. From there a binary tree of equal branches reaches
eight column points in the channel, and each drives the clock pins of the two tiles
of its column, which face each other across the channel. The top's own registers
hang from two root buffers, one tapped from the trunk where it passes the registers
near the west ports and one at the trunk's end, and the tree builder builds their
trees. Delay buffers on the roots balance the top's registers to the tile's
registers, which the tile's sign-off places 218 ps after its clock pin at SS. Loads
more than 60 um from their clock driver are grouped, each group at most 60 um end to
end, and each group gets a buffer of its own on the line from the driver to the
group's centre, 55 um short of the centre (halfway where the line is shorter than
110 um). After routing, a register clock pin over 70 ps of slew at SS gets a buffer
beside it. Clock nets run on M4 to M7.

Every ``clk_core`` flip-flop in the lane sees its clock at most 595 ps after the
port, and all of them lie within 100 ps of each other across both levels, at SS.
The budget at SS is 230 ps inside the tile and about 340 ps from the port to the
tile pins, which leaves room for balancing and repair. Run L20 (flat timing of both levels
with sign-off's parasitics) reads 511.0 to 592.1 ps at SS with a spread of 81.0 ps.

Each tap group has its own clock gates at its centre, and every gate enable comes
from a register beside the gate, because the gated clock reaches the gate early.
The spine copies' gates are the exception to a register beside the gate. Their
enables come from the port valid registers and the loop-delay line, up to about
390 um away, and the top's own timing checks them (at least 150 ps of slack after
the clock tree in run L9).
Every gate enable includes the registered tile reset or clear, so gated registers
take their reset values. Clock gates and synchronizers are wrapper modules around
the kit's cells, and every gate has its test enable on ``scan_en``.

Scan plan
---------

Scan is full scan. Every flip-flop is swapped for an SDFH cell after synthesis,
which has no asynchronous reset. Each tile has eight chains, stitched by location.
The top joins chain ``c`` of the 16 tiles in snake order (tile 0 to tile 15) and
adds its own ``clk_core`` registers at the end, from ``scan_in[c]`` to
``scan_out[c]``. The ``pclk`` registers form the ninth chain. The reset
synchronizer flip-flops stay off the chains, and no chain ends on a
synchronizer's first stage. Shift runs at 100 MHz on both clocks with
``test_mode`` and ``scan_en`` at 1.

Power plan
----------

The tile grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins are
on M6. Tiles route signals on M1 to M6. The top routes on M1 to M7, adds M7
straps over the tiles and an M8 and M9 mesh. The static drop limit of 3% per rail
is split as 0.5% inside the tile and 2.5% in the top, because the two drops add.
The top's power sources model the chip's bumps over the lane, each rail's bumps
at most 50 um apart, each bump as points spread over its pad.

Power is measured at TT from three testbench workloads on the routed netlists:
full load (``workload``), idle (``idle``) and partial load (``partial``, 8 tiles).
Idle must be at most 16% and partial load at most 30% of full load. No
multiplier input of a disabled tile toggles in the partial-load run. At least 92%
of flip-flops sit behind a clock gate, and SLVT cells are at most 28% of cells.

