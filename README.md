# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level](runs/enc_lane/enc_lane_final.png)

**Both levels are signed off.** `enc_tile` (run T11) and `enc_lane` (run L20, built on
T11) each give SIGNOFF PASS in their record runs and in their release runs, which
mark release 1.0 (see below and `runs/release_1.0.rst`). L20 passes setup (+12.9 ps at
SS), hold (+4.4 ps at FF), slews and capacitances at every corner, the clocks check,
DRC, LVS, IR drop, power, gate-level simulation, equivalence, crossings, the RTL
check, mutants and the die-area goals. The drops are judged at full load in the record
runs T11-IR and L21-IR on L21's databases, where the tile takes its power from a
full-load run of its own bench (15.83 mW) and the top counts every tile at 16.04 mW,
the highest tile figure in place (run record "IR drop at full load"). The project's
own checks on L20 are in the table below and in `runs/enc_lane/closure_941ps.rst`
("Sign-off of L20"); `signoff/pending` holds no row of release 1.0. L20's two slowest data pins read 305
and 299 ps at SS against 320 ps: two channel nets that the ECO's rule for such nets
missed by one grid cell (written down in the record).

`make handoff-1.0` collects the views of T11 and L20 (HANDOFF PASS, 22 files, as
`make handoff` on L21), and `doc/integration.rst` lists them with their runs. `make
handoff` collects release 1.1, the tile and the ECO's top as last built (HANDOFF PASS,
22 files, on E7's build at commit `5c3ff90` and on E8's at `be3e4f5`).

Figures come from runs T11 and L20, built on a machine of the same kind (15 cores, 48 GiB), and were made again by run
L21: one uninterrupted `make signoff` from an empty `build/` on a clean clone of commit
`1a2494a` (4 h 13.5 min, exit status 0), whose design inputs are those of release 1.0.
L21 gave SIGNOFF PASS at both levels and passed every own check, and its final netlists,
views and GDS equal T11's and L20's (time stamps aside), so the figures, the picture and
the worst paths of L20 are L21's too (record of the top, "Run L21"). T11 was built from
the inputs of commit `a55d1b7` and L20 from those of `5d4c5d6`, stage by stage from a
copy of L15's build; their sign-off and own checks ran at `4c9a8b3` and `d4c24da`.
The clock insertion margin at SS (2.9 ps) is traced to the M6 wire of one trunk net,
which a later build could route on M4 and M5.

**Release 1.0** is commit `d4c24da`: the release runs (`signoff run --release`) of
T11 and L20 give SIGNOFF PASS at both levels; `runs/release_1.0.rst` keeps their times,
verdicts and what they left unchecked. `make lane-views` and `make signoff` still build
it from its own RTL and scripts.

**Release 1.1** adds the SUM_ENABLE register (interface, register map), with which
software leaves chosen filters out of the filter sum. It is an all-layer ECO on
release 1.0's routed top, since release 1.0 has no spare cells: the RTL and bench
changes are patches in `eco/` that make applies to a copy of the tree, and
`flow/enc_lane_sum_enable/` adds the cells to a copy of L20's database, with every
release 1.0 cell locked, and routes it. The tile is T11 as released.

