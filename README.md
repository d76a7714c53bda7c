# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level, run L22](runs/enc_lane/enc_lane_l22_final.png)

This tree leads to release 1.2. Its RTL holds the SUM_ENABLE register (interface,
register map) and the mended resets of the register file: the `pclk` domain enters
reset at one edge, PREADY falls with `presetn`, and the core's read data keep their
value over a core reset (design review DR-23 and DR-24). The top is laid out from that
RTL by the project's flow (run L22), on the tile of run T11 rebuilt from its own
inputs, and `make signoff` builds and signs off both levels.

**Release 1.2 is not signed off.** On this tree the tile gives SIGNOFF PASS (28 checks,
T11's figures), and the RTL-level checks of the top pass: the 12 bench runs, coverage,
mutants and the four-state run. L22's top is routed (0 router violations) and its views
written. A sign-off run of its figure checks alone reads setup +2.9 ps at SS and hold
+7.5 ps at FF on the tile views, 264.84 mW, and passes bench, size, placement, routing
and power; it fails `exceptions` on a bound that matched no path. With the SDC of this
commit, which applies that bound in the flow only, `sdc`, `exceptions` and
`constrained` pass on L22's databases. The own checks pass on L22
except the clock skew, 101.7 ps against at most 100 ps. A release run of the whole
configuration was still running at this commit. Of its checks, equivalence, crossings,
the RTL check, gate-level simulation, slack, electrical, routing, power, IR, LVS,
mutants and the others that had reported pass, and `clocks` fails (port skew of
`port_err_valid` 63.3 ps against at most 47.05 ps at SS, and 65.5 ps of clock slew at
TT on `rtile[4]` against 60 ps). DRC and the checks after it had not reported, and
`make handoff` has not run. The misses stand in `signoff/pending`. Integration
can take release 1.1, the last signed-off state, which lacks the mend.

Run L22 is built stage by stage with the project's make targets (`make tile-views`,
`make lane-views`, the 48 tile power runs in place and the sign-off runs) from an empty
`build/`, at the design inputs of commit `4b2a8f8` (record
`runs/enc_lane/release_1.2.rst`). The tile's sign-off on that build repeats T11's
figures.

**Earlier releases** are built at their own commits and carry the two reset faults
above. Release 1.0 is commit `d4c24da` (tile T11, top L20; `runs/release_1.0.rst`).
Release 1.1 is commit `5c3ff90`: SUM_ENABLE as an all-layer ECO on L20's routed top
(run E7, rebuilt from empty by E8; `runs/release_1.1.rst`,
`runs/enc_lane/eco_sum_enable.rst`). The ECO's patches (`eco/`), its scripts
(`flow/enc_lane_sum_enable/`, `flow/enc_lane_sum_enable.mk`) and its sign-off
configurations (`signoff/enc_lane_sum_enable*.toml`) stay in the tree outside the build
and CI. They run at commit `5c3ff90`, whose Makefile includes them.

**RTL freeze** was declared at commit `952c7ac`. Changes since, each with its reason
from a report or a review: the spine in four copies (flat timing of L7, design review
DR-17), the filter sum's bit 25 written in the order synthesis builds it (the `rtl`
check left it undecided), SUM_ENABLE (release 1.1) and the resets of the register file
(DR-23, DR-24).

Die of the top: 507.276 x 273.240 um (138,608.1 um2), with the tile at 50.760 x
122.040 um (6,194.8 um2), 10.152 um channels between columns and a middle channel of
20.52 um. The tile's utilization is 58.27% at the start of placement and 59.3% in the
routed tile (runs L21 and T11).

## Targets

