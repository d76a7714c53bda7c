# Brambling-ENC

Brambling-ENC is the echo and NEXT canceller of one lane of a quad-port 10GBASE-T
PHY, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner). It is built from 16
instances of the hardened tile `enc_tile` (32 taps of a transposed adaptive FIR
each) and the top level `enc_lane`, which broadcasts symbols and errors, sums the
four filters, subtracts the sum from the received sample and holds the APB
register file.

The design is not signed off. The state of each target is in the table below.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1062.5 Msym/s | not run yet | |
| symbol to output latency | 10 cycles | 7 (specification) | |
| error to coefficient latency | 7 cycles | 4 (specification) | |

## Use

    make ci            # the test command that CI runs (.ci/run)
    make vectors       # regenerate tests/cases from the reference model
    make bench         # both testbenches through signoff

Tools needed: `signoff` (the project's sign-off command), Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. `build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: specification
- `doc/interface.rst`: ports and registers
- `doc/verification.rst`: verification plan and vector format
- `doc/design_review.rst`: review table
