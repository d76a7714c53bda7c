Brambling-ENC interface
=======================

This document gives every port and register of the lane and of its tile, with
reset values and timing, and the outcome wherever two requests can meet on one
resource. Number formats and the pipeline are in the specification.

Top-level ports (``enc_lane``)
------------------------------

=====================  ===  =====  ========  =====  =======================================
port                   dir  width  clock     side   meaning
=====================  ===  =====  ========  =====  =======================================
``clk_core``           in   1                SW     core clock, 941 ps
``rst_core_n``         in   1                SW     core reset, active low, asynchronous
``tx_sym``             in   16     clk_core  W      codes of pairs 0 to 3, pair p in bits
                                                    4p+3 to 4p, level ``2k - 15``
``tx_sym_valid``       in   1      clk_core  W      ``tx_sym`` holds a symbol of every pair
``rx_sample``          in   12     clk_core  W      received sample, two's complement
``rx_sample_valid``    in   1      clk_core  W      ``rx_sample`` is valid
``err_sign``           in   1      clk_core  E      slicer error sign, 1 for negative
``err_valid``          in   1      clk_core  E      ``err_sign`` is valid
``out_sample``         out  12     clk_core  E      cancelled sample, holds when not valid,
                                                    reset 0
``out_sample_valid``   out  1      clk_core  E      ``out_sample`` is new in this cycle, reset 0
``pclk``               in   1                S      APB clock, 8 ns
``presetn``            in   1                S      APB reset, active low, asynchronous
``paddr``              in   12     pclk      S      byte address, bits 1:0 ignored
``psel``               in   1      pclk      S
``penable``            in   1      pclk      S
``pwrite``             in   1      pclk      S
``pwdata``             in   32     pclk      S
``prdata``             out  32     pclk      S      read data while ``psel & penable`` of a
                                                    read (also with PREADY low), else 0
``pready``             out  1      pclk      S      from a register: high at the first ``pclk``
                                                    edge after ``presetn`` falls, then low until
                                                    the ``pclk`` domain has left reset
``pslverr``            out  1      pclk      S      error while ``psel & penable``, else 0
``scan_en``            in   1                W      scan shift enable, 0 in functional mode
``test_mode``          in   1                W      holds the reset synchronizers inactive
``scan_in``            in   9                W      chains 0 to 7 (``clk_core``), 8 (``pclk``)
``scan_out``           out  9                W      chain outputs, undefined in functional
                                                    mode
=====================  ===  =====  ========  =====  =======================================

Stream inputs have no backpressure. Each is taken at a rising edge of
``clk_core`` when its valid is high and the core is out of reset.

Stream timing
~~~~~~~~~~~~~

A symbol sampled at edge ``n`` and a received sample sampled at the same edge give
``out_sample`` at edge ``n + 7``, with ``out_sample_valid`` high for that one
cycle. An error sampled at edge ``u`` updates the coefficients at edge ``u + 4``.
The output is the same for every valid pattern of the inputs, in that the filters
count valid symbols only. ``out_sample`` holds its last value while
``out_sample_valid`` is low.

Register file
-------------

The register file is an APB3 slave on ``pclk``, 32 bits wide. Addresses are byte
addresses, and bits 1 to 0 of ``paddr`` are ignored. PREADY is low at the ``pclk``
edges from the second after ``presetn`` falls to the third after it rises, and high
at every other edge, so outside reset the register file has no wait states
(specification, Resets). An access to an address that is not listed ends with PSLVERR, reads
zero and has no effect. Reads of listed registers never fail. Unused bits read 0
and are ignored on write.

=======  ================  ======  ==============  =============================================
offset   name              access  reset           fields
=======  ================  ======  ==============  =============================================
0x000    TILE_ENABLE       rw      0x0000_FFFF     [15:0] ENABLE of tile i in bit i
0x004    TILE_FIRST        rw      0x0000_2481     [15:0] FIRST of tile i in bit i
0x008    TILE_PAIR         rw      0xFEA5_4000     [2i+1:2i] PAIR of tile i
0x00C    STEP              rw      0x0000_0000     [3:0] step size, 0 to 13
0x010    LOOP_DELAY        rw      0x0000_0000     [5:0] delayed-symbol delay in cycles
0x014    FREEZE            rw      0x0000_0001     [0] stop all coefficient updates
0x018    APPLY             rw      0x0000_0000     [0] write 1: apply; read: apply pending
0x01C    STATUS            ro      0x0000_0000     [0] core ready
0x020    COEF_ADDR         rw      0x0000_0000     [3:0] tile, [13:8] tap
0x024    COEF_WDATA        rw      0x0000_0000     [17:0] write data
0x028    COEF_CMD          rw      0x0000_0000     write: [0] GO, [1] WRITE; read: [8] BUSY,
                                                   [9] ERROR
