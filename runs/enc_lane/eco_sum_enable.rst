ECO of release 1.1: the SUM_ENABLE register
============================================

Release 1.1 adds the SUM_ENABLE register (specification, "Filter sum and output";
interface, register map) to release 1.0 as an ECO on the routed top of run L20. The
tile is used as released (T11). Release 1.0 has no spare cells, so the ECO adds cells
and routes metal on every layer that it needs.

The patch
---------

``eco/sum_enable_rtl.patch`` adds the register to ``enc_apb_regs``, its image bit to
``enc_core_ctrl`` and the wiring to ``enc_lane``. The patched copy's synthesis has
8,544 cells against release 1.0's 8,519. Counted for each cell type, it has 167 cells
more and 142 fewer, because the synthesis maps the changed cones afresh. The goal on
cells added is twice the 167.

``flow/enc_lane_sum_enable/eco.tcl`` makes the same function from release 1.0's
netlist. It finds every object it joins by query and stops on any structure that it
does not expect. The equivalence check of sign-off then proves the result against the
patched synthesis.

.. list-table::
   :header-rows: 1

   * - function
     - cells added
     - placed beside
   * - address decode of 0x030, write strobe, error response
     - NOR3 x2, NOR2, AND5 x2, INV, AND2, OA21, BUFx12f x2
     - the APB port buffers at the south edge
   * - pending apply, the register's clock enable
     - INV x3, NAND2, AND4, AO21, BUFx12f
     - ``apply_req`` and the FREEZE clock gate
   * - the register, its clock gate and clock buffer
     - SDFH x16, ICGx2, BUFx12f (SLVT)
     - each TILE_ENABLE bit, whose data input it shares
   * - read data
     - OA21 x9, NOR2 x7, OR2 x7
     - the first repeater of each ``prdata`` bit in the middle channel
   * - image bit
     - SDFH x16, NAND2 x16, INVx6 x16
     - each ``cfg_enable`` image register, on its clock leaf
   * - sum mask
     - AND2 x16
     - each tile's term-enable AND3
   * - hold delay on five scan inputs of APB registers (from run E6)
     - BUFx2 (RVT) x5
     - each register's SI pin

Each SUM_ENABLE bit shares the data input of its TILE_ENABLE bit, since both reset to 1
and load ``pwdata``. The image bit is ``NAND2(~SUM_ENABLE, ~rtop)``, as ``cfg_freeze``
is loaded. The mask joins the effective enable ahead of each tile's AND3, not its output,
because the stage-4 valid through tile 0's AND3 carries the filter sum's worst path
(+12.9 ps at SS in L20). A first trial with an AND2 after the AND3 missed setup by
11.0 ps there. The new flops join chain 8 (``pclk``) and the chain of ``cfg_freeze``
(``clk_core``) ahead of those registers, in order of x. Their scan enable and
core-ready inputs take the nearest copy of those trees with at least 100 ps of setup
slack at every load and fewer than 40 loads, because the scan enable's paths keep as
little as 0.6 ps in places.

Every release 1.0 cell is locked while the new cells are legalized, so none moves.

The five hold buffers came last. In runs E4 and E5 (trials below), five scan
connections into APB registers behind ``clk_split_124347`` (``ready_seen``,
``coef_req``, ``apply_req`` and stage 1 and 2 of two synchronizers), each straight from
a register on an earlier clock branch, missed hold at FF by 0.8 to 4.1 ps. The ECO's new
wires beside the kept clock net ``delaynet_23_pclk`` raise it from 17.1 to 20.4 fF, and
``clk_split_124347`` takes 47.9 ps at FF against 39.8 ps, so those registers take their
clock 8 ps later than in release 1.0 (which kept 4.4 ps on the worst of them). An RVT
buffer of about 15 ps at FF now sits before each of the five SI pins; the paths have
10 ns in the shift mode. The registers are named in ``eco.tcl`` with this reason.

.. image:: enc_lane_sum_enable.png

