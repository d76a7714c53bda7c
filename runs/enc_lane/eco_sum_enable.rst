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

.. image:: enc_lane_sum_enable.png

The picture of run E2 (``make sum-enable-picture``) shows the new cells in red, 1 um larger than
drawn, and the wires of their nets in orange: the decode and error logic at the APB
pins on the south edge, the registers and read logic in the middle channel, and the
mask gates beside each tile's sum inputs.

Routing
-------

Run E2 routes only the ECO's nets. The ECO stage takes the wires of every net on a new
cell (90 nets), and ``flow/enc_lane_sum_enable/route.tcl`` then:

* removes the fillers before routing and places them again after it, as release 1.0's
  own ECO stage does;
* takes the wires of the one unchanged net whose pin the detailed router could not
  join to its kept wire (``net3007`` on ``u_loop_delay.g_entry[28].stored[12]/D``,
  ``DRT-1231`` in the trials below), listed by name in the script;
* runs the global router, with M3 taken from it in the channels between tile columns.
  It routes only the nets without wires (213 of the 220) and leaves the others' guides
  as release 1.0 wrote them. E2's script also wrote the kept nets' guides back as it
  had read them, which changed nothing; that step has since been taken out;
* runs the detailed router. Nets that come routed are held as they are in its first
  three rounds (its incremental mode); the later repair rounds may route again the
  nets beside a marker.

220 nets were routed (the 90, ``net3007`` and 129 new nets) and 13,677 kept their
wires, the clock tree's among them. The detailed router ended at 0 violations after 7
rounds (1,732, 550, 509, 52, 3, 3, 0) in 30 min on 12 threads; the ECO stage took
1,898 s in all.

Sign-off's frozen check counts 696 nets routed again, against the goal of at most 688
set before the ECO ran. ``scripts/net_changes.py``, a diagnostic that compares the
routing of every net of the start and final DEF that the frozen check writes, finds
716 nets with new wires (it counts every new net with wires): 122 new nets, 90 nets on
new cells, 202 release 1.0 nets within 2 um of a new cell, 95 within 5 um and 207
further away, all of those in the middle channel between x = 150 and 225 um, where the
new nets from the registers run to the tiles' mask gates. The 509 markers left after
the three incremental rounds lie between new wires and kept ones, mostly M2 shorts and
spacing over the new cells, and the repair rounds clear them by routing both again.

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

After routing, the timing stage (``flow/enc_lane_sum_enable/timing.tcl``) swaps LVT and
RVT cells on the ``clk_core`` paths within 8 ps of their setup limit at SS for their
SLVT twins, which keep footprint and pins, so no wire changes. On E2 it swapped 11
cells (E1: 67). Its own timing, with the flow's constraints, read -1.6 ps at SS before
and after the swaps, on paths from the ``scan_en`` port to scan-enable pins of APB
registers that hold no swappable cell; the flow's constraints leave ``scan_en`` free,
and sign-off's modes hold it by case analysis.

Results
-------

Run E2 is one ``make sum-enable-views`` on this machine on 2026-12-26 in L21's build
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
the list was rewritten after the run read it.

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

What is open
------------

* The goal on nets routed again: 696 against at most 688 (E2). The repair rounds of the
  detailed router route again the release 1.0 nets beside the markers that the three
  incremental rounds leave between new and kept wires, at the pins of new cells and of
  the release 1.0 cells that the ECO's nets join. Lifting the new nets' runs to M5 to
  M7 gave 734 nets in the diagnostic's count against E2's 716 (trial above). Routing
  again every release 1.0 net whose M1 or M2 wiring lies over a new cell would not help
  either: there are 331 such nets in release 1.0's DEF, and 192 of them kept their wires
  in E2. A next run would place the new cells on sites with less M1 and M2 wiring above
  them; not tried.
* The release run of ``signoff/enc_lane_sum_enable.toml`` on E2
  (``signoff run --release``, 5 threads beside the record run, 52 min) ends
  ``SIGNOFF FAIL enc_lane_sum_enable (not signed off): 30 passed; failed: goals``: a
  release run fails an open item. Its other 30 checks passed, the comparison with the
  recorded figures among them.
* ``make signoff`` was not run from an empty ``build/`` with the ECO in it; E2 was built
  in L21's build folder, with release 1.0's stages up to date by their content hashes.
* The hold margin at FF is +0.4 ps in E2 (L20 +4.4 ps), on a ``pclk`` path of the APB
  registers.