| target | limit | this tree (run L22; top not signed off) | run | release 1.1 (T11, E7; commit `5c3ff90`) |
|---|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` | 1062.7 |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion | 7 |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run | 4 |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 | bench `adapt_full` | 5.14 |
| tile sign-off | SIGNOFF PASS | PASS (28 checks) | L22's tile | T11 |
| tile setup / hold | 0 / 0 | +11.7 ps SS / +7.4 ps FF | L22's tile | T11 |
| tile die area | at most 6,195 um2 | 6,194.8 um2 | L22's tile | T11 |
| tile IR drop at full load | at most 0.5% | VDD 0.34%, VSS 0.33% (15.83 mW) | L22's tile | T11-IR |
| top sign-off | SIGNOFF PASS | not signed off: `clocks` fails; release run not ended at this commit | L22 | PASS (E7 record and release runs, E8 from empty) |
| top setup / hold (tile views) | 0 / 0 | +2.9 ps SS / +7.5 ps FF | L22 | +12.0 ps SS / +7.4 ps FF |
| flat timing of both levels | 0 / 0 | setup +2.9 ps SS, hold +0.5 ps FF | L22 | setup +12.0 ps SS, hold +7.4 ps FF |
| top die area | at most 138,609 um2 | 138,608.1 um2 (floorplan) | L22 | 138,608.1 um2 |
| top IR drop at the bumps, full load | at most 2.5% | not run | L22 | VDD 1.32%, VSS 1.40% |
| clock insertion, every flop of both levels | at most 595 ps at SS | 489.8 to 591.5 ps | L22 | 510.6 to 590.6 ps |
| clock skew across both levels | at most 100 ps | **101.7 ps (miss)** | L22 | 80.0 ps |
| slew | 320 ps, clock pins 60 ps at TT | not run | L22 | pass at every corner |
| channels between tiles | at most 12 um | 10.152 um (floorplan) | L22 | 10.152 um |
| flip-flops behind clock gates | at least 92% | 96.7% | L22 | 96.7% |
| SLVT share of cells | at most 28% | 0.3% | L22 | 0.3% |
| idle / partial-load power | at most 16% / 30% of full load | 4.0% / 16.2% | L22 | 4.0% / 16.2% |
| no toggle on a disabled tile's multiplier inputs | none | 0 on 8 x 416 inputs | L22's tile runs in place | 0 |
| scan shift through every chain | all chains | tile 8 of 8, top 9 of 9 (29,905 cells, 7,492 shifts) | L22 | top 9 of 9 (29,905 cells) |
| four-state reset run | no unknown output | pass at both levels | `make fourstate` | pass |
| Liberty views against the blocks | no arc kinder than 2 ps | pass at SS (both levels) and TT (tile); the rest had not ended at this commit | L22 | pass at SS, TT and FF |
| coverage | 90% lines and branches | 100% / 100% | `make coverage` | 100% / 100% |
| mutants | 26 of 30, 14 of 20 control | lane 30/30, 20/20 | `make mutants` | lane 30/30, 20/20 |

## What is open

- The top of this tree is not signed off: L22's release run had not ended at this
  commit (DRC and the checks after it had not reported) and `make handoff` has not run.
- Sign-off's `clocks` check fails on L22: port skew of `port_err_valid` 63.3 ps at SS
  against at most 47.05 ps (55.4 ps at TT, 52.4 ps at FF), and 65.5 ps of clock slew at
  TT on `rtile[4]` (6 of 1,829 pins over 60 ps). `make signoff` does all of it from an empty `build/`; on this
  machine L22's top took 2 h 8 min in detailed routing and 1 h 25 min in its ECO stage.
- Clock skew across both levels is 101.7 ps at SS against at most 100 ps (`signoff/pending`):
  the earliest registers are spine copy 0 and the reset copies of tiles 14 and 15
  (489.8 to 494.6 ps), the latest `u_filter_sum.sv5..6` (591.5 ps, 3.5 ps under the
  insertion limit).
- L22 was built with the SDC of commit `4b2a8f8`, whose bound from `presetn` and
  `test_mode` to `pready` matched no path in sign-off. This commit's SDC applies it to
  `test_mode` in the flow only, which gives the flow the same constraints, and passes
  `sdc`, `exceptions` and `constrained` on L22's databases. The changed file makes
  `make` rebuild the top; that rebuild has not run.
- Margins on the top: setup +2.9 ps at SS (release 1.0: +12.9 ps), and flat hold
  +0.5 ps at FF (sign-off on the tile views +7.5 ps).
- The path from `presetn` through the synchronizer's set arc to `pready` is not timed,
  and a fall within about 3.3 ns before a `pclk` edge can reach the request flops before
  the master sees PREADY low, so an APPLY or COEF_CMD write can still complete with OKAY
  without its request in that window (integration notes, Resets).
- Releases 1.0 and 1.1 carry the two reset faults (DR-23, DR-24) and stay as they were
  signed off.

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff
    make tile-place    # tile from RTL to a placed database
    make lane-place    # top from RTL to a placed database
    make lane-views    # top to GDS and its views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make handoff       # the views of both levels under build/handoff, with a manifest
    make signoff       # both levels from RTL, sign-off of each, then the own checks
                       # (the 48 tile power runs in place run beside the top's build)
    make power-workloads  # full, idle and partial power, every tile in place

Tools needed: `signoff` (the project's sign-off command, which judges the design and
is not part of this repository), Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, `jq`, `git` and Python 3 with NumPy.
`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: specification
- `doc/interface.rst`: ports and registers
- `doc/verification.rst`: verification plan and vector format
- `doc/design_review.rst`: review table
- `doc/checks.rst`: the project's own checks
- `doc/integration.rst`: integration notes
- `runs/`: run table, records and layout pictures
