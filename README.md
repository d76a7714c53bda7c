# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

![routed top level, run L24-E7](runs/enc_lane/enc_lane_l24e7_final.png)

This tree is release 1.3. Its RTL holds the SUM_ENABLE register (interface, register
map) and the mended resets of the register file: one registered reset decides at each
`pclk` edge for every register, clock gate and request of the domain and for PREADY,
which is that register's inverse, so a transfer that a fall of `presetn` meets
completes at the next edge and is carried out; and the core's read data keep their
value over a core reset (design review DR-23 and DR-24). The top is laid out from that
RTL by the project's flow, on the tile of run T11 rebuilt from its own inputs, and
`make signoff` builds both levels and runs their sign-off and the own checks.

**Release 1.3 is signed off** at commit `7e0e39a` (its figures). Later commits add records and, after that sign-off, read-backs of the configuration registers to the top bench's `config` case (generator and vectors only; RTL, constraints and flow unchanged). Its tile gives SIGNOFF PASS
in a release run at these inputs (28 checks, T11's figures). Its top, run L24-E7, is
L24's routed database (synthesis to routing from this RTL) finished by the ECO stage
and the trim at the inputs of `7e0e39a` (record `runs/enc_lane/release_1.3.rst`):
its release run gives SIGNOFF PASS with 30 checks, setup +15.8 ps at SS, hold +3.2 ps at FF, port skew of `clk_core` at most 30.3 ps, IR drop 1.32% / 1.40%, DRC and LVS passing. Every own check passes on it (flat timing, clock skew, Liberty, four-state,
scan, gating, floorplan, power workloads). `signoff/pending` is empty.

**Release 1.2** is commit `205b21a` (tile T11, top L23; `runs/enc_lane/release_1.2.rst`).

**Earlier releases** are built at their own commits. Releases 1.0 and 1.1 carry the
two reset faults above, and release 1.2 the PREADY fault of DR-23. Release 1.0 is
commit `d4c24da` (tile T11, top L20; `runs/release_1.0.rst`).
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

| target | limit | this tree (run L24-E7) | run | release 1.2 (run L23; commit `205b21a`) |
|---|---|---|---|---|
| throughput | at least 1062.5 Msym/s | 1062.7 | bench `workload` | 1062.7 |
| symbol to output latency | at most 10 cycles | 7 | bench latency assertion | 7 |
| error to coefficient latency | at most 7 cycles | 4 | model comparison in every bench run | 4 |
| adaptation residual (mean abs, last 256 outputs) | at most 12 | 5.14 | bench `adapt_full` | 5.14 |
| tile sign-off | SIGNOFF PASS | PASS (28 checks, release run at these inputs) | L22's tile | PASS (28 checks, release run) |
| tile setup / hold | 0 / 0 | +11.7 ps SS / +7.4 ps FF | L22's tile | +11.7 ps SS / +7.4 ps FF |
| tile die area | at most 6,195 um2 | 6,194.8 um2 | L22's tile | 6,194.8 um2 |
| tile IR drop at full load | at most 0.5% | VDD 0.34%, VSS 0.33% (15.83 mW) | L22's tile | VDD 0.34%, VSS 0.33% (15.83 mW) |
| top sign-off | SIGNOFF PASS | PASS (30 checks, release run) | L24-E7 | PASS (30 checks, release run) |
| top setup / hold (tile views) | 0 / 0 | +15.8 ps SS / +3.2 ps FF | L24-E7 | +7.8 ps SS / +8.8 ps FF |
| flat timing of both levels | 0 / 0 | setup +15.8 ps SS, hold +3.2 ps FF | L24-E7 | setup +7.8 ps SS, hold +2.4 ps FF |
| top die area | at most 138,609 um2 | 138,608.1 um2 (floorplan) | L24-E7 | 138,608.1 um2 (floorplan) |
| top IR drop at the bumps, full load | at most 2.5% | VDD 1.32%, VSS 1.40% | L24-E7 | VDD 1.32%, VSS 1.40% |
| clock insertion, every flop of both levels | at most 595 ps at SS | 500.7 to 587.9 ps | L24-E7 | 489.4 to 576.9 ps |
| clock skew across both levels | at most 100 ps | 87.2 ps | L24-E7 | 87.5 ps |
| port skew, registers on port paths | within 5% of the period of the clock's mean arrival | 25.6 / 21.2 / 30.3 ps at SS / TT / FF (limit 47.05 ps) | L24-E7 | pass at SS, TT and FF |
| slew | 320 ps, clock pins 60 ps at TT | clock pins 35.3 ps at TT; data pins pass at every corner (release run) | L24-E7 | pass at every corner |
| channels between tiles | at most 12 um | 10.152 um (floorplan) | L24-E7 | 10.152 um (floorplan) |
| flip-flops behind clock gates | at least 92% | 96.7% | L24-E7 | 96.7% |
| SLVT share of cells | at most 28% | 0.3% | L24-E7 | 0.3% |
| idle / partial-load power | at most 16% / 30% of full load | 4.2% / 16.3% | L24-E7 | 4.1% / 16.3% |
| no toggle on a disabled tile's multiplier inputs | none | 0 on 8 x 416 inputs | L24-E7 | 0 on 8 x 416 inputs |
| scan shift through every chain | all chains | tile 8 of 8, top 9 of 9 (29,905 cells, 7,492 shifts) | L24-E7 | tile 8 of 8, top 9 of 9 (29,905 cells, 7,492 shifts) |
| four-state reset run | no unknown output | pass at both levels | `make fourstate` | pass at both levels |
| Liberty views against the blocks | no arc kinder than 2 ps | pass at SS, TT and FF (both levels) | L24-E7 | pass at SS, TT and FF (both levels) |
| coverage | 90% lines and branches | 100% / 100% | `make coverage` | 100% / 100% |
| mutants | 26 of 30, 14 of 20 control | lane 30/30, 20/20 | `make mutants` | lane 30/30, 20/20 |

## What is open

- The `config` case's register read-backs came after release 1.3's sign-off. With them
  the top bench passes (16 of 16 runs) and three copies of the register file with one
  read field narrowed each fail it. Gate-level simulation of the new case on the
  synthesized and final netlists, and the release run, have not been run on it: the
  tile's views and L24-E7's databases were not rebuilt on this machine, and sign-off's
  gate-level simulation, started on the synthesized netlist alone, ended with an error
  for the missing tile view and final database.
- Sign-off's DRC deck ran on 286 of the die's 1,428 windows in L24-E7's release run, as
  it draws them; no other seed was run.
- Margins of release 1.3's top (L24-E7): setup +15.8 ps at SS, hold +3.2 ps at FF on
  `apply_ack`, whose two gates the trim has made R already.
- Margins of release 1.2's top (L23): setup +7.8 ps at SS and flat hold +2.4 ps at FF
  (sign-off on the tile views +8.8 ps).
- The ECO stage's clock taps are placed from an estimate read while their nets have no
  wires, and so are its hold chains; the trim that follows judges on the extracted
  routed database but only swaps threshold-voltage flavours.
- Releases 1.0 and 1.1 carry the two reset faults (DR-23, DR-24), and release 1.2 the
  PREADY fault of DR-23; they stay as they were signed off.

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