The picture of run E7 (``make sum-enable-picture``) shows the new cells in red, 1 um larger than
drawn, and the wires of their nets in orange: the decode and error logic at the APB
pins on the south edge, the registers and read logic in the middle channel, and the
mask gates beside each tile's sum inputs.

Routing
-------

Run E7 routes only the ECO's nets and never reroutes any other. The ECO stage takes
the wires of every net on a new cell (95 nets) and of every net with M1 or M2 wiring
over a new cell (309 nets, all of them by M2, clock leaf nets among them, since that
wiring covers the new pins' access or shorts them). Then
``flow/enc_lane_sum_enable/route.tcl``:

* removes the fillers before routing and places them again after it, as release 1.0's
  own ECO stage does;
* takes the wires of the one unchanged net whose pin the detailed router could not
  join to its kept wire (``net3007`` on ``u_loop_delay.g_entry[28].stored[12]/D``,
  ``DRT-1231`` in the trials below), listed by name in the script;
* puts an obstruction over every M4 to M7 segment of each clock net that keeps its
  wires, one pitch and one wire width wider on every side (1,780 of them), so that no
  new wire runs on the track beside a clock wire (trial E6: the new wires' coupling
  moved the clock arrivals);
* runs the global router, with M3 taken from it in the channels between tile columns.
  It routes only the nets without wires and leaves the others' guides as release 1.0
  wrote them;
* writes every net that keeps its wires as FIXED, runs the detailed router, writes them
  back as ROUTED and removes the obstructions. The router never rips up a FIXED net,
  so it routes the nets without wires and clears every marker by moving those alone.
  ``flow/enc_lane_sum_enable/wires.tcl`` writes each wire again operation by operation,
  with its points, vias, patch rectangles, non-default rules and pin connections;
  writing all 13,374 wires of E5's ECO database from ROUTED to FIXED and back gave a
  DEF equal byte for byte to the one before.

539 nets were routed (95 on new cells, 309 over them, ``net3007``, and the new nets
with wires) and 13,363 kept their wires. The detailed router ended at 0 violations
after 7 rounds (3,358, 189, 112, 10, 3, 3, 0) in 51 min on 12 threads; the ECO stage
took 3,229 s in all (E6 without the halos: 2,355 s).

``scripts/net_changes.py``, a diagnostic that compares the routing of every net of
release 1.0's DEF and the final DEF, finds 531 nets with new wires: 127 new nets, 95
nets on new cells, 299 release 1.0 nets within 2 um of a new cell, 6 within 5 um and 4
further away, all of them among the nets that the ECO stage took. Sign-off's frozen
check counts the same 531 nets routed again (goal at most 688; E6: 519 by both).

Run E2, the form before, kept the nets over new cells and let the detailed router hold
routed nets only in its first three rounds (its incremental mode): its repair rounds
then routed again 594 release 1.0 nets beside their markers, 207 of them in the middle
channel away from any new cell, and sign-off counted 696 nets routed again.

Earlier forms, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - what was routed
     - outcome
   * - detailed router on the ECO database, every net given new guides by the global
       router
     - the 228 nets on new cells, the rest kept as routed
     - ``[ERROR DRT-1231] Pin u_loop_delay.g_entry\[28\].stored\[12\]$_DFF_P_/D does
       not have access point`` in the 0th round, at 60% with 1,173 violations, on
       ``net3007``, which no new cell touches. Its pin access had covered 2,013 pins.
   * - the same after a pin access run over all 83,970 instances, then
       ``detailed_route -no_pin_access``
     - as above
     - the same DRT-1231 on the same pin, at 60% with 2,147 violations
   * - scratch session from the DEF, every other net made a special net with special
       wires of its own shapes
     - the 211 nets on new cells
     - 37 violations left that the router could not clear, 20 of them M2 shorts with
       held M1 and M2 wires over the new cells
   * - as above, with the 308 nets whose M1 or M2 wiring crossed a new cell
     - 519 nets, routed clean in the router's view
     - sign-off's routing and DRC checks: 137 corner and end-of-line markers between new
       and held wires (89 of them M3 corners), which the router does not check against
       special wires
   * - as above, in rounds that route again the held nets of the router checker's
       markers
     - 519, then 636, then 754 nets
     - 188, then 160 markers with routed nets: no convergence
   * - as above, with held line ends drawn 10 to 20 nm longer
     - 517 nets
     - with M2 to M7 lengthened the router stopped at 18 markers on M2; with M3 to M7,
       the check found 208 markers with routed nets
   * - as above, with M2 and M3 taken from the global router
     - 517 nets
     - with both layers gone, ``DRT-0255`` (no path for ``net2980``); with a fifth of
       them left, 190 markers
   * - run E1: every signal wire but the clock tree's routed again, as release 1.0's own
       ECO stage does
     - 13,064 nets
     - 0 violations after 9 rounds in 58 min; sign-off counts 11,747 nets routed again,
       and the new wires beside the kept clock wires moved the clock arrivals later
       (below)
   * - on E1's ECO database: the kept nets given their release 1.0 guides back (which
       they still had: the global router routes only nets without wires)
     - 219 nets, 13,678 kept
     - the same DRT-1231 on the same pin, at 60% with 976 violations
   * - as above, with the fillers removed before routing
     - 219 nets, 13,678 kept
     - the same DRT-1231 on the same pin
   * - as above, with ``net3007``'s wires taken too (the form of E2)
     - 220 nets, 13,677 kept
     - 0 violations after 7 rounds in 30 min
   * - after E2, on its ECO database: the global router given no capacity on M2 to M4,
       so that the ECO's nets run on M5 to M7 (it routes only the 213 nets without
       wires and counts no kept wire as used, so it had put 1.7 mm of them on M2 and
       M3)
     - 220 nets, 13,677 kept
     - 0 violations after 7 rounds (1,160, 501, 484, 38, 2, 2, 0); the diagnostic
       counts 734 nets with new wires against E2's 716 (231 of them further than 5 um
       from a new cell, against 207). The markers lie at the pins, old and new, not
       along the runs, so the change was not taken.
   * - run E3 (inputs of ``a77a560``): as E2, and the ECO stage also takes the wires
       of the 304 nets with M1 or M2 wiring over a new cell (all of them by M2); one
       kept net, ``_00003_``, held FIXED in the detailed router, which then makes its
       rounds that rip up every net incremental
     - 524 nets, 13,373 kept
     - 0 violations after 7 rounds (3,549, 406, 353, 11, 1, 1, 0) in 29 min, but the
       router's marker rounds rip up kept nets all the same (a FIXED net only changes
       its full rip-ups): the diagnostic counts 910 nets with new wires, 395 of them
       kept ones. Built to its views, not signed off.
   * - run E4 (``936d49c``): every kept net FIXED while the detailed router runs and
       written back as ROUTED after it (``wires.tcl``)
     - 524 nets, 13,373 FIXED
     - 0 violations after 6 rounds (3,192, 117, 52, 12, 2, 0) in 37 min; the
       diagnostic counts 516 nets with new wires, 0 kept ones. Its release run (its
       record run was stopped by mistake): goals pass (nets routed again 516, cells
       resized 25), setup +17.5 ps at SS, and hold at FF -3.8 ps on five scan inputs
       of APB registers (``ready_seen``, ``apply_ack_sync`` stage 1, ``coef_req``,
       ``apply_req``, ``ready_sync`` stage 2), 11.8 ps in all, in the function and
       shift modes. Its power, IR and levels checks could not run: the tile's record
       report had been emptied by a stray start of the tile's sign-off, and was made
       again (SIGNOFF PASS, the same figures) after.
   * - run E5 (``0e23bbc``): as E4, but the clock nets over new cells keep their wires
       (10 of the 304 had been leaf nets of the APB registers' clock gates), taken
       first for the cause of the hold misses
     - 514 nets, 13,383 FIXED
     - 0 violations after 6 rounds (2,989, 137, 49, 6, 6, 0); the diagnostic counts
       504 nets. The flow's own timing kept the same five hold misses (worst -4.1 ps
       at FF), whose cause is the capture clock: ``delaynet_23_pclk``, which feeds
       ``clk_split_124347`` ahead of those registers and keeps its release 1.0 wire,
       reads 20.4 fF against release 1.0's 17.1 fF beside the ECO's new wires, and the
       buffer takes 47.9 ps at FF against 39.8 ps. Not signed off.
   * - run E6 (``94b8699``): as E5, with an RVT buffer before each of the five scan
       inputs
     - 528 nets, 13,374 FIXED
     - 0 violations after 7 rounds (2,969, 143, 50, 5, 2, 2, 0) in 38 min; the
       diagnostic counts 519 nets. Sign-off: slack passes (hold at FF +0.9 ps by flat
       timing), but routing and LVS fail on three shorts of kept clock wires: two with
       new wires (``clknet_1_0__leaf_u_apb_regs.enable_clk`` with ``net6286``,
       ``clknet_2_3__leaf_u_filter_sum.g_half[0].half_clk`` with ``net3471``) and one
       with the new register ``u_apb_regs.sum_enable[13]``, which the detailed router
       did not report, since it checks nothing between two fixed objects. The clock
       insertion check failed at SS: 595.0 ps against 595 ps, on
       ``u_output_stage.g_delay[5].stored_valid``; the new wires beside
       ``clk_trunk_4_net`` raise it from 58.7 to 59.2 fF and ``clk_trunk_4`` from
       64.6 to 67.0 ps, which every register after it carries.

