{
  "top": "tdr_top",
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
    "rtl/tdr_tile.sv",
    "rtl/tdr_sync.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_desc_queue.sv",
    "rtl/tdr_injector.sv",
    "rtl/tdr_operand_sink.sv",
    "rtl/tdr_slot_table.sv",
    "rtl/1g2/tdr_drain_buffer.sv",
    "rtl/tdr_reg_file.sv",
    "rtl/tdr_cfg_port.sv",
    "rtl/tdr_ctrl.sv",
    "rtl/tdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/tdr_group_pkg.sv",
      "tb/tdr_ring_plan_pkg.sv",
      "tb/tdr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=stalls",
      "+test=pairing",
      "+test=errors",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=special",
      "+test=adders"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring.py",
  "macros": [
    "tdr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdr_top/config.mk",
    "sdc": [
      "constraints/tdr_top_1g2.func.sdc"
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
