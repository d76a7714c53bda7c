Release 1.3: one registered reset in the register file, and the top laid out again
==================================================================================

Release 1.2's register file still let ``presetn``'s synchronizer output reach PREADY
and the set terms of its two requests directly. The mend is an RTL change, so the top
was laid out again from synthesis (run L24), on the tile of T11 rebuilt from its own
inputs, whose RTL is unchanged.

The fault
---------

Release 1.2 registered the synchronizer's output (``apb_reset``) for the registers and
clock gates of the ``pclk`` domain, but PREADY was ``!(apb_reset | synchronizer
output)`` and both requests were set only with ``request_ok = !synchronizer output``.
The functional constraints give the APB outputs an output delay of 3,200 ps, so a
master may sample PREADY as it stood up to 3,200 ps before its edge. With ``presetn``
falling inside that budget before the edge that completes a COEF_CMD or APPLY write,
the master saw PREADY high and PSLVERR low and ended the transfer, while the request
flops, which sample the same asynchronous level at the edge, dropped the command. The
reload, which only ``apb_reset`` stopped, rose at that edge while no other request
could (design review DR-23).

The mend
--------

``enc_apb_regs`` takes one decision at each ``pclk`` edge from ``apb_reset`` alone.
PREADY is ``!apb_reset``, a register output that changes only just after an edge and
is timed as an APB output, and the set terms of the requests no longer take the
synchronizer's output. The first edge after the fall is therefore the last one out of
reset: a transfer that completes there is carried out (its register write, which the
reset values replace at the next edge, and its request, on which the core acts with the
values written before ``presetn``), and a reload due there rises by the same rule. From
that edge PREADY is low, and after the rise it is low at the first three edges, as
before. The flow-only bound from ``test_mode`` to ``pready`` is gone with the path.

Tests before and after
----------------------

The bench now also compares PREADY 3,200 ps before each edge, where a master with the
full budget samples it, and checks that it is the same as 100 ps before the edge, high
at the edge after a fall and low from the next. The APB master of the generator ends a
transfer at the first edge with PREADY high, also while it holds ``presetn`` low. The
new case ``reset_apb_budget`` runs with ``presetn`` driven 5,000, 6,400 and 7,800 ps after
the edge, 3,000, 1,600 and 200 ps before the edge that completes the transfer: eight
COEF_CMD writes, each to a tap that holds 0 under FREEZE and read back after the reset;
three APPLY writes (SUM_ENABLE 0, the partial map, FREEZE 0), each image seen in the
outputs while the registers read their reset values; and ``presetn`` in the ``pclk``
cycle before the edge at which the reload after a core reset is due.

Each was run on release 1.2's RTL (commit ``205b21a``) with the new bench and vectors,
with the bench built as sign-off builds it. ``reset_apb_budget`` with ``presetn``
5,000 ps after the edge and ``+error_limit=100000`` gave 3,298 errors: PREADY low at
every fall, each command's read-back 0, the outputs off after each command and each
APPLY, and at the reload part PREADY alone, since that reload already rose there::

    MISMATCH reset_apb_budget apb row 19 pready expected 0x1 got 0x0
    CHECK reset_apb_budget apb row 19 pready changed within the output budget, 1 then 0
    MISMATCH reset_apb_budget apb row 42 prdata expected 0x4696 got 0x0
    MISMATCH reset_apb_budget core row 179 out_sample expected 0x48 got 0x67
    MISMATCH reset_apb_budget apb row 472 pready expected 0x1 got 0x0

``reset_apb`` (7,800 ps), ``reset_both`` (1 ps) and ``reset_apb_access`` (1 and 7,800
ps) fail there on PREADY at the first edge after a fall. On the mended RTL all 12 runs
pass (``make bench-lane``: 16 of 16 items), with coverage of 100% of lines (306 of
306) and branches (98 of 98), and 30 of 30 and 20 of 20 mutants caught
(``make mutants-lane``). The model's unit tests pass (24 of 24), and the four-state
reset run of the lane's RTL passes.

