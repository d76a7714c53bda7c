Release 1.3: one registered reset in the register file, and the top laid out again
==================================================================================

Release 1.2's register file still let ``presetn``'s synchronizer output reach PREADY
and the set terms of its two requests directly. The mend is an RTL change, so the top
was laid out again from synthesis (run L24), on the tile of T11 rebuilt from its own
inputs, whose RTL is unchanged, and finished from L24's routed database by the ECO
stage and the trim (run L24-E7).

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
commit ``0f6f6f2``, the ECO stage of the third ECO at those of commit ``9c10b8d``.
Runs L24-E5 to L24-E7 (below) start from L24's routed database; the release is
L24-E7, whose ECO and trim ran at the inputs of commit ``7e0e39a``. The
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
fifth ECO to figures            03:01 to 04:19       L24-E5 (below): ECO 3,928 s, trim 49 s;
                                                     hold -6.6 ps at FF
sixth ECO to figures            04:24 to 05:54       L24-E6: ECO 4,498 s, trim 59 s; hold
                                                     -0.3 ps at FF
hold patch on L24-E6            05:52 to 06:37       stopped (below)
seventh ECO to figures          06:37 to 08:15       L24-E7: ECO 4,413 s, trim about 60 s;
                                                     every figure check passes
release run                     08:15 to 08:54       SIGNOFF PASS, 30 checks
tile power runs in place        03:00 to 07:55       48 of 48 (two and five jobs); lane
                                                     runs and ratios 08:12 to 08:27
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

Fourth ECO (L24-E4)
-------------------

A fourth ECO (00:13 to 01:27, 4,462 s, its script not committed) tried three steps on
L24's routed database: a register whose launched paths miss setup moves earlier
(``u_filter_sum.sv4`` to 518.6 ps), port registers held within 15 ps of their mean,
taps for clock slew over 44 ps at SS (32 taps in the first pass; the second pass moved
the first half's gate). Its figure run read setup +10.6 ps at SS, but hold -2.8 ps at
FF (4 endpoints, ``u_core_ctrl.u_apply_sync.u_stage2`` to ``apply_ack``), port skew
97.1 ps at SS (``port_sample[2]`` at 423.4 ps: the tap that was to bring its gate 14 ps
later brought it earlier) and clock slew 60.6 ps at TT on 5 clock pins of the register
file. It was not kept: the tap estimate for a gate's single clock pin was the weak
point, and the port registers' window was not what sign-off measures (below).

What sign-off's port skew reads
-------------------------------

The trim stage (below) measures port skew as sign-off does, and on L24-E4's database it
read 97.2 ps at SS where sign-off read 97.1 ps. Sign-off takes each register on a port
path at the mean of its early and late clock arrival (``port_sample[2]`` at 423.4 ps,
from 393.1 and 453.7 ps) and holds it within 5% of the period of the mean arrival of
all 1,677 registers of ``clk_core`` in the top (520.5 ps at SS, 355.0 ps at FF), not of
the port registers' own mean; the SDC's reference register is the one nearest that
mean. Its 53 port registers include those on the scan ports' paths, which the ECO
stage had left out (it found 45). So in L24 the 28 registers behind the gates of
``port_sample`` and ``port_sym`` came some 52 ps under the mean, while the ECO's own
window, around the mean of its 45 port registers, held them. The earlier reading in
this record, that sign-off takes the earliest register on its early arrival, was wrong.

Fifth ECO and the trim (run L24-E5)
-----------------------------------

The ECO stage now:

* counts the registers on the scan ports' paths among the port registers, and holds
  them within 25 ps (``LANE_TAP_PORT_WINDOW``) of the mean late arrival of all the top's
  registers of ``clk_core``;
* gives a gate above a gated tree whose registers come too early a chain of delay
  buffers (``LANE_CLOCK_DELAY_BUFFER``, 15 ps each at SS) beside its clock pin, in place
  of a tap from a later net: a tap's estimate for a gate's single clock pin was 7 to
  46 ps off, a chain's short wires are read well;
* moves a register whose launched paths miss setup earlier (``u_filter_sum.sv4``),
  within its window and what its captured paths allow;
* taps registers over 44 ps of clock slew at SS (was 52), and leaves out a tap that
  would move nothing and mend no slew, so that a gate that setup holds back stays free
  for the second pass;
* gives a leaf of ``pclk`` whose registers see more than 44 ps of clock slew at SS a
  clock buffer at their centre (the register file's ``pair_clk`` leaf, 10 loads, 63.2 ps
  at SS on the routed database).

The trim, a new stage between the ECO and the final report, extracts the ECO's routed
database in a session of its own and swaps threshold-voltage flavours (L, R, SL) of
cells, which keeps every footprint, pin and wire, so its timing is that of the
parasitics it read: cells on data paths under 5 ps of setup at SS become faster, cells
on paths under 5 ps of hold at FF slower (and a capturing register takes the flavour
with the best hold), each swap kept only where the other check stays within its
margin; synchronizer stages and clock cells keep theirs. Where sign-off's port skew
would come within 5 ps of its limit at SS or FF and the farthest register is early and
behind one of the ECO's delay chains, the chain's buffers become slower one at a time.

L24-E5 ran the new ECO stage and the trim on L24's routed database (ECO 3,928 s; 29
taps in the first pass and one for the filter sum's first half in the second, 7 delay
chains of 13 buffers for the gates of ``port_sample``, ``port_sym``, spine copy 0's
symbols, loop-delay entry 0 and output-stage delays 1 to 3, one buffer on the register
file's ``pair_clk`` leaf, 684 and 35 hold buffers; the router cleared its violations
in eight rounds). Its figure run passed ``placement``, ``size``, ``bench`` (16 of 16),
``power`` (265.47 mW), ``exceptions`` and ``routing``; ``clocks`` passed every item and
failed only on the pending row it no longer needed (port skew and clock slew within
their limits at every corner); setup read +18.3 ps at SS, but hold -6.6 ps at FF from
``err_sign`` to ``port_err_sign`` (2 endpoints, in the functional and the shift mode)::

    fail hold/func/FF: -0.00664 ns (at least 0), err_sign to port_err_sign$_DFF_P_/D;
         2 of 5649 endpoints miss

