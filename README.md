# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level](runs/enc_lane/enc_lane_final.png)

**The design is not signed off.** `enc_tile` passes its full sign-off (SIGNOFF PASS,
run T7, figures in `runs/signoff.csv`). `enc_lane` is routed to GDS (run L5), but its
clock tree misses the insertion limit, hold at FF misses by 2.6 ps, and its full
`signoff` run has not been made. Every open item stands in `signoff/pending`. RTL
freeze has not been declared. The figures below come from the runs named in the
table, at commit `4296d61` (RTL and benches) and the flow commits after it on the
same day.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 / 4.22 / 4.29 | bench `adapt_full` / `adapt_gap` / `adapt_sparse` |
| tile sign-off | SIGNOFF PASS | PASS | T7 |
| tile setup / hold | 0 / 0 | +11.4 ps SS / +3.5 ps FF | T7 |
| tile IR drop | at most 0.5% | 0.23% | T7 |
| tile utilization at the start of placement | 58% | 57.9% | T2 |
| top placed setup WNS at SS | at least -47 ps at placement | -2.8 ps | L2 |
| top routed setup / hold | 0 / 0 | +2.1 ps SS / -2.6 ps FF | L5 |
| top sign-off | SIGNOFF PASS | not run | |
| clock insertion, every flop | at most 595 ps at SS | 598 to 700 ps (tile pins 373 to 451 ps plus 225 to 249 ps in the tile) | L5, T7 |
| clock skew across both levels | at most 100 ps | about 135 ps | L5 |
| channels between tiles | at most 12 um | 10.152 um | L2 |
| flip-flops behind clock gates | at least 92% | 96.7% (lane, synthesized) | `make gating` |
| SLVT share of cells | at most 28% | 0% (synthesized) | `make gating` |
| idle / partial-load power | at most 16% / 30% of full load | not measured | |
| top IR drop | at most 2.5% | not measured by sign-off (flow estimate 0.73%) | L5 |
| scan shift through every chain | all chains | tile 8 of 8; top chains not stitched | `make scan` |
| four-state reset run | no unknown output | pass on RTL and synthesized netlists | `make fourstate` |
| coverage | 90% lines and branches | 100% / 100% at both levels | `make coverage` |
| mutants | 26 of 30, 14 of 20 control | tile 28/30, 19/20; lane 27/30, 20/20 (second draw 26/30, 16/20) | `make mutants` |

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
