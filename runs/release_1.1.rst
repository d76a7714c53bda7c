Release 1.1
===========

Release 1.1 is commit ``5c3ff90``: release 1.0 with the SUM_ENABLE register, added as
an all-layer ECO on L20's routed top (run E7, built from the inputs of commit
``4292041``; the commits between them change only documents and the run record). The
tile is T11 as released in 1.0. The ECO's configuration was judged by
``signoff run --release``, which applies the release bars and allows nothing open. The
run ran on 2026-12-26, in L21's build folder, where E7 was built.

Top, ``enc_lane`` (ECO configuration)
-------------------------------------

``signoff run signoff/enc_lane_sum_enable.toml --release -j 8 --out build/signoff/enc_lane_sum_enable_release``,
started 14:36 at commit ``5c3ff90``, report written 15:15 (39 minutes, beside the first
stages of an earlier start of the from-empty build E8, which that machine's shutdown
ended; E8 ran again in full on a new machine, record of the ECO, "Run E8")::

    SIGNOFF PASS enc_lane_sum_enable: 31 passed; not applicable: antenna, rebuilt, faults
    figures: bench_msym_per_s=1062.7 bench_residual_first=90.27 bench_residual_last=5.14 synth_cells=8544 die_area_um2=1.3861e+05 core_area_um2=1.38e+05 cell_area_um2=1967.6 wire_length_um=2.3843e+05 power_mw=264.88 period_ns=0.941 setup_slack_ns=0.012047 hold_slack_ns=0.007406 timed_endpoints=11468 exceptions=14 excepted_endpoints=656 max_delays_ns=10.941

Every check passes, ``record`` (18 items, each figure equal to E7's record run in
``runs/signoff.csv``), ``levels`` (the tile's record report says PASS) and ``goals``
included. The frozen check and the goals read::

    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            placement 0 changes, clock_tree 0 changes, listed 0 frozen.except names
            that match no change (frozen.except allows 34 changes of the clock tree)
    figures: cells_added 127, cells_removed 0, cells_resized 11, cells_moved 0,
             nets_rerouted 531
    goals: bench_msym_per_s 1062.7 (at least 1062.5), die_area_um2 1.3861e+05 (at most
           1.3861e+05), cells_added 127 (at most 334), cells_removed 0 (at most 0),
           cells_moved 0 (at most 0), cells_resized 11 (at most 100), nets_rerouted 531
           (at most 688)

What the run notes as left unchecked:

* DRC ran its deck on 286 of the die's 1,428 windows (``--seed`` draws others);
  179,054 markers lie in 18 rules that stock blocks break too and are not judged
  (release 1.0: 178,465 in the same 18 rules, on the windows of its own run).
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted; the tiles were traced to their pins and not
  checked inside (the tile's own sign-off covers it).
* Timing reads the tile through its Liberty views, not flat; the project's flat timing
  of both levels on E7 passes (setup +12.0 ps at SS, hold +7.4 ps at FF;
  ``runs/enc_lane/eco_sum_enable.rst``).
* Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the nine ``scan_out`` ports out; the crossings check searches the functional
  mode only and checks structure, not Gray coding or pulse widths.
* ``presetn`` and ``rst_core_n`` are timed by ``set_max_delay`` alone, with no port
  budget.
* Power counts each tile at the highest in-place full-load figure (16.04 mW, given as
  ``power.macro_mw``) and leaves out glitches; IR is static with ideal supplies at the
  225 bump points of each rail.
* Mutants set aside by rule without proof: 6 of all, 95 of control (each changes only
  a RAM's idle pins, unused reads, the order of words or scan mode).
* The antenna check does not apply (the kit has no antenna rules); one set of RC rules
  serves the slow and the fast corner.
* The SDC check notes that the design's flow SDC names the patched tree's copy of the
  functional constraints, which the main mode does not list; ``cmp`` finds the two files
  equal (the patches change RTL and bench only).

Tile, ``enc_tile``
------------------

The tile is T11 as released in 1.0; its release run is in ``runs/release_1.0.rst``. The
``levels`` check above read the tile's record report of L21's build (SIGNOFF PASS).

Hand-off
--------

``make handoff`` on E7's build, at commit ``5c3ff90`` after the release run: HANDOFF
PASS, 22 files in ``build/handoff`` (the tile's and the top's GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF at three corners, functional and shift SDC), the top's
functional SDC equal to the one that E7's views step wrote. The top's LEF is byte for byte release 1.0's
(``cmp`` of ``build/handoff/enc_lane/enc_lane.lef`` and ``build/enc_lane/views/enc_lane.lef``).

The project's own checks on E7 (flat timing, clock insertion, scan shift through nine
chains, four-state, gating and SLVT shares, power workloads, Liberty comparison at three
corners, floorplan) pass; their figures are in ``runs/enc_lane/eco_sum_enable.rst``
("Run E7") and ``doc/integration.rst`` ("Release 1.1").