After routing, the timing stage (``flow/enc_lane_sum_enable/timing.tcl``) swaps LVT and
RVT cells on the ``clk_core`` paths within 8 ps of their setup limit at SS for their
SLVT twins, which keep footprint and pins, so no wire changes. On E6 it swapped 11
cells (E2: 11, E4 and E5: 25, E1: 67). Its own timing, with the flow's constraints, read
-3.7 ps of setup at SS before and after the swaps (E2: -1.6 ps), on paths from the
``scan_en`` port to scan-enable pins of APB registers that hold no swappable cell; the
flow's constraints leave ``scan_en`` free, and sign-off's modes hold it by case
analysis. Its hold at FF read +0.9 ps (E4 -3.8 ps, E5 -4.1 ps, on the scan inputs
above).

Results of E6 and E7
--------------------

Runs E6 and E7 are each one ``make sum-enable-views`` on 2026-12-26 in
L21's build folder, from the inputs of commits ``94b8699`` and ``4292041``, on release
1.0's final top (L20's, rebuilt by L21).

E6's sign-off (``make sum-enable-signoff SIGNOFF_FLAGS=--record``, 8 threads; its
release run beside it was stopped when E6 had failed) ended ``SIGNOFF FAIL
enc_lane_sum_enable (not signed off): 28 passed; failed: routing, lvs``, with the goals
met (cells added 127, removed 0, resized 11, moved 0, nets routed again 519, equal to
the diagnostic's count) and DRC passing after 54 min. Its lines::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    FAIL  routing      4 of 6 items passed
            fail shorts: 2 shorts: clknet_2_3__leaf_u_filter_sum.g_half[0].half_clk to net3471
            on M2 at 272.340 134.415 um, clknet_1_0__leaf_u_apb_regs.enable_clk to net6286 on
            V2 at 242.253 129.645 um
    FAIL  lvs          6 of 7 items passed
            fail shorts: 3 shorts: [the two above], clknet_1_1__leaf_u_apb_regs.first_clk to
            the inside of u_apb_regs.sum_enable[13]$_DFF_P_

It read setup +11.8 ps at SS and hold +0.9 ps at FF in both modes, power 264.9 mW and
IR within its limits. A record run writes its figures into ``runs/signoff.csv`` even
when it fails; E6's were taken out again, and the file now holds E7's. Its own
checks (``make sum-enable-checks``): four-state, scan shift (9 chains), gating, flat
timing (SS setup +11.8 ps, hold +30.0 ps; FF hold +0.9 ps), power (idle 4.0%, partial
16.2%, no toggle on the disabled tiles), the Liberty comparison and the floorplan rules
pass; the clock insertion at SS fails, 513.5 to 595.0 ps against at most 595 ps (spread
81.5 ps), on ``u_output_stage.g_delay[5].stored_valid``, 2.9 ps later than in release
1.0 through ``clk_trunk_4`` (above). E7 takes the clock nets over new cells again and
keeps new wires off the tracks beside the kept clock wires.

E7: ECO stage 3,229 s, timing stage 39 s (11 threshold swaps; the flow's own timing read
-2.0 ps of setup at SS on the ``scan_en`` paths above and +7.4 ps of hold at FF), final
stage 125 s, views 418 s. Its record sign-off (``signoff run
signoff/enc_lane_sum_enable.toml -j 8 --record``, started on the final stage's output
while the views were still being written) ended, after 35 min of DRC::

    PASS  lock, size, parasitics, placement, electrical, slack, corners, structure,
          design, crossings, frozen, grid, clocks, constrained, exceptions, sdc, equiv,
          rtl, macros, bench, coverage, routing, power, gatesim, ir, lvs, mutants
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    figures: ... power_mw=264.88 period_ns=0.941 setup_slack_ns=0.012047 hold_slack_ns=0.007406 ...
    SIGNOFF PASS enc_lane_sum_enable: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. Before it ended, a run of the frozen and goals checks alone (``--only frozen,goals``,
``build/signoff/e7_goals``) passed the frozen check and the five goals on its figures:
cells added 127 (at most 334), removed 0, resized 11 (at most 100), moved 0, nets
routed again 531 (at most 688). Its two other goals, on throughput and die area, read
figures that only the bench and size checks measure, so that run ends ``SIGNOFF FAIL``
on them as errors; the record run judges all seven.

E7's figures, from its sign-off reports and its own checks (``make sum-enable-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - L20 (release 1.0)
     - E2
     - E6
     - E7
   * - setup slack at SS, sign-off
     - +12.9 ps
     - +12.1 ps
     - +11.8 ps
     - +12.0 ps
   * - hold slack at FF, sign-off
     - +4.4 ps
     - +0.4 ps
     - +0.9 ps
     - +7.4 ps
   * - flat timing, setup SS / hold FF
     - +12.9 / +4.4 ps
     - +12.1 / +0.4 ps
     - +11.8 / +0.9 ps
     - +12.0 / +7.4 ps
   * - clock insertion at SS, every ``clk_core`` flop
     - 511.0 to 592.1 ps
     - 511.3 to 592.6 ps
     - 513.5 to 595.0 ps (miss)
     - 510.6 to 590.6 ps
   * - clock spread at SS
     - 81.0 ps
     - 81.3 ps
     - 81.5 ps
     - 80.0 ps
   * - IR drop at full load, VDD / VSS
     - 1.32% / 1.40%
     - 1.32% / 1.40%
     - pass (not kept)
     - 1.32% / 1.40%
   * - cells added / resized / moved
     - 
     - 122 / 11 / 0
     - 127 / 11 / 0
     - 127 / 11 / 0
   * - nets routed again (sign-off)
     - 
     - 696
     - 519
     - 531

The worst hold at FF in E7 is +7.4 ps, from ``u_loop_delay.g_entry[18].stored[5]`` to
``u_core_ctrl.cfg_first[0]``; the APB scan inputs of E4 and E5 now have their buffers.
The latest ``clk_core`` insertion at SS is 590.6 ps, 1.5 ps earlier than release 1.0's:
the clock nets over new cells were routed again without release 1.0's detours, and no
new wire runs beside a kept clock wire on M4 to M7.

E7's own checks all pass: four-state (patched RTL); scan shift through 9 of 9 chains
(chain 6: 3,727 cells, chain 8: 150, 7,488 shifts); 96.7% of flops gated, 0.3% SLVT;
flat timing at SS (setup +12.0 ps, hold +28.2 ps) and FF (hold +7.4 ps); clock
insertion at SS 510.6 to 590.6 ps with 80.0 ps of spread (TT 397.4 to 470.3 ps, FF
328.4 to 408.0 ps, no limit); power idle 4.0% and partial 16.2% of full load with no
toggle on the disabled tiles' multiplier inputs; the floorplan rules; and the Liberty
comparison at SS, TT and FF. That make's SS run of the Liberty comparison started
before E7's views were written and so read E6's; it was run again on E7's views and
passed, as its TT and FF runs, which started after the views, had.

Results of E2
-------------

Run E2 is one ``make sum-enable-views`` on 2026-12-26 in L21's build
folder, from the inputs of commit ``077d87f``, from release 1.0's final top (L20's,
rebuilt by L21), followed by the sign-off of ``signoff/enc_lane_sum_enable.toml`` with
``--record``, its release run, and the ECO's own checks. The ECO stage took 1,898 s, the
timing stage 34 s, the final stage 107 s and the views 348 s. Run E1 was the same from
the inputs of commit ``e891bf5``, with every signal wire routed again (ECO stage
3,498 s).

