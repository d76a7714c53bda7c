{
  "top": "enc_tile",
  "files": [
    "rtl/enc_clock_gate.sv",
    "rtl/enc_tap.sv",
    "rtl/enc_tap_group.sv",
    "rtl/enc_history.sv",
    "rtl/enc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_enc_tile",
    "files": [
      "tb/tb_enc_tile.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tile_stream",
      "+test=tile_update",
      "+test=tile_access",
      "+test=tile_enable",
      "+test=tile_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/enc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/enc_tile/config.mk",
    "sdc": [
      "constraints/enc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
