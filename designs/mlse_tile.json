{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_slicer.sv",
    "rtl/mlse_stats_file.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.054,
      "target_ns": 1.054
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_sync.sv",
      "rtl/mlse_reset_sync.sv",
      "rtl/mlse_input_ram.sv",
      "rtl/mlse_decision_ram.sv",
      "rtl/mlse_table_ram.sv",
      "rtl/mlse_grid_counter.sv",
      "rtl/mlse_grid.sv",
      "rtl/mlse_grid_east.sv",
      "rtl/mlse_input_buffer.sv",
      "rtl/mlse_output_buffer.sv",
      "rtl/mlse_column_join.sv",
      "rtl/mlse_entry_convert.sv",
      "rtl/mlse_adaptation.sv",
      "rtl/mlse_ring_node.sv",
      "rtl/mlse_ring_registers.sv",
      "rtl/mlse_ring.sv",
      "rtl/mlse_top.sv",
      "tb/mlse_ring_agent.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=extremes",
      "+test=start_state",
      "+test=core_reset",
      "+test=grid_edges"
    ],
    "instance": "dut.u_tile_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