0x02C    COEF_RDATA        ro      0x0000_0000     [31:0] read data, sign-extended from 18 bits
0x030    SUM_ENABLE        rw      0x0000_FFFF     [15:0] filter starting at tile i enters the
                                                   filter sum while bit i is set
=======  ================  ======  ==============  =============================================

The reset values of TILE_ENABLE, TILE_FIRST and TILE_PAIR are the default map. The
core image resets to the same values, with STEP 0, LOOP_DELAY 0, FREEZE 1 and
SUM_ENABLE 0xFFFF, so the filters run out of reset and adapt only once software
clears FREEZE.

STATUS is not reset by ``presetn``. It follows core-ready, so after ``presetn``
alone it reads 1 from the first access, and writes that need the core ready are
taken.

The SUM_ENABLE bit of a tile that is not the first of an effective filter has no
effect. Leaving a filter out
and the use of FREEZE while it is out are described in the specification (Filter
sum and output).

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers (TILE_ENABLE, TILE_FIRST, TILE_PAIR, STEP, LOOP_DELAY,
FREEZE and SUM_ENABLE) are held on the ``pclk`` side and reach the core only
through an apply. A write of 1 to APPLY bit 0 raises the apply request. The core
loads the whole image in one ``clk_core`` cycle, so a change takes effect in every
tile in the same cycle. APPLY bit 0 reads 1 (pending) from the write until the
handshake has completed, and while the core is not ready.

================================================  ==========================================
access                                            outcome
================================================  ==========================================
configuration write, nothing pending              stored, OKAY
configuration write while apply is pending        PSLVERR, no effect
configuration read                                the ``pclk`` register, also while an apply
                                                  is pending and before the next apply has
                                                  taken it to the core, OKAY
STEP write with a value above 13                  PSLVERR, no effect
APPLY write of 1, nothing pending                 request raised, OKAY
APPLY write of 1 while pending                    PSLVERR, no effect
APPLY write of 0, core ready                      no effect, OKAY
write to STATUS or COEF_RDATA                     PSLVERR, no effect
================================================  ==========================================

Because configuration writes fail while an apply is pending, the image cannot
change while the core samples it.

Coefficient access
~~~~~~~~~~~~~~~~~~

COEF_ADDR selects a tile and a tap, COEF_WDATA holds the write data, and a write to
COEF_CMD with GO set starts a command: a write when WRITE is 1, else a read. BUSY
reads 1 from the start until the handshake has completed, and while the core is
not ready. A read command loads COEF_RDATA with the coefficient when it completes.
A write command leaves COEF_RDATA unchanged. COEF_RDATA holds its value until the
next read command completes. Starting a command clears ERROR.

================================================  ==========================================
access                                            outcome
================================================  ==========================================
COEF_ADDR or COEF_WDATA write, not busy           stored, OKAY
COEF_ADDR or COEF_WDATA write while busy          PSLVERR, no effect
COEF_ADDR write with tap at or above TAPS         PSLVERR, no effect
COEF_CMD write with GO, not busy                  command started, OKAY
COEF_CMD write with GO while busy                 PSLVERR, no effect
COEF_CMD write without GO, core ready             no effect, OKAY
================================================  ==========================================

On the core side a command reaches the selected tile's input register at the
edge after the core acts on it. The tile reads the coefficient at the following
edge, and a write lands one edge later. The core takes no new command while one
is in progress. Commands work on disabled tiles as on enabled ones.

=========================================================  ==================================
meeting                                                    outcome
=========================================================  ==================================
coefficient write and LMS update of the same tap, same      the write wins, and later updates
edge                                                        start from the written value
coefficient write and LMS update of other taps              both take effect
coefficient read and an update of that tap, same edge       the read returns the value before
                                                            the update
apply and coefficient command in the same cycle             independent, both take effect
coefficient write to a tile that is enabled in the same     the write lands, coefficients are
cycle                                                       kept on enable
configuration change in mid-traffic                         every tile and the filter sum
                                                            change in one cycle. A tile that
                                                            becomes effective clears its
                                                            partial sums three edges after the
                                                            image loads, and until then the
                                                            sum that it held while disabled
                                                            can reach the output (see the
                                                            specification, Tiles enabled in
                                                            mid-traffic)