Run L24
-------

L24 was built with the project's make targets: synthesis to routing at the inputs of
commit ``0f6f6f2``, the ECO stage of the third ECO at those of commit ``9c10b8d``. The
tile's stages were up to date (its RTL and flow inputs are unchanged), and the top was
built from synthesis. Thread counts are pinned (8, and 12 for the top's detailed
routing and ECO).

==============================  ===================  ==========================================
part                            time                 result
==============================  ===================  ==========================================
top, synthesis to routing       20:31 to 21:28       synthesis 31 s, floorplan 70 s, place
                                                     234 s, tree 110 s, route 3,399 s
first ECO (eco.tcl of L23)      21:28 to 22:23       24 taps, 112 hold buffers; figure run:
                                                     ``slack`` and ``clocks`` fail
second ECO                      22:48 to 22:53       stopped: its gate taps moved early gates
                                                     too, and the third ECO replaced it
third ECO                       22:54 to 23:54       3,602 s; 27 taps, 655 hold buffers
final, views                    23:54 to 00:02       final 129 s, views 381 s
top sign-off, figure checks     00:02 to 00:05       ``slack`` and ``clocks`` fail
fourth ECO, views, figures      00:13 to 01:42       not kept (below): port skew 97.1 ps,
                                                     hold -2.8 ps at FF
tile release run (3 jobs)       20:53 to 21:05       SIGNOFF PASS, 28 checks, T11's figures
==============================  ===================  ==========================================

Global routing had no overflow, and the detailed router cleared its violations in eight
rounds (6,999, 1,489, 1,081, 64, 14, 2, 2, 0) in 3,399 s (L22: 7,679 s). At global
route the flow read setup -78.7 ps and hold -34.3 ps (L22: -68.1 and -8.5 ps); the worst
setup path there ran from ``scan_en``, which only the flow times, and the worst hold
path from ``rtile[14]`` to tile 14's ``rst_n``. Extraction before the ECO read setup
-50.9 ps and hold -44.6 ps (L22: -95.6 and -35.2 ps).

The first ECO's run of make stopped after the database was written, because
``eco.tcl`` was edited while OpenROAD was still reading it (it reads a script as it
runs it). The commands up to the write were all those of the committed script, so the
stage's stamp was written from the same hash that make computes and the later stages
ran on that database. Its figure run failed ``slack`` (hold -11.4 ps at FF from
``port_sym[6]`` into the loop-delay line, 6 endpoints) and ``clocks``: port skew
55.8 ps at SS against 47.05 ps (``port_sample[2]`` early, the output stage's samples
late behind their clock gate), and clock slew 82.1 ps at TT on 18 pins of the
loop-delay line's counters, whose leaf net had fed three taps' first buffers. The own
clock check read insertion 498.5 to 614.9 ps at SS (spread 116.5 ps): spine copy 2's
gated trees at 612 to 615 ps and the first half of the filter sum at 610 to 611.5 ps,
which no tap could move, because the ECO moved only register clock pins and the clock
pins of gates that drive registers directly.

The ECO stage now also moves the gate above a gated tree whose registers come late
(spine copy 2's two gates, the output stage's sample gate), keeps taps off nets whose
loads already see more than 30 ps of clock slew at SS, repairs hold to 20 ps (was 10),
and after the repair tries again the gates of late gated trees that setup held back.
The filter sum's first half stayed where it was: its gate's capture paths from
``u_filter_sum.sv4`` read -29.6 ps before the ECO, and after the repair the gate was
already on a tap of its own made in the first pass (a tap at its own arrival, the
nearest to a shift of zero), which the second pass leaves.

Sign-off of L24
---------------