The own checks on L24-E5 read clock insertion 500.5 to 582.0 ps at SS (spread 81.5 ps),
the Liberty comparison, four-state, scan, gating and floorplan passes, flat hold +2.8 ps
at FF, and flat setup -0.3 ps at SS on the path from ``u_core_ctrl.command_tile[2]``
to tile 9's command gate, where the tile's view read its ``coef_sel`` pin at +53.9 ps
(the top's AND3x1 drives 21 fF of wire to the pin with 274 ps of slew at SS, and the
tile's hold buffer behind it takes 76 ps at that slew).

The hold miss came from the SDC's reference register: ``at_mean_arrival`` picks the
register nearest the mean arrival of the clock from the timing at the time the SDC is
read, and the ECO stage and the trim read the SDC before the parasitics, so their
ports' delays counted from another register than sign-off's (the trim, with the SDC
read after the parasitics, reads the same path at -7.0 ps where sign-off reads -6.6 ps).
No flavour swap could mend it (the trim reached -0.3 ps). Both stages now read the
parasitics first, and the trim holds paths from the ports to 10 ps of hold and makes
every cell of a path into a tile faster where the tile's view leaves it under 60 ps.

Sixth ECO (L24-E6)
------------------

L24-E6 ran the ECO stage with the parasitics read before the constraints (4,498 s; the
same 29 and 1 taps, 7 delay chains and ``pclk`` buffer as L24-E5, 684 and 35 hold
buffers). Its repair still left ``port_err_sign``'s hold from ``err_sign`` at -6.6 ps
at FF: the resizer stopped improving that endpoint after 140 of its 820 iterations,
although the path keeps 150 ps of setup at SS. The trim (59 s) made 16 swaps: every
cell of the paths from ``u_core_ctrl.command_tile[2]`` into tiles 8 and 9's
``coef_sel`` faster, and cells of four hold paths slower, which brought
``port_err_sign`` to -1.6 ps in its own reading. Sign-off's figure run on the trimmed
database read hold -0.3 ps at FF there (1 endpoint, in the functional and the shift
mode), setup +19.7 ps at SS, port skew of ``clk_core`` 24.7, 20.4 and 29.0 ps at SS, TT
and FF, and clock slew 35.2 ps at TT; every other item of ``slack`` and ``clocks``
passed.

A hold patch stage was tried on L24-E6's trimmed database (script not kept): two BUFx2
(R) cells before ``port_err_sign/D`` and one each before ``u_port_err_gate.u_icg/ENA``
and ``u_core_ctrl.apply_ack/D``, and only their 7 nets routed again beside every other
wire. The detailed router's first round read 329 violations (275 of M2 spacing, 39 of
M1) across the die, and its second round was at 318 when the run was stopped, as the
ECO stage's notes record for incremental routes on this top. A first start of it had
been ended by the kernel's out-of-memory killer while the own checks of the unpatched
database and the tile power runs shared the machine. The ECO stage instead puts such
chains before endpoints that its repair leaves under half its margin, ahead of its full
reroute (L24-E7).

