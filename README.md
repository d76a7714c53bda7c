# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level](runs/enc_lane/enc_lane_final.png)

**The design is not signed off, and release 1.0 is not made.** `enc_tile` passes its
full sign-off and its release run (SIGNOFF PASS, run T10). `enc_lane` (run L10, built on
T10) passes DRC, LVS, IR drop, power, gate-level simulation, equivalence, the RTL check,
crossings and the die-area goals, and misses on setup (-14.8 ps at SS on the delayed
symbol to the east spine copy), on slews (26 data pins, 6 clock pins) and on the clock
spread across both levels (126.7 ps against 100 ps). Every open item stands in
`signoff/pending` with its figure and cause, and `runs/enc_lane/closure_941ps.rst` gives
the causes and the next fixes.

Figures come from runs T10 and L10, built on this machine from the inputs of commit
`04e9603` (the top's extraction script changed after it, see below). They were
built stage by stage with `make tile-views` and `make lane-views`, the tile in another
folder and moved into `build/` (the stages hash their inputs' content, not the folder's
path), and judged with the commands of `make signoff`. One `make signoff` from an empty
`build/` was not run, for lack of time (a whole run takes about four hours here).

Since then the top's extraction (before its ECO and for its views) counts via resistance
from the platform's RC table, which L10 did not; no run with it has reached sign-off. Run
L11, an ECO on L10's route that split the loop-delay select nets and moved the far
clock pins of `rtile[7..8]`, did not route clean (453 and 491 router markers in the
middle channel) and changes no figure here; its script was returned to L10's and the
attempt is recorded in `runs/enc_lane/closure_941ps.rst`.

**RTL freeze** is declared at commit `952c7ac`. Changes since, each with its reason from
a report: the spine in four copies (flat timing of L7, design review row DR-17) and the
filter sum's bit 25 written in the order synthesis builds it (the `rtl` check left it
undecided).

Die of the top: 507.276 x 273.240 um (138,608.1 um2), with the tile at 50.760 x
122.040 um (6,194.8 um2, 59.0% utilization at the start of placement), 10.152 um
channels between columns and a middle channel of 20.52 um.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 | bench `adapt_full` |
| tile sign-off | SIGNOFF PASS | PASS, release run PASS | T10 |
| tile setup / hold | 0 / 0 | +11.7 ps SS / +6.6 ps FF | T10 |
| tile die area | at most 6,195 um2 | 6,194.8 um2 | T10 |
| tile IR drop | at most 0.5% | VDD 0.21%, VSS 0.24% | T10 |
| top sign-off | SIGNOFF PASS | FAIL, misses in `signoff/pending` | L10 |
| top setup / hold (tile views) | 0 / 0 | -14.8 ps SS (7 endpoints) / +9.4 ps FF | L10 |
| flat timing of both levels | 0 / 0 | setup -14.8 ps SS, hold +2.6 ps FF | L10 |
| top die area | at most 138,609 um2 | 138,608.1 um2 | L10 |
| top IR drop at the bumps | at most 2.5% | VDD 0.75%, VSS 0.80% | L10 |
| clock insertion, every flop of both levels | at most 595 ps at SS | 472.2 to 598.9 ps | L10 |
| clock skew across both levels | at most 100 ps | 126.7 ps | L10 |
| slew | 320 ps, clock pins 60 ps at TT | 26 pins to 352 ps; 6 clock pins to 149 ps | L10 |
| channels between tiles | at most 12 um | 10.152 um | L10 |
| flip-flops behind clock gates | at least 92% | 96.7% (final netlists) | L10 |
| SLVT share of cells | at most 28% | 0.3% (final netlists) | L10 |
| idle / partial-load power | at most 16% / 30% of full load | 4.0% / 16.1% (10.6 / 42.4 of 262.5 mW) | L10, T10 in place |
| no toggle on a disabled tile's multiplier inputs | none | 0 on 8 x 416 inputs | L10, T10 in place |
| scan shift through every chain | all chains | tile 8 of 8; top 9 of 9 (29,873 cells) | T10, L10 |
| four-state reset run | no unknown output | pass at both levels | `make fourstate` |
| Liberty views against the blocks | no arc kinder than 2 ps | tile: 4 scan_out arcs up to 27.4 ps; top: 16 scan_out arcs up to 5.0 ps, functional ports within 2 ps (SS) | T10, L10 |
| coverage | 90% lines and branches | 100% / 100% at both levels | `make coverage` |
| mutants | 26 of 30, 14 of 20 control | tile 30/30, 20/20; lane 30/30, 20/20 | `make mutants` |

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff
    make tile-place    # tile from RTL to a placed database
    make lane-place    # top from RTL to a placed database
    make lane-views    # top to GDS and its views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make handoff       # both levels' views collected under build/handoff with a manifest
    make signoff       # both levels from RTL, sign-off of each, then the own checks
    make power-workloads  # full, idle and partial power, every tile in place

Tools needed: `signoff` (the project's sign-off command, which judges the design and
is not part of this repository), Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, `jq` and Python 3 with NumPy.
`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: specification
- `doc/interface.rst`: ports and registers
- `doc/verification.rst`: verification plan and vector format
- `doc/design_review.rst`: review table
- `doc/checks.rst`: the project's own checks
- `doc/integration.rst`: integration notes
- `runs/`: run table, records and layout pictures