Sign-off of E2 (``build/signoff/enc_lane_sum_enable_full``, 8 threads, beside the
release run)::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 34 changes
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        6 of 7 items passed
            fail nets_rerouted: 696 (at most 688) [open: ...]
    SIGNOFF OPEN enc_lane_sum_enable (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The frozen check reads 0 changes on ports, pins, pin order, outline, placement and
clock tree, the 34 changes of the new flops, their clock gate and buffer being those
that ``except`` lists. The pending row's text in the goals line is still E1's, since
the list was rewritten after the run read it. E2's release run (``signoff run
--release``, 5 threads beside the record run, 52 min) ended ``SIGNOFF FAIL
enc_lane_sum_enable (not signed off): 30 passed; failed: goals``, since a release run
fails an open item; the comparison with the recorded figures passed.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - E1
     - E2
   * - cells added
     - at most 334
     - 122
     - 122
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized
     - at most 100
     - 67 (threshold swaps)
     - 11 (threshold swaps)
   * - cells moved
     - 0
     - 0
     - 0
   * - nets routed again
     - at most 688
     - 11,747 (miss)
     - 696 (miss)

.. list-table::
   :header-rows: 1

   * - figure
     - L20 (release 1.0)
     - E1
     - E2 (release 1.1)
   * - setup slack at SS, sign-off
     - +12.9 ps
     - +8.9 ps
     - +12.1 ps
   * - hold slack at FF, sign-off
     - +4.4 ps
     - +1.5 ps
     - +0.4 ps
   * - flat timing, setup SS / hold FF
     - +12.9 / +4.4 ps
     - +8.9 / -0.0 ps (miss)
     - +12.1 / +0.4 ps
   * - clock insertion at SS, every ``clk_core`` flop
     - 511.0 to 592.1 ps
     - 515.3 to 599.6 ps (miss, limit 595)
     - 511.3 to 592.6 ps
   * - clock spread at SS
     - 81.0 ps
     - 84.3 ps
     - 81.3 ps
   * - IR drop at full load, VDD / VSS
     - 1.32% / 1.40% (L21-IR)
     - 1.32% / 1.40%
     - 1.32% / 1.40%
   * - power at full load, sign-off
     - 264.9 mW (L21-IR)
     - 264.9 mW
     - 264.9 mW
   * - wire length
     - 235,525 um
     - 238,631 um
     - 238,236 um
   * - scan chains 6 and 8
     - 3,711 and 134
     - 3,727 and 150
     - 3,727 and 150