change of role of a tile that stays effective (FIRST set    the tile keeps its partial sums and
inside a filter, PAIR changed)                              history, so for as many valid
                                                            symbols as its filter has taps the
                                                            outputs, and with FREEZE clear the
                                                            updates, mix the old and the new
                                                            map. Software discards those
                                                            outputs and sets FREEZE for such a
                                                            change
SUM_ENABLE change in mid-traffic                            the filter sum changes in one
                                                            cycle for every filter, a filter
                                                            that is put back gives its full
                                                            output at once
=========================================================  ==================================

The ``clk_core`` cycle in which an apply or a command lands follows from the two
clock phases through the synchronizers below, so seen from APB its order against
the stream is free within that window.

Clock crossing
~~~~~~~~~~~~~~

Both crossings are four-phase handshakes. Only the requests, the acknowledges and
the core-ready level pass through two-flop synchronizers. The configuration
registers, the coefficient address and data, the command type and the core's read
data are sampled directly, at a time when they are held stable by the rules
above, with a maximum-delay constraint on those paths. They stay stable under
either reset. ``presetn`` resets the ``pclk`` registers two ``pclk`` edges after it
falls, later than the core acts on a request that has risen (within three
``clk_core`` edges). The core's read data have no reset and change only when a read
completes, so ``rst_core_n`` cannot change them while the ``pclk`` side may sample
them.

``pclk`` side:

* The apply request rises only from an APPLY write or a reload (below). It falls
  when the synchronized acknowledge is seen high. Pending is
  ``request | synchronized acknowledge | !core ready | reload due``, where reload
  due covers the one cycle between core-ready rising and the reload request, so
  APPLY never reads 0 in between.
* The coefficient request rises only from a COEF_CMD write with GO. It falls when
  the synchronized acknowledge is seen high. When a read completes, COEF_RDATA is
  loaded from the core's read data in that cycle. Busy is
  ``request | synchronized acknowledge | !core ready``.
* While the synchronized core-ready is low, both requests are held low. A
  coefficient request caught in this way sets ERROR.
* One edge after the synchronized core-ready rises (seen through a registered
  copy), and only if core-ready was seen high before since the last ``presetn``,
  the apply request is raised (reload). The core then loads the programmed
  configuration registers, and adaptation restarts from zero coefficients. A reload
  due at the first edge after ``presetn`` falls rises there, like every request
  (Resets in the handshake).
  Core-ready counts as seen when its synchronized level is high at a ``pclk`` edge
  after the domain has left reset, from the fourth edge after ``presetn`` rises.
  That synchronizer is not reset by ``presetn``, so a core reset that begins just
  after ``presetn`` rises, while the synchronized level is still high at that
  fourth edge, is followed by a reload of the values that the core already has,
  with APPLY pending meanwhile.

``clk_core`` side:

* Each request is synchronized by two flops that are not reset. The core acts on
  a request only once it has seen it low since its own reset, so a request that
  stayed high through a core reset is not replayed.
* Apply: when the synchronized request is high, the request has been seen low
  and the acknowledge is low, the image is loaded from the ``pclk`` registers and
  the acknowledge rises at the same edge. The acknowledge falls at the edge after
  the synchronized request is seen low.
* Command: at the acting edge ``B`` the core loads the command (tile, tap, write
  data, type). The tile's input register takes it at ``B + 1``, its read
  register at ``B + 2``, and a write lands at ``B + 3``. At ``B + 3`` the core
  loads its read data from the tile (reads only) and raises the acknowledge.
* The core-ready level is high while the core is out of reset.

Resets in the handshake
~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ================================================
event                                        outcome
===========================================  ================================================
``rst_core_n`` alone, idle                   core image back to its reset values,
                                             coefficients zero. On release the ``pclk`` side
                                             reloads the programmed configuration registers
``rst_core_n`` during a pending apply        request cleared while core-ready is low, APPLY
                                             reads pending, then the reload applies the map
``rst_core_n`` during a coefficient command  a command whose request is still high when the
                                             synchronized core-ready falls ends with ERROR
                                             set and COEF_RDATA unchanged, BUSY until ready,
                                             no replay. One whose acknowledge the ``pclk``
                                             side has seen first completes, a read then with
                                             the coefficient in COEF_RDATA
