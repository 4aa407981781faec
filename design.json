{
  "top": "tpg_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/link_input.sv",
    "rtl/elastic_buffer.sv",
    "rtl/config_decoder.sv",
    "rtl/calibration_table.sv",
    "rtl/calibration.sv",
    "rtl/slice_control.sv",
    "rtl/slice_ram.sv",
    "rtl/slice_port.sv",
    "rtl/tower_summer.sv",
    "rtl/zero_suppressor.sv",
    "rtl/frame_builder.sv",
    "rtl/tpg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link0_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link1_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link2_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link3_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_tb",
    "files": [
      "model/tpg_model_pkg.sv",
      "tb/slice_ownership_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=core_reset",
      "+test=link_reset",
      "+test=resets_together",
      "+test=window_edges",
      "+test=grace",
      "+test=faults",
      "+test=counter_reset",
      "+test=link_checks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