E2 keeps release 1.0's wires beside the clock tree, so the clock arrivals are
release 1.0's but for the new flops' leaves: the latest ``clk_core`` insertion is
592.6 ps against L20's 592.1 ps. In E1, the rerouted signal wires beside the kept
clock wires had added coupling (``clk_trunk_2_net`` 20.0 fF at SS against 14.8 fF) and
moved the tiles' earliest registers 17 ps and the top's latest 7.5 ps later. The
worst hold at FF in E2 is +0.4 ps, from ``u_apb_regs.tile_enable[0]`` to
``u_apb_regs.ready_seen`` (``pclk``), in both sign-off and flat timing; L20's worst
was +4.4 ps.

The own checks of E2, from the targets of ``make sum-enable-checks`` and the power
target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 9 of 9 chains, 29,905 cells, 7,488 shifts
   * - four-state reset run
     - pass (patched RTL)
   * - gated flops, SLVT share
     - 96.7%, 0.3% (E1 0.4%: 67 swaps)
   * - flat timing
     - SS pass (setup +12.1, hold +27.9 ps), FF hold +0.4 ps
   * - clock insertion and spread
     - SS 511.3 to 592.6 ps, spread 81.3 ps; TT 397.3 to 472.2 ps, FF 328.3 to
       409.7 ps (no limit)
   * - power, idle and partial against full load
     - 4.0% and 16.2%, no toggle on the disabled tiles' multiplier inputs
   * - Liberty views against the top
     - pass at SS, TT and FF
   * - floorplan rules
     - all pass

