Runs
====

Each row is one run of the flow that decided something. Slack is read at SS with the
5% derates and the setup uncertainty of 28 ps, hold at FF with 8 ps. Figures before
clock tree synthesis use ideal clocks. The records beside this file give the tool
lines, the diagnosis and the fix of each deciding run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - T1
     - ``enc_tile``, 40 taps
     - synthesis, global placement
     - -6.9
     - -6.9
     - -11.0 (ideal)
     - not routed
     - not run
     - 4,707 um2, 40,429 cells
     - ``enc_tile/place_941ps.rst``
   * - T2
     - ``enc_tile``, 32 taps
     - detailed placement
     - -4.4
     - -8.7
     - -11.5 (ideal)
     - not routed
     - not run
     - 3,777 um2, 32,444 cells
     - ``enc_tile/place_941ps.rst``
   * - T3
     - ``enc_tile``, Booth operand
     - detailed placement
     - +27.4
     - 0
     - -11.2 (ideal)
     - not routed
     - not run
     - 3,503 um2, 28,726 cells
     - ``enc_tile/cts_941ps.rst``
   * - T4
     - ``enc_tile``
     - clock tree, repaired
     - +9.4
     - 0
     - +9.9 (flow)
     - not routed
     - not run
     - 3,621 um2, 29,590 cells
     - ``enc_tile/cts_941ps.rst``
   * - T5
     - ``enc_tile``
     - global route, repaired
     - +0.3
     - 0
     - +10.0 (flow)
     - 0
     - not run
     - 3,624 um2, 29,626 cells
     - ``enc_tile/route_941ps.rst``
   * - T6
     - ``enc_tile``
     - routed, first full sign-off
     - +11.2
     - 0
     - +3.1
     - 0
     - 12,964 (router 9,450)
     - 3,584.6 um2, 28,274 cells
     - ``enc_tile/signoff_941ps.rst``
   * - T7
     - ``enc_tile``
     - ECO, second full sign-off
     - +11.4
     - 0
     - +3.5
     - 0
     - 0
     - 3,585.2 um2, 28,282 cells
     - ``enc_tile/signoff_941ps.rst``
   * - T8
     - ``enc_tile``
     - rebuilt from RTL, ECO hold margin 10 ps, third full sign-off
     - +10.7
     - 0
     - +8.9
     - 0
     - 0
     - 3,586.9 um2, 28,298 cells
     - ``enc_tile/signoff_941ps.rst``
   * - T9
     - ``enc_tile``, input registers with an enable in front of D (withdrawn)
     - routed, full sign-off
     - +9.4
     - 0
     - +8.9
     - 0
     - 0
     - die 6,304.4 um2 (goal 6,195), 3,629.4 um2 of cells
     - ``enc_lane/closure_941ps.rst``
   * - T10
     - ``enc_tile``, outline held at 50.760 x 122.040 um, port buffers at their pins
     - routed, ECO, full sign-off, SIGNOFF PASS
     - +11.7
     - 0
     - +6.6
     - 0
     - 0
     - die 6,194.8 um2, 3,585.3 um2 of cells; utilization at the start of placement not
       measured in this run (the floorplan check reads 58.27% on the same outline in L21)
     - ``enc_lane/closure_941ps.rst``
   * - L1
     - ``enc_lane``
     - detailed placement
     - -97.7
     - not kept
     - -45.4 (ideal)
     - not routed
     - not run
     - outline 507.3 x 273.2 um
     - ``enc_lane/place_941ps.rst``
   * - L2
     - ``enc_lane``, image holds effective enables
     - detailed placement
     - -2.8
     - -4.3
     - -56.1 (ideal)
     - not routed
     - not run
     - outline 507.3 x 273.2 um
     - ``enc_lane/place_941ps.rst``
   * - L3
     - ``enc_lane``, routed tile views
     - detailed placement
     - -3.5
     - -3.5
     - -4.0 (ideal)
     - not routed
     - not run
     - 100,530 um2, 73%
     - ``enc_lane/route_941ps.rst``
   * - L4
     - ``enc_lane``
     - clock tree
     - +0.2
     - 0
     - +15.0
     - not routed
     - not run
     - 100,694 um2, 73%
     - ``enc_lane/route_941ps.rst``
   * - L5
     - ``enc_lane``
     - routed, GDS
     - +2.1
     - 0
     - -2.6 (FF)
     - 0
     - 0 router violations, sign-off DRC not run
     - 100,733 um2, 73%
     - ``enc_lane/route_941ps.rst``
   * - L6
     - ``enc_lane``, hand-built trunk and tile tree, top scan
     - clock tree, repaired
     - +0.5
     - 0
     - +15.0 (flow)
     - not routed
     - not run
     - 100,899 um2, 73%
     - ``enc_lane/clock_941ps.rst``
   * - L7
     - ``enc_lane``
     - routed, hold ECO, GDS, first full sign-off
     - +3.6
     - 0
     - +1.6
     - 0
     - 0 (176,634 markers in stock-block rules, not judged)
     - 100,914 um2, 73%
     - ``enc_lane/signoff_941ps.rst``
   * - L8
     - ``enc_lane``, fixes of L7, hold ECO skipped
     - routed, GDS, full sign-off
     - +33.4
     - 0
     - +3.0
     - 0
     - 0 (sign-off DRC passes)
     - die 138,610 um2, 8,445 cells at synthesis
     - ``enc_lane/signoff_941ps.rst``
   * - L9
     - ``enc_lane``, four spine copies placed by query, port buffers at their pins, tile T9
     - clock tree; stopped in global routing
     - +6.7 (tree, scan controls held at 0)
     - 0
     - +8.1 (tree)
     - 0
     - not run
     - outline 507.3 x 277.6 um (tile T9)
     - ``enc_lane/closure_941ps.rst``
   * - L10
     - ``enc_lane`` on T10, fixes of L8 and L9, extracted ECO
     - routed, ECO, GDS, full sign-off
     - -14.8
     - -46.1
     - +9.4
     - 0
     - 0 (sign-off DRC passes)
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L11
     - ``enc_lane``, ECO only on L10's route: select nets split, far clock pins moved, vias extracted with resistance
     - ECO routing, not converged (stopped)
     - not extracted after routing (the ECO's own repair read +0.8 ps on bare changed nets)
     - not judged
     - -0.2 before the ECO's repair
     - 0 (global)
     - 453 router markers (second attempt), 491 (first)
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L12
     - ``enc_lane`` from placement on T10: select nets split, far clock loads grouped, routed ECO with clock buffers and repeaters, every wire routed again
     - sign-off (FAIL: clk_core port skew, 2 slews)
     - +1.8 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - T11
     - ``enc_tile`` ECO on T10's route: port buffers drive their pins alone, vias extracted with resistance
     - sign-off PASS, release run PASS
     - +11.7 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0; DRC and LVS pass
     - die 6,194.8 um2
     - ``enc_lane/closure_941ps.rst``
   * - L13
     - ``enc_lane`` from synthesis on T11: far clock loads buffered 55 um short of their loads, repeaters at 80% of the slew limit
     - sign-off (FAIL: hold at FF and TT on scan inputs, setup, 3 slews)
     - -3.8 (sign-off)
     - -3.8
     - -16.1 (FF, sign-off; 87 endpoints)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L14
     - ``enc_lane`` ECO of L13 again: unchanged clock wires kept, weak drivers of long nets strengthened, setup repaired to 8 ps
     - sign-off (FAIL: hold at FF on 57 scan inputs, 1 slew)
     - +8.7 (sign-off)
     - 0
     - -7.6 (FF, sign-off; 57 endpoints)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - T11 again
     - ``enc_tile`` in ``make signoff`` from an empty ``build/`` (part of L15)
     - sign-off PASS, release run PASS; figures equal T11's
     - +11.7 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0; DRC and LVS pass
     - die 6,194.8 um2
     - ``enc_lane/closure_941ps.rst``
   * - L15
     - ``make signoff`` from an empty ``build/``: routing as L13, ECO with unchanged cells locked and a wide-wire rule on 18 long repeated nets
     - ECO routing, stopped (router stalled at 58 violations, 48 Rect Only on M5)
     - not timed
     - not timed
     - not timed
     - 0
     - 58 router violations when stopped
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L16
     - ``enc_lane`` ECO again on L15's route, unchanged cells locked, no wide-wire rule
     - final; sign-off's slack, electrical and clocks checks only (2 slews at SS)
     - +4.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router violations; DRC not run
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L17
     - ``enc_lane`` ECO on L15's route: every weak buffer or inverter on a net over 80 um made strong (474, all LVT)
     - ECO, stopped after its repair (+0.5 ps against a margin of 8 ps)
     - +0.5 (ECO repair, before reroute)
     - not timed
     - +10.0 (ECO repair)
     - 0
     - not routed
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L18
     - as L17 with thresholds kept, through final
     - final; sign-off's slack, electrical and clocks checks only
     - -432.8 (sign-off)
     - -19,180
     - not read
     - 0
     - 0 router violations; DRC not run
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L19
     - as L18 with a setup guard on the swaps (461 made strong) and the changed nets' global routes made again
     - sign-off's slack, electrical and clocks checks (1 slew at SS); full sign-off stopped in DRC when L20 passed
     - +11.9 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 0
     - 0 router violations
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - L20
     - as L19, with the nets across a row of tiles routed again without M3 in the channels between tile columns
     - sign-off PASS at the record run and the release run (see record); built in its own folder from L15's route
     - +12.9 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``, ``release_1.0.rst``
   * - T11 again
     - ``enc_tile`` in ``make signoff`` from an empty ``build/`` (part of L21)
     - sign-off PASS; figures and final netlist equal T11's
     - +11.7 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0; DRC and LVS pass
     - die 6,194.8 um2
     - ``enc_lane/closure_941ps.rst``
   * - L21
     - one ``make signoff`` from an empty ``build/`` on the release inputs (commit ``1a2494a``), 4 h 13.5 min
     - sign-off PASS at both levels and every own check; netlist, views and GDS equal L20's (time stamps aside)
     - +12.9 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``enc_lane/closure_941ps.rst``
   * - T11-IR
     - ``enc_tile`` of L21, sign-off power from the full-load run ``tile_full`` (15.83 mW)
     - sign-off PASS (record run); IR VDD 0.34%, VSS 0.33%
     - +11.7 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0; DRC and LVS pass
     - die 6,194.8 um2
     - ``full_load_ir.rst``
   * - L21-IR
     - ``enc_lane`` of L21, every tile counted at 16.04 mW, the highest full-load figure in place
     - sign-off PASS (record run); IR VDD 1.32%, VSS 1.40%
     - +12.9 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2
     - ``full_load_ir.rst``
   * - E1
     - ``enc_lane_sum_enable``: ECO of release 1.1 (SUM_ENABLE) on L20's routed top, every signal wire but the clock tree's routed again, 67 threshold swaps after routing
     - sign-off: 29 checks pass, the goal on nets routed again fails (11,747 against 688); own checks miss clock insertion (599.6 ps) and flat hold (-0.0 ps)
     - +8.9 (sign-off)
     - 0
     - +1.5 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, 122 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E2
     - ``enc_lane_sum_enable``: as E1, but only the ECO's 220 nets routed; release 1.0's other wires and guides kept, the detailed router's incremental rounds; 11 threshold swaps after routing
     - sign-off: 29 checks pass, the goal on nets routed again open (696 against 688); every own check passes (clock insertion 592.6 ps, flat hold +0.4 ps); release run fails on the open goal
     - +12.1 (sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, 122 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E3
     - ``enc_lane_sum_enable``: as E2, and the 304 nets with M2 wiring over new cells routed again; one kept net held FIXED in the detailed router
     - views; not signed off: the router's marker rounds still routed kept nets again (910 nets with new wires by the diagnostic)
     - not read
     - not read
     - not read
     - 0
     - 0 router violations
     - die 138,608.1 um2, 122 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E4
     - ``enc_lane_sum_enable``: as E3, with every kept net FIXED in the detailed router (524 nets routed, 13,373 held); 25 threshold swaps
     - release run: goals pass (516 nets routed again), hold fails on five APB scan inputs; power, IR and levels could not run (the tile's record report had been emptied)
     - +17.5 (sign-off)
     - 0
     - -3.8 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, 122 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E5
     - ``enc_lane_sum_enable``: as E4, with the clock nets over new cells keeping their wires (514 nets routed)
     - views; not signed off: the flow's timing kept the same five hold misses, traced to ``delaynet_23_pclk`` (20.4 fF against 17.1 fF)
     - -4.1 (flow, ``scan_en`` paths)
     - not read
     - -4.1 (FF, flow)
     - 0
     - 0 router violations
     - die 138,608.1 um2, 122 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E6
     - ``enc_lane_sum_enable``: as E5, with an RVT buffer before five APB scan inputs (528 nets routed, 13,374 held); 11 threshold swaps
     - sign-off: 28 checks pass, the goals among them (519 nets routed again); routing and LVS fail on three shorts of kept clock wires with new cells and wires; own checks: the clock insertion fails (595.0 ps against 595), the others pass
     - +11.8 (sign-off)
     - 0
     - +0.9 (FF, sign-off)
     - 0
     - 0 router violations; routing and LVS fail (3 shorts)
     - die 138,608.1 um2, 127 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E7
     - ``enc_lane_sum_enable``: as E6, with the clock nets over new cells routed again and obstructions beside the kept clock wires on M4 to M7 while routing
     - sign-off PASS (record run, 30 checks; 531 nets routed again against 688); every own check passes (clock insertion 590.6 ps, flat hold +7.4 ps); release run PASS (31 checks, ``release_1.1.rst``), make handoff PASS
     - +12.0 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, 127 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - E8
     - one ``make signoff`` from an empty ``build/`` on release 1.1's inputs (commit ``be3e4f5``): release 1.0's tile and top, then the ECO, 4 h 54.1 min
     - sign-off PASS for ``enc_tile`` (27 checks), ``enc_lane`` (29) and ``enc_lane_sum_enable`` (30; 531 nets routed again); every own check of both releases passes; figures equal E7's and L21's
     - +12.0 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, 127 cells added
     - ``enc_lane/eco_sum_enable.rst``
   * - L22
     - ``enc_lane`` of release 1.2: RTL with SUM_ENABLE and the mended register-file resets, laid out by the flow from an empty ``build/``, with the tile rebuilt (sign-off PASS, T11's figures)
     - routed, ECO, views; sign-off of the figure checks alone (``exceptions`` fails on a bound that matches no path; this commit's SDC passes it on L22); own checks pass except clock skew, 101.7 ps against 100; release run not finished at the commit, its ``clocks`` check fails (port skew 63.3 ps against 47.05 ps, clock slew 65.5 ps at TT)
     - +2.9 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 router violations; LVS pass in the release run, DRC not reported
     - die 138,608.1 um2
     - ``enc_lane/release_1.2.rst``
   * - L23
     - ``enc_lane`` of release 1.2 built again from synthesis with the final SDC (routed database equal to L22's) and clock taps in the ECO stage for registers far from the tree; fourth ECO (the first stopped on DRT-0222, the second missed clock slew and slack, the third left one short)
     - routed, ECO, views, hand-off (HANDOFF PASS); figure run: 8 checks pass; release run SIGNOFF PASS (30 checks); every own check passes (clock skew 87.5 ps)
     - +7.8 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, cell area 1,970.1 um2
     - ``enc_lane/release_1.2.rst``
   * - L24-E1
     - ``enc_lane`` of release 1.3 (PREADY from the registered reset) from synthesis, first ECO with L23's ECO stage (24 taps, 112 hold buffers); its make recipe stopped after the database was written (script edited while it ran), stamp written from make's hash
     - routed, ECO, views; figure run: ``slack`` fails (hold -11.4 ps at FF, 6 endpoints), ``clocks`` fails (port skew 55.8 ps at SS, clock slew 82.1 ps at TT on 18 pins); own clock check insertion 498.5 to 614.9 ps at SS (gated trees of spine copy 2 and the filter sum's first half); flat setup -0.8 ps at SS
     - -0.8 (flat)
     - -1.2 (flat)
     - -11.4 (FF, sign-off)
     - 0
     - 0 router violations
     - die 138,608.1 um2
     - ``enc_lane/release_1.3.rst``
   * - L24
     - as L24-E1 with the third ECO: gates above late gated trees get taps, no tap fed from a net whose loads see over 30 ps of clock slew at SS, hold repaired to 20 ps, a second pass for late gated trees after the repair (27 taps, 655 hold buffers; ECO 3,602 s)
     - routed, ECO, views; figure run: 6 checks pass, ``slack`` fails (setup -14.3 ps at SS, ``u_filter_sum.sv4`` to ``half_sum[24]``, 1 endpoint), ``clocks`` fails (port skew 51.8 / 54.8 / 58.6 ps at SS / TT / FF against 47.05 ps; clock slew 65.9 ps at TT on 20 pins of the loop-delay line); own clock check insertion 500.7 to 604.5 ps at SS, spread 103.9 ps; not signed off
     - -14.3 (sign-off)
     - -14.3 (sign-off)
     - +1.3 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS not run
     - die 138,608.1 um2, cell area 2,045.7 um2
     - ``enc_lane/release_1.3.rst``
   * - L24-E4
     - L24's routed database with a fourth ECO (script not committed): registers whose launched paths miss setup move earlier, port registers within 15 ps of their mean, taps for clock slew over 44 ps at SS
     - routed, ECO, views; figure run: setup +10.6 ps at SS, hold -2.8 ps at FF (4 endpoints), port skew 97.1 ps at SS (a gate's tap came early), clock slew 60.6 ps at TT on 5 pins; not kept
     - +10.6 (sign-off)
     - 0
     - -2.8 (FF, sign-off)
     - 0
     - 0 router violations
     - die 138,608.1 um2
     - ``enc_lane/release_1.3.rst``
   * - L24-E5
     - L24's routed database with the fifth ECO (port registers as sign-off counts them, held within 25 ps of the mean of all registers; delay chains for early gates; registers whose launched paths miss setup move earlier; taps for clock slew over 44 ps at SS; a buffer on the ``pclk`` leaf over it) and the new trim stage (threshold-voltage swaps on the extracted database)
     - routed, ECO, trim, views; figure run: ``clocks`` passes every item (port skew and clock slew within limits), ``slack`` fails on hold -6.6 ps at FF (``err_sign`` to ``port_err_sign``, 2 endpoints; the SDC's port reference was read before the parasitics); own checks pass but flat timing (setup -0.3 ps at SS into tile 9's command gate); insertion 500.5 to 582.0 ps, spread 81.5 ps
     - +18.3 (sign-off), -0.3 (flat)
     - -0.3 (flat)
     - -6.6 (FF, sign-off)
     - 0
     - 0 router violations
     - die 138,608.1 um2, cell area 2,055.6 um2
     - ``enc_lane/release_1.3.rst``
   * - L24-E6
     - as L24-E5 with the ECO stage and the trim reading the parasitics before the SDC (the ports' reference register as sign-off's), and the trim's margins for paths from the ports (10 ps of hold) and into the tiles (every cell faster under 60 ps on the tile's view)
     - routed, ECO, trim, views; figure run: ``clocks`` passes (port skew 24.7 / 20.4 / 29.0 ps at SS / TT / FF, clock slew 35.2 ps at TT), ``slack`` fails on hold -0.3 ps at FF (``port_err_sign``, where the repair had stopped at -6.6 ps); a hold patch routed beside the kept wires was stopped (329 router violations after its first round); not kept
     - +19.7 (sign-off)
     - 0
     - -0.3 (FF, sign-off)
     - 0
     - 0 router violations
     - die 138,608.1 um2
     - ``enc_lane/release_1.3.rst``
   * - L24-E7
     - as L24-E6 with delay chains in the ECO stage before the endpoints that its hold repair leaves under half its margin; release 1.3's top
     - routed, ECO, trim, views, hand-off; figure run: 8 checks pass; release run SIGNOFF PASS (30 checks; IR 1.32% / 1.40%); every own check passes (insertion 500.7 to 587.9 ps, spread 87.2 ps, flat setup +15.8 ps, flat hold +3.2 ps at FF, idle 4.2%, partial 16.3%)
     - +15.8 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - die 138,608.1 um2, cell area 2,056.0 um2
     - ``enc_lane/release_1.3.rst``
