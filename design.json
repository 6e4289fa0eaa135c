{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_slicer.sv",
    "rtl/mlse_stats_file.sv",
    "rtl/mlse_tile.sv",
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
    "rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.054,
      "target_ns": 1.054
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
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
      "+test=framing",
      "+test=settings",
      "+test=extremes",
      "+test=start_state",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=test_mode",
      "+test=test_mode_core_reset",
      "+test=grid_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": 14.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