The power runs of the lane are E2's own. The 48 tile runs in place are L21's, linked
into the ECO's folder: the tile's database is the same, and the three workloads never
write SUM_ENABLE, so the patched lane drives the tiles as release 1.0 does. That
reasoning was not checked by a tile run in place on the patched bench.

The views' LEF is byte for byte release 1.0's, and ``make handoff`` on E2's build gave
HANDOFF PASS with 22 files.

After E2, the write-back of the kept nets' guides was taken out of ``route.tcl``, and
``make sum-enable-views`` built the ECO again from the inputs of commit ``7bb18f7``
(ECO stage 1,922 s). Its final database has the same cells and, net by net, the same
wires as E2's (``scripts/net_changes.py`` on the two DEFs: 0 nets differ; only the order
of segments within some nets differs), so E2's sign-off and own checks stand for it.

Release run of E7
-----------------

``signoff run signoff/enc_lane_sum_enable.toml --release -j 8`` at commit ``5c3ff90``
(E7's inputs; the commits after ``4292041`` change only documents) gave SIGNOFF PASS,
31 checks, frozen, goals, levels and record included, every figure equal to E7's record
run; ``make handoff`` on E7's build then gave HANDOFF PASS with 22 files, the top's LEF
byte for byte release 1.0's. Release 1.1 is therefore commit ``5c3ff90``; its release
record is ``runs/release_1.1.rst``.

Run E8: one ``make signoff`` from an empty ``build/``
-----------------------------------------------------

E8 is one uninterrupted ``make signoff`` (no ``--record``) on a fresh clone of commit
``be3e4f5``, with ``build/`` an empty folder, started 19:29:56 on 2026-12-26 and ended
00:24:05 on 2026-12-27 with exit status 0 (4 h 54.1 min). Its design inputs are those of release 1.1
(``5c3ff90``; the commit after it changes only documents). It rebuilds release 1.0 (the
tile, its 48 power runs in place, the top) and then the ECO on the top's final
database, and signs off all three. Every stage hashes its inputs and the thread counts
are pinned.

==============================  ===================  ==========================================
part                            time                 result
==============================  ===================  ==========================================
tile, synthesis to views        19:30 to 20:09       route 1,044 s, ECO 556 s
tile sign-off                   20:09 to 20:14       SIGNOFF PASS, 27 checks; ``record``: 14 of
                                                     14 figures equal to T11's
tile power runs in place        20:09 to 22:47       48 of 48; disabled tiles' multiplier
                                                     inputs do not toggle
top, synthesis to views         20:14 to 22:10       route 3,076 s, ECO 2,999 s
top sign-off (4 jobs)           22:10 to 23:17       SIGNOFF PASS, 29 checks; ``record``: 18 of
                                                     18 figures equal to L20's
ECO, synthesis to views         22:10 to 23:02       ECO stage 2,563 s, timing 38 s, final
                                                     117 s, views 366 s
ECO sign-off (8 jobs)           23:17 to 23:54       SIGNOFF PASS, 30 checks, frozen and 7
                                                     goals; ``record``: 18 of 18 equal to E7's
own checks of release 1.0       23:17 to 23:53       all pass (figures below)
own checks of the ECO           23:54 to 00:24       all pass (figures below)
==============================  ===================  ==========================================

The detailed routers repeated their earlier counts round by round: the top's route
6,645, 1,440, 1,070, 107, 33, 33, 0 (as L13 and L21), the top's ECO 7,396, 1,067, 840,
42, 2, 2, 0 (as L20 and L21), and the SUM_ENABLE ECO 3,358, 189, 112, 10, 3, 3, 0 (as
E7). The build folder of E7 (L21's) was on a machine that has since been replaced, so
E8's files could not be compared with E7's byte for byte; the comparison is by the
figures of the sign-off reports and the own checks, all equal to E7's:

.. list-table::
   :header-rows: 1

   * - figure
     - E8
     - earlier run with the same figure
   * - tile sign-off: setup SS / hold FF, power at full load
     - +11.7 / +7.4 ps, 15.83 mW
     - T11 (``runs/signoff.csv``)
   * - top sign-off: setup SS / hold FF, power, IR worst rail
     - +12.9 / +4.4 ps, 264.87 mW, 1.40%
     - L21, L21-IR
   * - ECO sign-off: setup SS / hold FF, power, IR worst rail
     - +12.0 / +7.4 ps, 264.88 mW, 1.40%
     - E7
   * - ECO frozen check and goals: cells added / removed / resized / moved, nets
       routed again
     - 127 / 0 / 11 / 0, 531 (every goal met)
     - E7
   * - flat timing, release 1.0: SS setup / hold, FF hold
     - +12.9 / +30.2 / +4.4 ps
     - L20, L21
   * - flat timing, ECO: SS setup / hold, FF hold
     - +12.0 / +28.2 / +7.4 ps
     - E7
   * - ``clk_core`` insertion at SS, release 1.0 / ECO (limit 595 ps)
     - 511.0 to 592.1 ps, spread 81.0 / 510.6 to 590.6 ps, spread 80.0
     - L21 / E7
   * - scan shift
     - tile 8 chains, 472 shifts; top 9 chains, 7,488 shifts; ECO 9 chains, 7,488 shifts
     - T11, L21 / E7
   * - gated flops, SLVT cells (release 1.0 and ECO)
     - 96.7%, 0.3% over both levels (tile alone 96.8%, 0.2%)
     - L21, E7
   * - power workloads (release 1.0 and ECO)
     - idle 4.0%, partial 16.2% of full load; 48 of 48 tile runs; no toggle on
       the multiplier inputs of tiles 8 to 15
     - L21, E7
   * - four-state reset, Liberty comparison at SS, TT and FF, floorplan rules
     - pass at both levels and on the ECO
     - L21, E7

``make handoff`` on E8's build (00:25) gives HANDOFF PASS with 22 files, the top's LEF
byte for byte that of release 1.0 as E8 rebuilt it.

An earlier start of E8, on a clean clone of ``5c3ff90`` on the machine before, ran from
14:36 that day until that machine was shut down at about 19:00, with the ECO's sign-off
and the own checks still running. Up to there its tile, top and ECO final netlists,
views (LEF, Liberty at three corners, netlist, SDC) and the ECO's final DEF were byte for
byte those of L21 and E7 (SPEF views differing only in their date line, GDS equal by
``strmcmp -s``), and its tile and top sign-off passed (27 and 29 checks).

What is open
------------

* No release run was made on E8's build; release 1.1's release run is E7's, in L21's
  build folder, and E8's sign-off figures equal it.
* The clock insertion margin at SS is thin at both releases (release 1.0: 2.9 ps). Any
  new wire on a track beside the clock trunk above the middle channel moves every
  register after it (E6: 2.4 ps from ``clk_trunk_4_net``); E7's halos keep new wires
  off those tracks on M4 to M7, not on M2 and M3.
* The five hold buffers are placed by the registers' names, chosen from the timing of
  runs E4 and E5, not by a timing query in the ECO stage.
* The 48 tile runs in place of the power check are made on release 1.0's top and bench
  (L21's, and E8's own), taken on the grounds that the tile and its stimulus are
  unchanged, without a tile run on the patched bench.