Seventh ECO (L24-E7), release 1.3's top
---------------------------------------

L24-E7 ran the ECO stage with the hold chains (4,413 s): the same taps, delay
chains and ``pclk`` buffer as L24-E6, three BUFx2 (R) before ``port_err_sign/D`` (hold
-4.8 ps at FF after the repair) and three before ``u_port_err_gate.u_icg/ENA``
(-1.8 ps), then the full reroute (the router cleared its violations in nine rounds: 8,147, 1,202, 876, 56, 4, 2, 1, 1, 0). The trim (about 60 s) made
21 swaps and read setup +15.8 ps at SS and hold +3.2 ps at FF (from -3.4 ps), port skew at most 30.3 ps (FF), the top's registers at 500.7 to 587.9 ps at SS and clock slew at most 37.4 ps.

Sign-off of L24-E7
------------------

The figure run (``signoff run signoff/enc_lane.toml --record --only
bench,size,routing,slack,power,exceptions,placement,clocks``, 08:12 to 08:15) passed all
eight checks and wrote its figures to ``runs/signoff.csv``: setup +15.8 ps at SS
(``u_loop_delay.read_index[0]`` to ``spine_dsym[62]``), hold +3.2 ps at FF
(``u_core_ctrl.u_apply_sync.u_stage2`` to ``apply_ack``), +15.5 ps at SS and +17.4 ps
at TT; port skew of ``clk_core`` 25.6, 21.2 and 30.3 ps at SS, TT and FF (limit
47.05 ps); clock slew 35.3 ps at TT; 265.48 mW at full load; 0 router violations.

The release run (``signoff run signoff/enc_lane.toml -j 8 --release``, 08:15 to 08:54)
gave SIGNOFF PASS with 30 checks (not applicable: frozen, antenna, rebuilt, faults),
lock, design, structure, equivalence, crossings, RTL, gate-level simulation, coverage,
mutants, grid, electrical, corners, SDC and record among them. IR drop at the bumps
reads 1.32% on VDD and 1.40% on VSS (limit 2.5%); LVS passes; DRC passes, its deck run
on 286 of the die's 1,428 windows as sign-off draws them.
``make handoff`` on this build gives HANDOFF PASS (22 files).

Own checks of L24-E7
--------------------

==============================  ==============================================================
check                           L24-E7
==============================  ==============================================================
four-state reset run            pass at both levels
scan shift                      tile 8 of 8 chains (472 shifts), top 9 of 9 (29,905 cells,
                                7,492 shifts)
gating                          96.7% of flip-flops behind clock gates, SLVT 0.3% of cells
floorplan rules                 all pass (final database)
flat timing                     setup +15.8 ps at SS, hold +11.1 ps at SS and +3.2 ps at FF
clock skew                      pass at SS: insertion 500.7 to 587.9 ps (limit 595), mean
                                554.4 ps, spread 87.2 ps (limit 100); TT 380.8 to 470.3 ps
Liberty comparison              pass at SS, TT and FF at both levels
power workloads                 48 of 48 tile runs in place; idle 4.2% and partial load
                                16.3% of full load (limits 16% and 30%); no toggle on the
                                416 multiplier inputs of each of the 8 disabled tiles
==============================  ==============================================================

Not run or open
---------------

* DRC ran on the windows that sign-off draws (``--seed`` draws others); no other seed
  was run.
* The ECO stage's clock taps are still placed from an estimate read while their nets
  have no wires; the trim judges on the extracted database but only swaps flavours.
* Hold at FF keeps +3.2 ps on ``apply_ack``, whose path has only two gates and whose
  cells the trim has made R already.