``signoff run signoff/enc_lane.toml --record --only bench,size,routing,slack,power,exceptions,placement,clocks``
on the third ECO's databases: ``placement``, ``size``, ``bench`` (16 of 16), ``exceptions``,
``power`` (265.37 mW at full load) and ``routing`` (0 router violations) pass;
``slack`` and ``clocks`` fail::

    fail setup/func/SS: -0.014288 ns (at least 0), u_filter_sum.sv4$_DFF_P_/QN to
         u_filter_sum.half_sum[24]$_DFF_P_/D; 1 of 5683 endpoints miss
    fail port_skew/func/SS/clk_core: 0.05176 ns (at most 0.04705), port_sample[2]$_DFF_P_/CLK
         at 0.4694, mean 0.5211; 29 of 53 port registers over
    fail slew/func/TT: 65.876 ps (at most 60), u_loop_delay.write_index[4]$_DFF_P_/CLK;
         20 of 1829 pins over
    fail port_skew/func/TT/clk_core: 0.05475 ns (at most 0.04705)
    fail port_skew/func/FF/clk_core: 0.058575 ns (at most 0.04705)

Hold passes at every corner (+1.3 ps at FF). The run's ``--record`` output in
``runs/signoff.csv`` was not kept, which holds release 1.2's figures (L23). No release
run was made, so IR drop, DRC, LVS, equivalence, crossings and gate-level simulation
were not run on L24, and ``make handoff`` was not run.

Own checks of L24
-----------------

==============================  ==============================================================
check                           L24 (third ECO)
==============================  ==============================================================
four-state reset run            pass at both levels
scan shift                      tile 8 of 8 chains (472 shifts), top 9 of 9 (29,905 cells,
                                7,492 shifts)
gating                          96.7% of flip-flops behind clock gates, SLVT 0.3% of cells
floorplan rules                 all pass (final database)
flat timing                     setup -14.3 ps at SS (1 endpoint), hold +30.2 ps at SS and
                                +1.3 ps at FF
clock skew                      fail at SS: insertion 500.7 to 604.5 ps (limit 595), mean
                                555.9 ps, spread 103.9 ps (limit 100); TT 380.1 to 475.2 ps,
                                FF 314.2 to 415.8 ps (no limits there)
Liberty comparison              pass at SS, TT and FF at both levels
power workloads                 not run: the 48 tile runs in place were stopped to free the
                                machine for the fourth ECO (below)
==============================  ==============================================================

Not run or open
---------------

* Release 1.3 is not signed off: the items above stand in ``signoff/pending``.
* The ECO stage's taps are chosen from arrivals read with the taps' nets still without
  wires. In L24 the second pass read the filter sum's first half at 597 ps, and sign-off
  read 604.5 ps; in the first ECO ``u_filter_sum.sv4``'s tap was estimated at 504.7 ps
  (target 555.2 ps) and came at 515.2 ps.
* Next, in the ECO stage: a register whose launched paths miss setup moves earlier
  (``u_filter_sum.sv4``, whose own capture paths keep 438 ps), which then lets the first
  half's gate move; port registers held in a narrower window, since sign-off reads the
  earliest on its early arrival; taps for the loop-delay line's counters, whose leaf
  stands 50 um from its registers.
* A fourth ECO (00:13 to 01:27, 4,462 s, its script not committed) tried the first three of those steps on L24's routed database: a register
  whose launched paths miss setup moves earlier (``u_filter_sum.sv4`` to 518.6 ps),
  port registers held within 15 ps of their mean, taps for clock slew over 44 ps at SS
  (32 taps in the first pass; the second pass moved the first half's gate). Its figure
  run read setup +10.6 ps at SS, but hold -2.8 ps at FF (4 endpoints,
  ``u_core_ctrl.u_apply_sync.u_stage2`` to ``apply_ack``), port skew 97.1 ps at SS
  (``port_sample[2]`` at 423.4 ps: the tap that was to bring its gate 14 ps later
  brought it earlier) and clock slew 60.6 ps at TT on 5 clock pins of the register
  file. It was not kept; the tap estimate for a gate's single clock pin is the weak
  point, and a stage that places taps on the extracted routed database would remove it.