APB access while STATUS reads 0              configuration writes, APPLY and COEF_* writes
                                             end with PSLVERR; reads succeed
APB write completing at the first two        taken as with the core ready, because STATUS
``pclk`` edges after ``rst_core_n`` falls,   falls only through its synchronizer. The
or at the third when the first ``clk_core``  reload applies the configuration writes among
edge that samples it low comes at or after   them
the first of them
``presetn`` alone                            the first ``pclk`` edge after the fall is the
                                             last out of reset: PREADY is high there and
                                             the rows below act as outside reset. From that
                                             edge the domain is in reset: PREADY is low,
                                             and from the next edge every register holds
                                             its reset value and the requests are low. The
                                             core keeps its image and coefficients, and no
                                             apply follows unless a request has risen.
                                             STATUS keeps following core-ready
``presetn`` during a pending apply           an apply whose request has risen, at the
                                             first edge after the fall at the latest, lands
                                             with the values written before ``presetn``, so
                                             the image can differ from the reset values
                                             that the registers then read
``presetn`` during a coefficient command     a command whose request has risen, at the
                                             first edge after the fall at the latest, is
                                             carried out (a write lands), and COEF_RDATA
                                             reads its reset value
APB transfer whose access phase meets the    PREADY is high at the edge that it meets,
fall of ``presetn``                          wherever within its output budget the master
                                             samples it, so the transfer completes there
                                             and is carried out: a read returns the
                                             register's value, a register write is taken
                                             and replaced by the reset value at the next
                                             edge, and an APPLY or COEF_CMD write raises
                                             its request (the two rows above)
``presetn`` falling in the ``pclk`` cycle     the reload rises at that edge like any other
before the reload's edge                     request and lands with the programmed
                                             configuration registers; the registers then
                                             read their reset values, and APPLY reads 0 once
                                             the apply has landed
APB access in the first cycle after          waits with PREADY low until the ``pclk`` domain
``presetn`` rises                            is out of reset, then completes
both resets together                         core and registers at reset values, which
                                             agree, and no reload. A core reset that begins
                                             after ``presetn`` has risen, while the
                                             synchronized core-ready is still high at the
                                             fourth ``pclk`` edge after the rise, is followed
                                             by a reload (see the reload above)
===========================================  ================================================

Tile ports (``enc_tile``)
-------------------------

===================  ===  ======  ===================================  ===========
port                 dir  width   from or to                           edge, layer
===================  ===  ======  ===================================  ===========
``clk_core``         in   1       top clock tree                       N, M5
``rst_n``            in   1       top reset tree, synchronous          N, M5
``sym_in``           in   16      symbol spine                         N, M5
``sym_in_valid``     in   1       symbol spine                         N, M5
``dsym_in``          in   16      delayed-symbol spine                 N, M5
``dsym_in_valid``    in   1       delayed-symbol spine                 N, M5
``err_in_sign``      in   1       error spine                          N, M5
``err_in_valid``     in   1       error spine                          N, M5
``cfg_enable``       in   1       effective enable                     N, M5
``cfg_pair``         in   2       configuration image                  N, M5
``cfg_first``        in   1       configuration image                  N, M5
``cfg_last``         in   1       derived from the image               N, M5
``cfg_step``         in   14      one-hot step                         N, M5
``cfg_freeze``       in   1       configuration image                  N, M5
``coef_sel``         in   1       command for this tile, one cycle     N, M5
``coef_wr``          in   1       command type                         N, M5
``coef_tap``         in   6       command tap                          N, M5
``coef_wdata``       in   18      command write data                   N, M5
``coef_rdata``       out  18      read register                        N, M5
``psum_in``          in   26      tile i+1 ``psum_out``                E, M4
``psum_out``         out  26      tile i-1 ``psum_in`` and filter sum  W, M4
``hist_in``          in   5       tile i-1 ``hist_out``                W, M4
``hist_out``         out  5       tile i+1 ``hist_in``                 E, M4
``scan_en``          in   1       scan enable                          N, M5
``scan_in``          in   8       scan chains                          N, M5
``scan_out``         out  8       scan chains                          N, M5
===================  ===  ======  ===================================  ===========

Every input is registered once at the tile's edge (stage 2) except ``psum_in``,
which feeds the last tap's adder, and ``hist_in``, which feeds the first history
entry. ``psum_out``, ``hist_out`` and ``coef_rdata`` come straight from registers.
