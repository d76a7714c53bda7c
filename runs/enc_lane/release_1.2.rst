Release 1.2: resets of the register file, and the top laid out again
======================================================================

Release 1.1's top carried two faults where the resets meet the clock crossing, and so
did release 1.0's. Both need RTL changes, so the top was laid out again from RTL that
holds the mend and SUM_ENABLE (run L22), on the tile of T11 rebuilt from its inputs.
Run L23 built the top again from synthesis with the final SDC and with clock taps in
the ECO stage, which mend L22's three clock misses; L23 is release 1.2's top. The ECO
of release 1.1 is no longer built (its patches and scripts run at commit ``5c3ff90``).

The faults
----------

``presetn`` set the register file's reset synchronizer at once, and its output went
unregistered into the D inputs and clock-gate enables of the whole ``pclk`` domain,
while PREADY was a register loaded from it. A transfer whose access phase met the fall
of ``presetn`` therefore completed with PREADY high at the next edge, with the register
file already in reset: the write was lost and an APPLY raised no request. With the fall
shortly before an edge, some registers took the reset at that edge and others one edge
later, so a COEF_CMD write could send a command with reset address and data to the core
(design review DR-23).

The core cleared its read data at the first ``clk_core`` edge of a core reset, while the
``pclk`` side could still see the synchronized acknowledge and core-ready high for up to
two edges. A read met by ``rst_core_n`` after the acknowledge then completed with
COEF_RDATA 0 and ERROR clear (DR-24).

The mend
--------

