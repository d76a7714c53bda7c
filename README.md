# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level](runs/enc_lane/enc_lane_final.png)

**The design is not signed off.** `enc_tile` passes its full sign-off (SIGNOFF PASS,
run T8). `enc_lane` is routed to GDS with the hand-built clock tree. Its first full
`signoff` run (L7, SIGNOFF FAIL) passed timing, DRC, LVS, power, placement and the
levels check, and missed on the VSS drop, the scan equivalence of the tile pins, one
crossing name and slews. The rebuild with those fixes (L8, hold ECO skipped) cleared
the scan equivalence and the VSS vias and cut the slew misses, but its tree step left
the clock pin of the core reset synchronizer's first stage open, so the core never
leaves reset on that netlist. The flow now clocks that synchronizer after the tree from
the leaf of the register it feeds, which a trial of the tree step confirmed, but it has
not been run to GDS since. Every open item stands in `signoff/pending` with its figure.

The tile's figures come from commit `8a47e59` (T8), the top's from commit `0873429`
(L7) and from commit `1fdb074` with the ECO skipped (L8), all on this machine.

**RTL freeze** is declared at commit `952c7ac`. Later RTL changes need a reason from a
report, a review or a failing test.

Die of the top: 507.276 x 273.240 um (138,610 um2), with the tile at 50.760 x
122.040 um (6,195 um2, 57.9% utilization at the start of placement), 10.152 um
channels between columns and a middle channel of 20.52 um.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 / 4.22 / 4.29 | bench `adapt_full` / `adapt_gap` / `adapt_sparse` |
| tile sign-off | SIGNOFF PASS | PASS | T8 |
| tile setup / hold | 0 / 0 | +10.7 ps SS / +8.9 ps FF | T8 |
| tile IR drop | at most 0.5% | 0.23% | T8 |
| tile utilization at the start of placement | 58% | 57.9% | T2 |
| top sign-off | SIGNOFF PASS | FAIL, misses in `signoff/pending` | L7, L8 |
| top setup / hold (tile views) | 0 / 0 | +3.6 ps SS / +1.6 ps FF | L7 |
| flat timing of both levels | 0 / 0 | setup -25.6 ps SS (2 endpoints), hold +1.6 ps FF; L8 +15.2 / +3.0 ps with one register unclocked | L7, L8 |
| clock insertion, every flop of both levels | at most 595 ps at SS | 480.0 to 556.5 ps (L8 502.4 to 573.9 ps) | L7, L8 |
| clock skew across both levels | at most 100 ps | 76.6 ps (L8 71.5 ps) | L7, L8 |
| channels between tiles | at most 12 um | 10.152 um | L2 |
| flip-flops behind clock gates | at least 92% | 96.7% (final netlists) | L7 |
| SLVT share of cells | at most 28% | 0.4% (final netlists) | L7 |
| idle / partial-load power | at most 16% / 30% of full load | 1.5% / 12.4% | L7 |
| no toggle on a disabled tile's multiplier inputs | none | 0 on 5,376 inputs | L7 |
| top IR drop at the bumps | at most 2.5% | VDD 0.78%, VSS 8.77% | L7 |
| scan shift through every chain | all chains | tile 8 of 8; top 9 of 9 (29,800 cells, Verilator) | T8, L7 |
| four-state reset run | no unknown output | pass on RTL and netlists | `make fourstate` |
| coverage | 90% lines and branches | 100% / 100% at both levels | `make coverage` |
| mutants | 26 of 30, 14 of 20 control | tile 28/30, 19/20; lane 27/30, 20/20 | `make mutants` |

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff
    make tile-place    # tile from RTL to a placed database
    make lane-place    # top from RTL to a placed database
    make lane-views    # top to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make signoff       # both levels from RTL, sign-off of each, then the own checks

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