**Release 1.1 is commit `5c3ff90`**: run E7 (inputs of commit `4292041`; the commits
since change only documents) gives SIGNOFF PASS in its release run (`signoff run
--release` on the ECO's configuration, 31 checks) and in its record run, and `make
handoff` on its build passes (22 files, the top's LEF byte for byte release 1.0's);
`runs/release_1.1.rst` keeps the release run's verdicts and what it left unchecked.
Its ECO has been run seven times (record `runs/enc_lane/eco_sum_enable.rst`). The form
that `make` builds adds 127 cells, moves none of release 1.0's, routes only the nets on
new cells or with M2 wiring over them and holds every other wire of release 1.0 FIXED in
the detailed router, with obstructions beside the kept clock wires. On E7 every own check
passes: flat timing (setup +12.0 ps at SS, hold +7.4 ps at FF), the latest `clk_core`
insertion at SS 590.6 ps (limit 595, release 1.0 592.1 ps) with 80.0 ps of spread, scan,
four-state, gating, power, Liberty and floorplan. Sign-off reads setup +12.0 ps at SS,
hold +7.4 ps at FF, IR 1.32% / 1.40% at full load, 264.9 mW, the frozen check, and every
goal: 531 nets routed again against at most 688, 127 cells added, 11 resized, none
moved (figures in `runs/signoff.csv`). E7 was built and signed off stage by stage in
L21's build folder. Run E8, one uninterrupted `make signoff` from an empty `build/` on a
clean clone of commit `be3e4f5` (release 1.1's inputs), rebuilt release 1.0 and then the
ECO in 4 h 54.1 min with exit status 0: SIGNOFF PASS for `enc_tile`, `enc_lane` and the ECO's
configuration, and every own check of both releases passing, with E7's figures (record
of the ECO, "Run E8").
The runs before it: E2 (inputs of `077d87f`) passed 29 sign-off checks and every own
check, with one open goal, 696 nets routed again against at most 688, so its release run
failed. E4 met that goal (516 nets) and
missed hold at FF by 3.8 ps on five APB scan inputs, which now have a buffer each. E6
(inputs of `94b8699`) passed slack (hold +0.9 ps at FF), but kept clock wires over new
cells shorted them (routing and LVS fail) and new wires beside the clock trunk took the
latest `clk_core` insertion to 595.0 ps against at most 595 ps.

**RTL freeze** is declared at commit `952c7ac`. Changes since, each with its reason from
a report: the spine in four copies (flat timing of L7, design review row DR-17) and the
filter sum's bit 25 written in the order synthesis builds it (the `rtl` check left it
undecided).

Die of the top: 507.276 x 273.240 um (138,608.1 um2), with the tile at 50.760 x
122.040 um (6,194.8 um2), 10.152 um channels between columns and a middle channel of
20.52 um. The tile's utilization is 58.27% at the start of placement (the floorplan
check on the tile floorplan of run L21, built from the release inputs) and 59.3% in the
routed tile (sign-off's placement check of T11 and L21). Run T2 read 57.92% at the start
of placement on its earlier outline of 55.512 x 124.200 um.

## Targets

| target | limit | release 1.0 (T11, L20) | run | release 1.1 (T11, E7; commit `5c3ff90`; rebuilt by E8) |
|---|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` | 1062.7 (patched bench) |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion | 7 |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run | 4 |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 | bench `adapt_full` | 5.14 |
| tile sign-off | SIGNOFF PASS | PASS (T11, L21, T11-IR), release run PASS (T11) | T11, L21, T11-IR | T11 as released |
| tile setup / hold | 0 / 0 | +11.7 ps SS / +7.4 ps FF | T11, L21 | T11 as released |
| tile die area | at most 6,195 um2 | 6,194.8 um2 | T11, L21 | T11 as released |
| tile IR drop at full load | at most 0.5% | VDD 0.34%, VSS 0.33% (15.83 mW) | T11-IR | T11 as released |
| top sign-off | SIGNOFF PASS | PASS (L20, L21, L21-IR), release run PASS (L20) | L20, L21, L21-IR | PASS (E7 record run, 30 checks; 531 nets routed again against at most 688), release run PASS (E7, 31 checks); E8 PASS from an empty `build/` |
| top setup / hold (tile views) | 0 / 0 | +12.9 ps SS / +4.4 ps FF | L20, L21 | +12.0 ps SS / +7.4 ps FF |
| flat timing of both levels | 0 / 0 | setup +12.9 ps SS, hold +4.4 ps FF | L20, L21 | setup +12.0 ps SS, hold +7.4 ps FF |
| top die area | at most 138,609 um2 | 138,608.1 um2 | L20, L21 | 138,608.1 um2 (outline frozen) |
| top IR drop at the bumps, full load | at most 2.5% | VDD 1.32%, VSS 1.40% (tiles at 16.04 mW each) | L21-IR | VDD 1.32%, VSS 1.40% |
| clock insertion, every flop of both levels | at most 595 ps at SS | 511.0 to 592.1 ps | L20, L21 | 510.6 to 590.6 ps |
| clock skew across both levels | at most 100 ps | 81.0 ps | L20, L21 | 80.0 ps |
| slew | 320 ps, clock pins 60 ps at TT | pass at every corner (worst data pin 305 ps at SS; clock pins 49.9 ps at TT) | L20, L21 | pass at every corner (sign-off electrical) |
| channels between tiles | at most 12 um | 10.152 um | L20, L21 | 10.152 um |
| flip-flops behind clock gates | at least 92% | 96.7% (final netlists) | L20, L21 | 96.7% |
| SLVT share of cells | at most 28% | 0.3% (final netlists) | L20, L21 | 0.3% |
| idle / partial-load power | at most 16% / 30% of full load | 4.0% / 16.2% (10.6 / 42.5 of 262.8 mW) | L20, L21, T11 in place | 4.0% / 16.2% |
| no toggle on a disabled tile's multiplier inputs | none | 0 on 8 x 416 inputs | L20, L21, T11 in place | 0 on 8 x 416 inputs (tile runs in place of L21) |
| scan shift through every chain | all chains | tile 8 of 8; top 9 of 9 (29,873 cells, 7,488 shifts) | T11, L20, L21 | top 9 of 9 (29,905 cells, 7,488 shifts) |
| four-state reset run | no unknown output | pass at both levels | `make fourstate` | pass (patched RTL) |
| Liberty views against the blocks | no arc kinder than 2 ps | pass at SS, TT and FF at both levels | T11, L20, L21 | pass at SS, TT and FF |
| coverage | 90% lines and branches | 100% / 100% at both levels | `make coverage` | 100% / 100% (patched lane) |
| mutants | 26 of 30, 14 of 20 control | tile 30/30, 20/20; lane 30/30, 20/20 | `make mutants` | lane 30/30, 20/20 (patched) |

## What is open

- No release run (`signoff run --release`) was made on E8's build; release 1.1's release
  run is E7's, in L21's build folder, and E8's sign-off figures equal it.
- The five hold buffers of the ECO are placed before named APB scan inputs (from the
  timing of E4 and E5), not chosen by a timing query in the ECO stage.
- The ECO's obstructions beside kept clock wires cover M4 to M7; coupling on M2 and M3
  beside them is not prevented.
- The tile's 48 power runs in place are made on release 1.0's top and bench (L21, and
  again in E8) and taken for release 1.1, since the tile and its stimulus are unchanged;
  no tile run on the patched bench was made.
- Margins: clock insertion at SS 4.4 ps under its limit (590.6 against 595 ps), hold at
  FF +7.4 ps; two channel nets of release 1.0 read 305 and 299 ps of slew at SS against
  320 ps (record of the top).

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff
    make tile-place    # tile from RTL to a placed database
    make lane-place    # top from RTL to a placed database
    make lane-views    # top to GDS and its views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make handoff       # release 1.1's views of both levels under build/handoff, with a manifest
    make handoff-1.0   # release 1.0's under build/handoff_1.0
    make sum-enable-views  # release 1.1's top: patched copy, synthesis, ECO, GDS and views
    make signoff       # both levels from RTL, then the ECO of release 1.1, sign-off of
                       # each, then the own checks (the 48 tile power runs in place run
                       # beside the top's build)
    make power-workloads  # full, idle and partial power, every tile in place

Tools needed: `signoff` (the project's sign-off command, which judges the design and
is not part of this repository), Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, `jq`, `patch`, `git` and Python 3 with NumPy.
`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: specification
- `doc/interface.rst`: ports and registers
- `doc/verification.rst`: verification plan and vector format
- `doc/design_review.rst`: review table
- `doc/checks.rst`: the project's own checks
- `doc/integration.rst`: integration notes
- `runs/`: run table, records and layout pictures
