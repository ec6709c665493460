{
  "top": "tdr_top",
  "files": [
    "build/nonfinite/src/rtl/tdr_pkg.sv",
    "build/nonfinite/src/rtl/tdr_skid_buffer.sv",
    "build/nonfinite/src/rtl/tdr_clock_gate.sv",
    "build/nonfinite/src/rtl/tdr_leading_zeros.sv",
    "build/nonfinite/src/rtl/tdr_fp_adder.sv",
    "build/nonfinite/src/rtl/tdr_accumulator.sv",
    "build/nonfinite/src/rtl/tdr_inject_stage.sv",
    "build/nonfinite/src/rtl/tdr_return_stage.sv",
    "build/nonfinite/src/rtl/tdr_operand_path.sv",
    "build/nonfinite/src/rtl/tdr_eject_arbiter.sv",
    "build/nonfinite/src/rtl/tdr_status_chain.sv",
    "build/nonfinite/src/rtl/tdr_tile.sv",
    "build/nonfinite/src/rtl/tdr_sync.sv",
    "build/nonfinite/src/rtl/tdr_reset_sync.sv",
    "build/nonfinite/src/rtl/tdr_desc_queue.sv",
    "build/nonfinite/src/rtl/tdr_injector.sv",
    "build/nonfinite/src/rtl/tdr_operand_sink.sv",
    "build/nonfinite/src/rtl/tdr_slot_table.sv",
    "build/nonfinite/src/rtl/tdr_drain_buffer.sv",
    "build/nonfinite/src/rtl/tdr_reg_file.sv",
    "build/nonfinite/src/rtl/tdr_cfg_port.sv",
    "build/nonfinite/src/rtl/tdr_ctrl.sv",
    "build/nonfinite/src/rtl/tdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdr_top_tb",
    "files": [
      "build/nonfinite/src/tb/tdr_group_pkg.sv",
      "build/nonfinite/src/tb/tdr_ring_plan_pkg.sv",
      "build/nonfinite/src/tb/tdr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/nonfinite/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=build/nonfinite/src/tests/cases",
      "+test=drain +case_dir=build/nonfinite/src/tests/cases",
      "+test=stalls +case_dir=build/nonfinite/src/tests/cases",
      "+test=pairing +case_dir=build/nonfinite/src/tests/cases",
      "+test=errors +case_dir=build/nonfinite/src/tests/cases",
      "+test=regs +case_dir=build/nonfinite/src/tests/cases",
      "+test=reset_core +case_dir=build/nonfinite/src/tests/cases",
      "+test=reset_reg +case_dir=build/nonfinite/src/tests/cases",
      "+test=special +case_dir=build/nonfinite/src/tests/cases",
      "+test=adders +case_dir=build/nonfinite/src/tests/cases",
      "+test=nonfinite +case_dir=build/nonfinite/src/tests/cases",
      "+test=nonfinite_regs +case_dir=build/nonfinite/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/nonfinite/src/model/ring.py",
  "macros": [
    "tdr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdr_top/config.mk",
    "sdc": [
      "constraints/tdr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
