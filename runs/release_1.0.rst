Release 1.0
===========

Release 1.0 is commit ``d4c24da``: the tile of run T11 and the top of run L20 (see
``runs/README.rst`` and ``runs/enc_lane/closure_941ps.rst``), each judged by
``signoff run --release``, which applies the release bars and allows nothing open.
Both runs ran on 2026-12-25, in L20's build folder.

Tile, ``enc_tile``
------------------

``signoff run signoff/enc_tile.toml -j 3 --release --out build/signoff/enc_tile_release``,
started 11:16 at commit ``4c9a8b3`` (its tile inputs are those of ``d4c24da``; the two
commits differ only in the top's rows of ``runs/signoff.csv``), report written 11:31::

    SIGNOFF PASS enc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=28075 die_area_um2=6194.8 core_area_um2=6114.9 cell_area_um2=3585.3 wire_length_um=1.0737e+05 power_mw=9.0486 period_ns=0.941 setup_slack_ns=0.01166 hold_slack_ns=0.007429 timed_endpoints=7154 exceptions=2 excepted_endpoints=0

Every check passes, ``record`` (14 items) and ``goals`` included. What the run notes as
left unchecked:

* DRC ran its deck on 36 of the tile's 78 windows (``--seed`` draws others); 9,765
  markers lie in 13 rules that stock blocks break too and are not judged.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  ``scan_out`` ports out; 4 of 5,477 compare points of the RTL check rest on 20,000
  random cycles rather than a proof.
* Power leaves out glitches (activity from a run without cell delays); IR is static
  with ideal supplies at the 23 M6 pin shapes of each rail.
* Mutants set aside by rule without proof: 18 of all, 92 of control (each changes only
  a RAM's idle pins, unused reads, the order of words or scan mode).
* The antenna check does not apply (the kit has no antenna rules); one set of RC rules
  serves the slow and the fast corner.

Top, ``enc_lane``
-----------------

``signoff run signoff/enc_lane.toml -j 6 --release --out build/signoff/enc_lane_release``,
started 11:52 at commit ``d4c24da``, report written 12:42 (50 minutes, beside the
top's record run and the own checks)::

    SIGNOFF PASS enc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_msym_per_s=1062.7 bench_residual_first=90.27 bench_residual_last=5.14 synth_cells=8519 die_area_um2=1.3861e+05 core_area_um2=1.38e+05 cell_area_um2=1946.2 wire_length_um=2.3553e+05 power_mw=153.01 period_ns=0.941 setup_slack_ns=0.012946 hold_slack_ns=0.004403 timed_endpoints=11338 exceptions=14 excepted_endpoints=592 max_delays_ns=10.941

Every check passes, ``record`` (18 items), ``levels`` and ``goals`` included. What the
run notes as left unchecked:

* DRC ran its deck on 286 of the die's 1,428 windows (``--seed`` draws others);
  178,465 markers lie in 18 rules that stock blocks break too and are not judged.
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted; the tiles were traced to their pins and not
  checked inside (each tile's own sign-off covers it).
* Timing reads the tile through its Liberty views, not flat; the project's flat timing
  of both levels (``make flat-timing``) passes on the same netlists and parasitics
  (setup +12.9 ps at SS, hold +4.4 ps at FF; ``runs/enc_lane/closure_941ps.rst``).
* Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the nine ``scan_out`` ports out; the crossings check searches the functional
  mode only and checks structure, not Gray coding or pulse widths.
* ``presetn`` and ``rst_core_n`` are timed by ``set_max_delay`` alone, with no port
  budget.
* Power counts each tile at the 9.049 mW of its own run and leaves out glitches; the
  workload figures come from the project's in-place runs (``make power-workloads``).
  IR is static with ideal supplies at the 225 bump points of each rail.
* Mutants set aside by rule without proof: 6 of all, 95 of control.
* The antenna check does not apply (the kit has no antenna rules); one set of RC rules
  serves the slow and the fast corner.

The project's own checks on the same databases (flat timing, clock insertion, scan
shift, four-state, gating and SLVT shares, power workloads, Liberty comparison at three
corners and both levels) pass; their figures are in ``runs/enc_lane/closure_941ps.rst``
("Sign-off of L20") and ``doc/integration.rst``. ``make handoff`` on T11 and L20: HANDOFF
PASS, 22 files.

Run L21 (commit ``1a2494a``, the same design inputs) rebuilt both levels with one
uninterrupted ``make signoff`` from an empty ``build/``: SIGNOFF PASS at both levels,
every own check passes, and the final netlists, views and GDS equal those of this
release apart from time stamps (``runs/enc_lane/closure_941ps.rst``, "Run L21"). The
release runs above were not repeated on it.