``enc_apb_regs`` registers the synchronizer's output once (``apb_reset``), and every
register and clock gate of the domain takes that register, so all of them enter reset
at the same edge. PREADY is ``!(apb_reset | synchronizer output)``, so it falls with
``presetn`` and a transfer that the fall meets waits until the domain has left reset.
The APPLY and coefficient requests rise only on a transfer that the master sees
complete (their set terms take the synchronizer's output, one flop each). After
``presetn`` rises PREADY is low for three edges, as before. ``core_rdata`` in
``enc_core_ctrl`` has no reset and loads only when a read completes.

PREADY now takes the synchronizer's output through a gate that ``test_mode`` also
reaches. The flow leaves ``test_mode`` free, so in the first start of L22 the
crossing's 941 ps bound, minus pready's 3,200 ps output budget, applied to that wire,
and the flow read -2,562 ps on it after the tree (``4_cts_final.rpt``)::

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: pready (output port clocked by pclk)
                        941.00  941.00   max_delay
                               -2562.40   slack (VIOLATED)

That start was stopped after the tree and begun again with a bound of 941 ps at the
pin from ``presetn`` and ``test_mode`` to ``pready`` (SDC of commit ``4b2a8f8``).
Sign-off's ``exceptions`` check later found that this bound matches no path in its
modes: sign-off holds ``test_mode``, and the timer does not trace the synchronizer's
set arc, so ``presetn``'s own path to PREADY is not timed. The SDC now applies the
bound to ``test_mode`` in the flow only, which gives the flow the same constraints.
On L22's databases, ``signoff run signoff/enc_lane.toml --only sdc,exceptions,constrained``
with that SDC passes those checks (14 exceptions, 656 excepted endpoints). Run L23
rebuilt the top with it.

Tests before and after
----------------------

Two bench cases were added, each seen to fail on release 1.1's RTL with the new bench
and vectors, and to pass on the mended RTL (``signoff run signoff/enc_lane.toml --only
lock,design,bench``):

* ``reset_apb_access``: ``presetn`` falls in the access phase of a TILE_ENABLE, APPLY
  and COEF_CMD write and of two reads, driven 1, 100 and 7800 ps after the edge.
  Release 1.1's RTL, at each of the three offsets::

      MISMATCH reset_apb_access apb row 37 pready expected 0x0 got 0x1
      CHECK reset_apb_access apb row 37 pready high while presetn is low

* ``reset_core_read``: a read met by ``rst_core_n`` at each of 26 ``clk_core`` edges from
  the acknowledge. Release 1.1's RTL::

      MISMATCH reset_core_read apb row 259 prdata expected 0x14826 got 0x0

The existing runs ``reset_apb`` and ``reset_both`` now check the row whose access phase
meets ``presetn``, which the vectors had left unchecked, and fail on release 1.1's RTL
at that row (``pready expected 0x0 got 0x1``). On the mended RTL all 12 runs pass, with
coverage of 100% of lines and branches and 30 of 30 and 20 of 20 mutants caught.

Run L22
-------

L22 was built from an empty ``build/`` with the project's make targets, stage by stage
as ``make signoff`` runs them, at the inputs of commit ``4b2a8f8`` (the RTL, bench and
vectors of ``db99e97`` and that commit's SDC). Every stage hashes its inputs, and
the thread counts are pinned (8, and 12 for the top's detailed routing). The 48 tile
power runs in place ran beside the top's build, two to seven at a time.

==============================  ===================  ==========================================
part                            time                 result
==============================  ===================  ==========================================
tile, synthesis to views        07:27 to 08:20       route 1,474 s, ECO 746 s
tile sign-off (4 jobs)          08:29 to 08:44       SIGNOFF PASS, 28 checks, T11's figures
                                                     (setup +11.7 ps SS, hold +7.4 ps FF)
top, first start                08:29 to 08:41       stopped after the tree (PREADY's bound)
top, synthesis to views         08:42 to 12:42       place 451 s, tree 363 s, route 7,679 s,
                                                     ECO 5,102 s, final 174 s, views 500 s
tile power runs in place        08:29 to 11:32       48 of 48
top sign-off, figure checks     12:42 to 12:46       6 pass, ``exceptions`` fails
top release run                 from 12:46           not finished at this commit
own checks                      12:42 to 13:05       all pass except the clock skew
==============================  ===================  ==========================================

The detailed router cleared its violations in nine rounds (6,880, 1,569, 1,153, 188,
91, 40, 10, 3, 0), against seven in L21 (6,645 ... 0), and took 7,679 s against 3,076 s
in E8, the last rounds alone about 20 minutes each. Global routing had no overflow.
The top's tree step moved 3 register clock pins to a nearer leaf and split 18 clock
nets at their far loads. Its estimate read the latest top register at 599.8 ps at SS
(``u_filter_sum.sv5..6`` and ``u_output_stage.g_delay[5].stored_valid`` behind
``clk_split_94225``), the same registers as in L20 (592.1 ps after routing).

Extraction before the ECO read setup -95.6 ps and hold -35.2 ps (L13: -72.1 ps and -15.6 ps). The
worst setup path ran from the loop-delay line's read index through ``line_sym[14]``
(219 ps of slew at SS at global route) to ``spine_dsym[62]``. The ECO stage made 479
weak drivers of long nets into BUFx12f or INVx6, routed 1,305 nets again around 25
loads near the slew limit and 9 nets across a row of tiles, resized 95 cells (81 of
them threshold swaps) to end setup repair at +8.0 ps on the estimate, and inserted
93 hold buffers. Its detailed routing cleared its violations in seven rounds
(7,315, 1,141, 805, 41, 9, 9, 0; E8 7,396 ... 0).

Sign-off of L22
---------------

``signoff run signoff/enc_lane.toml -j 8 --record --only
bench,size,routing,slack,power,exceptions,placement --out build/signoff/enc_lane_figures``,
the figure checks alone, wrote L22's figures to ``runs/signoff.csv``::

    FAIL  exceptions   2 of 3 items passed, 122 s
            fail paths: 1 of 15 exceptions match no path in any mode: set_max_delay at constraints/enc_lane.func.sdc:75
    figures: bench_msym_per_s=1062.7 bench_residual_first=90.27 bench_residual_last=5.14 synth_cells=8611 die_area_um2=1.3861e+05 core_area_um2=1.38e+05 cell_area_um2=1961.6 wire_length_um=2.3735e+05 power_mw=264.84 period_ns=0.941 setup_slack_ns=0.002882 hold_slack_ns=0.007538 exceptions=15 excepted_endpoints=656 max_delays_ns=15.082
    SIGNOFF FAIL enc_lane (not signed off): 6 passed; failed: exceptions; not applicable: record; not run: [the rest]

Setup at SS is +2.9 ps (E7 +12.0, L20 +12.9) and hold at FF +7.5 ps, on the tile
views. Bench, size, placement, routing and power pass (264.84 mW with every tile at
16.04 mW). The release run of the whole configuration (``--release -j 10 --out
build/signoff/enc_lane_release``) started after it and had not finished when this
record was written. Its first checks read::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  slack        36 of 36 items passed, 73 s
    PASS  crossings    5 of 5 items passed, 74 s
    FAIL  clocks       11 of 16 items passed, 114 s
            fail port_skew/func/SS/clk_core: 0.063269 ns (at most 0.04705), port_err_valid$_DFF_P_/CLK at 0.5485, mean 0.4852; 2 of 53 port registers over
            fail slew/func/TT: 65.537 ps (at most 60), rtile[4]$_DFF_P_/CLK; 6 of 1829 pins over
    FAIL  exceptions   2 of 3 items passed, 115 s

with placement, size, structure, design, grid, parasitics, electrical, corners, rtl,
constrained, sdc, macros, bench, coverage, routing, power, gate-level simulation, IR,
LVS and mutants passing as well. DRC had not reported. ``port_err_valid`` is among
the top's latest registers (585.1 ps at SS in the flat run below).

Own checks
----------

On the final netlists and the figure run's parasitics (``build/signoff/enc_lane_full``
linked to that run's folder):

===============================  =========================================================
check                            L22
===============================  =========================================================
flat timing, SS                  setup +2.9 ps, hold +29.4 ps (pass)
flat timing, FF                  hold +0.5 ps (pass; sign-off on the tile views +7.5 ps)
clock insertion, SS              489.8 to 591.5 ps against 595 (pass); spread 101.7 ps
                                 against 100 (**fail**)
gated flops, SLVT cells          96.7% and 0.3% over both levels (pass)
four-state reset                 pass at both levels
scan shift                       tile 8 of 8 chains, 472 shifts; top 9 of 9 chains, 29,905
                                 cells, 7,492 shifts (pass)
power workloads                  idle 4.0%, partial 16.2% (pass); 0 toggles on the
                                 disabled tiles' multiplier inputs
Liberty comparison               pass at SS at both levels and at TT for the tile; the
                                 lane at TT and both levels at FF had not ended
floorplan rules                  tile clean, lane all rules pass (final databases)
===============================  =========================================================

The skew is the spread from spine copy 0 and the reset copies of tiles 14 and 15
(``spine_err_sign[0]`` 489.8 ps, ``rtile[14]`` 493.7 ps) to ``u_filter_sum.sv5..6`` and
``u_output_stage.g_delay[5].stored_valid`` (591.4 to 591.5 ps), the same latest
registers as in L20 (592.1 ps). L20's earliest register was 511.0 ps.

Run L23: clock taps in the ECO stage
------------------------------------

L23 rebuilt the top from synthesis with the SDC of commit ``95f06e2`` and the ECO
stage's clock taps, on the tile of L22 (its stages up to date, same inputs). Synthesis,
floorplan, placement (317 s), the tree (300 s) and routing (5,636 s) gave a routed
database byte-identical to L22's: the router's rounds read 6,880, 1,569, 1,153, 188,
91, 40, 10, 3 and 0 as in L22.

The three clock misses of L22 all came from registers that stand apart from the tree
(at SS on L22's routed database, before its ECO):

* clock slew over 52 ps on ten registers far from every leaf (reset copies of the
  tiles, ``rtop``, valid flags of the output stage and the spine), up to 69.0 ps on
  ``u_output_stage.g_delay[3].stored_valid`` and 66.6 ps on ``rtile[4]``, where sign-off
  read 65.5 ps at TT: a slew made by wire reads about the same at TT as at SS, so the
  ECO's old rule, a buffer for a clock pin over 70 ps at SS, never fired;
* the latest registers, ``u_filter_sum.sv5..6`` and ``g_delay[5].stored_valid`` at
  588 ps behind the tree step's split buffer ``clk_split_94225``, 23 ps after the
  middle of the tiles' registers, so the spread to spine copy 0 (487.6 ps) was 100.6 ps;
* of the 45 registers on port paths of ``clk_core`` (mean 500.4 ps), ``port_err_valid``
  at 582.4 ps and ``out_sample_valid`` at 566.8 ps, behind split buffers too.

The ECO stage now gives such a register, or the clock gate in front of it, a chain of
one to three clock buffers beside it, fed from the net of the ungated tree whose
arrival, with the wire and the chain, comes nearest the arrival wanted, within what
setup allows (``flow/enc_lane/eco.tcl``, clock taps). A probe of it on L22's routed
database made 14 taps and, with the new nets not yet routed, read the top's register
arrivals at 492.7 to 567.0 ps and the moved clock pins' slews under 16 ps.
``port_err_valid`` is held at 533 ps by its capture path from ``err_valid`` (59.2 ps
of setup slack, three hold buffers from the tree step).

The first ECO of L23 stopped in detailed routing on two drivers left without loads
and without guides::

    [ERROR DRT-0222] Pin delaybuf_1_clk_core4212/Y is not visited by any guide
    [ERROR DRT-0222] Pin clk_split_94225/Y is not visited by any guide

The stage now removes a leaf whose every load moved, with its buffers up the tree
while a net is left without loads (``clk_split_94225``, ``delaybuf_1_clk_core4212`` and
``delaybuf_0_clk_core4211``), and the stage was run again.

The second ECO ended clean in five rounds (7,735, 1,184, 912, 101, 0; 2,806 s), and a
figure run on it (``--only`` the figure checks and ``clocks``) passed port skew at every
corner but read::

    fail setup/func/SS: -0.012959 ns (at least 0), u_loop_delay.read_index[0]$_DFF_P_/QN to spine_dsym[57]$_DFF_P_/D
    fail hold/func/FF: -0.013929 ns (at least 0), u_loop_delay.g_entry[11].stored[9]$_DFF_P_/QN to rtile[13]$_DFF_P_/SI
    fail slew/func/TT: 109.43 ps (at most 60), u_loop_delay.bypass$_DFF_P_/CLK; 14 of 1829 pins over

Three single-buffer taps hung up to 60 um of wire on
``clknet_2_0__leaf_clk_root_centre_net_regs``, a leaf of 21 registers, whose far
registers then saw 106 ps of clock slew at SS (``u_loop_delay.read_index[0]`` 33 ps
later than before). A tap farther than 15 um from its source now starts with a buffer
beside the source's driver, so that its long wire hangs on a buffer of its own, and the
estimate's wire term is 0.005 ps/um2.

The third ECO (15 rounds to 0, 2,807 s) read setup +9.0 ps at SS and hold +5.9 ps at FF
and passed ``clocks`` at every corner, but sign-off's routing check found one short::

    fail shorts: 1 shorts: clknet_2_2__leaf_clk_root_centre_net_regs to eco_clock_10_net on V1 at 331.713 128.435 um

The leaf that had clocked ``rtile[5]`` kept its wire to that pin, since the stage routes
again only the nets of changed cells and the clock nets keep their wires. The leaves
that lose pins to a tap are now routed again too, and the fourth ECO is L23's.

L23's ECO stage made the same 14 taps (32 buffers in all, three buffers removed with
the leaves they drove), made 479 weak drivers strong, resized 97 cells to end setup
repair at +8.0 ps on the estimate, inserted 102 hold buffers, and routed again every
wire but 617 kept clock nets. Its detailed routing cleared its violations in seven
rounds (7,528, 1,182, 841, 70, 15, 15, 0) in 3,090 s.

==============================  ===================  ==========================================
part                            time                 result
==============================  ===================  ==========================================
top, synthesis to route         13:33 to 15:18       place 317 s, tree 300 s, route 5,636 s;
                                                     routed database equal to L22's
first ECO                       15:19 to 16:00       stopped in detailed routing (DRT-0222)
second ECO to views             16:04 to 16:58       ECO 2,806 s; clock slew and slack fail
third ECO to views              17:02 to 17:55       ECO 2,807 s; one short
fourth ECO to views (L23)       18:03 to 19:00       ECO 3,090 s, final 112 s, views 328 s
tile release run                13:46 to 14:10       SIGNOFF PASS (28 checks, T11's figures)
top figure run                  19:00 to 19:02       8 checks pass
top release run                 from 19:02           SIGNOFF PASS, 30 checks (DRC 1,676 s)
own checks                      19:00 to 19:33       all pass
==============================  ===================  ==========================================

Sign-off of L23
---------------

``signoff run signoff/enc_lane.toml -j 8 --record --only
bench,size,routing,slack,power,exceptions,placement,clocks --out
build/signoff/enc_lane_figures`` wrote L23's figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 32 s
    PASS  clocks       16 of 16 items passed, 90 s
    PASS  routing      6 of 6 items passed, 126 s
    figures: ... cell_area_um2=1970.1 wire_length_um=2.3769e+05 power_mw=265.13 period_ns=0.941
             setup_slack_ns=0.007782 hold_slack_ns=0.008754 exceptions=14 excepted_endpoints=656 ...

with placement, size, bench, power and exceptions passing too. With that, the rows on
``clocks`` and on the clock skew left ``signoff/pending``, which is empty, and the
release run (``--release -j 10 --out build/signoff/enc_lane_release``) followed::

    PASS  equiv        6 of 6 items passed, 69 s
    PASS  crossings    5 of 5 items passed, 52 s
    PASS  clocks       16 of 16 items passed, 104 s
    PASS  slack        36 of 36 items passed, 31 s
    PASS  routing      6 of 6 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 203 s
    PASS  ir           2 of 2 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  drc          3 of 3 items passed, 1676 s
            note: the deck ran on 286 of the die's 1428 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS enc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with lock, placement, size, structure, design, parasitics, electrical, corners, grid,
macros, constrained, bench, rtl, exceptions, sdc, coverage, power, levels and goals
passing too. IR reads 1.32% on VDD and 1.40% on VSS.
``make handoff`` gives HANDOFF PASS (22 files).

Own checks
~~~~~~~~~~

On L23's final netlists and the figure run's parasitics (``build/signoff/enc_lane_full``
linked to that run's folder), with the tile's from its release run:

===============================  =========================================================
check                            L23
===============================  =========================================================
flat timing, SS                  setup +7.8 ps, hold +26.1 ps (pass)
flat timing, FF                  hold +2.4 ps (pass; sign-off on the tile views +8.8 ps)
clock insertion, SS              489.4 to 576.9 ps against 595, spread 87.5 ps against 100
                                 (pass); top registers 489.4 to 571.6 ps
clock insertion, TT              374.4 to 467.8 ps, spread 93.4 ps (reported, no limit)
gated flops, SLVT cells          96.7% and 0.3% over both levels (pass)
four-state reset                 pass at both levels
scan shift                       tile 8 of 8 chains, 472 shifts; top 9 of 9 chains, 29,905
                                 cells, 7,492 shifts (pass)
power workloads                  idle 4.1%, partial 16.3% (pass); 0 toggles on the
                                 disabled tiles' multiplier inputs (tiles 8 to 15)
Liberty comparison               pass at SS, TT and FF at both levels
floorplan rules                  tile clean, lane all rules pass (final databases)
===============================  =========================================================

Against L22: setup +7.8 ps against +2.9 ps at SS, flat hold at FF +2.4 ps against
+0.5 ps, and the latest register at 576.9 ps (a tile register of tile 2) against
591.5 ps; the earliest stays in spine copy 0's region (489.4 ps against 489.8 ps).

Not run or open
---------------

* The DRC deck ran on 286 of the die's 1,428 windows, as sign-off draws them; no other
  seed was run.
* The path from ``presetn`` through the synchronizer's set arc to ``pready`` is not
  timed, and a fall within about 3.3 ns before an edge can reach the request flops
  before the master sees PREADY low (integration notes, Resets).
* Margins: setup +7.8 ps at SS, flat hold +2.4 ps at FF.
* The clock taps are placed from an estimate (the driver's arrival, an Elmore term for
  the wire and fixed buffer delays), which only the routed result checks.
