# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![placed top level](runs/enc_lane/enc_lane_place.png)

**The design is not signed off.** Both levels are placed at full size at 941 ps.
Clock tree, routing, GDS and the full `signoff` run are not finished at either level.
Figures below come from commit `2ba0345` and later commits of the same day, each
naming its run (table in `runs/README.rst`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion |
| error to coefficient latency | at most 7 cycles | 4 | model comparison, bench runs |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 / 4.22 / 4.29 | bench `adapt_full` / `adapt_gap` / `adapt_sparse` |
| tile placed setup WNS at SS | at least -47 ps (this stage) | -4.4 ps | T2 |
| tile setup / hold after clock tree | 0 / 0 | +9.4 / +9.9 ps | T3 |
| top placed setup WNS at SS | at least -47 ps (this stage) | -2.8 ps | L2 |
| tile utilization at the start of placement | 58% | 57.92% | T2 |
| channels between tiles | at most 12 um | 10.152 um | L2 |
| flip-flops behind clock gates | at least 92% | 96.7% (lane, synthesized) | `make gating` |
| SLVT share of cells | at most 28% | 0% (synthesized) | `make gating` |
| clock insertion, skew | at most 595 ps, 100 ps | tile 240 ps at SS; top not built | T3 |
| idle / partial-load power | at most 16% / 30% of full load | not measured | |
| static IR drop | 0.5% tile, 2.5% top | not measured | |
| sign-off | SIGNOFF PASS at both levels | not run in full | |
| coverage | 90% lines and branches | 100% / 100% at both levels | `make coverage` |
| mutants | 26 of 30, 14 of 20 control | tile 28/30, 19/20; lane 29/30, 20/20 | `make mutants` |

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff
    make tile-place    # tile from RTL to a placed database
    make lane-place    # top from RTL to a placed database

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
