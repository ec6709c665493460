{
  "top": "tdr_tile",
  "files": [
    "rtl/tdr_pkg.sv",
    "rtl/tdr_skid_buffer.sv",
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_leading_zeros.sv",
    "rtl/tdr_fp_adder.sv",
    "rtl/tdr_accumulator.sv",
    "rtl/tdr_inject_stage.sv",
    "rtl/tdr_return_stage.sv",
    "rtl/tdr_operand_path.sv",
    "rtl/tdr_eject_arbiter.sv",
    "rtl/tdr_status_chain.sv",
    "rtl/tdr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdr_tile_tb",
    "files": [
      "tb/tdr_fp32_pkg.sv",
      "tb/tdr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=forward",
      "+test=both_dirs",
      "+test=accumulate",
      "+test=fp_add",
      "+test=status",
      "+test=errors",
      "+test=stalls",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdr_tile/config.mk",
    "sdc": [
      "constraints/tdr_tile_1g2.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
