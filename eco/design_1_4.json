{
  "top": "tpg_top",
  "files": [
    "build/tpg_eco5/src/rtl/clock_gate.sv",
    "build/tpg_eco5/src/rtl/sync_cell.sv",
    "build/tpg_eco5/src/rtl/reset_sync.sv",
    "build/tpg_eco5/src/rtl/link_reset_sync.sv",
    "build/tpg_eco5/src/rtl/link_input.sv",
    "build/tpg_eco5/src/rtl/elastic_buffer.sv",
    "build/tpg_eco5/src/rtl/config_decoder.sv",
    "build/tpg_eco5/src/rtl/calibration_table.sv",
    "build/tpg_eco5/src/rtl/calibration.sv",
    "build/tpg_eco5/src/rtl/slice_control.sv",
    "build/tpg_eco5/src/rtl/slice_ram.sv",
    "build/tpg_eco5/src/rtl/slice_port.sv",
    "build/tpg_eco5/src/rtl/tower_summer.sv",
    "build/tpg_eco5/src/rtl/zero_suppressor.sv",
    "build/tpg_eco5/src/rtl/frame_builder.sv",
    "build/tpg_eco5/src/rtl/tpg_top.sv"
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
      "build/tpg_eco5/src/model/tpg_model_pkg.sv",
      "build/tpg_eco5/src/tb/slice_ownership_pkg.sv",
      "build/tpg_eco5/src/tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=core_reset",
      "+test=link_reset,reset_edges,reset_packets,reset_words,reset_aligning",
      "+test=resets_together,link_release",
      "+test=window_edges,grace,window_drift",
      "+test=faults",
      "+test=counter_reset",
      "+test=link_checks,window_example,window_jumps,clock_stops",
      "+test=stamp_preset",
      "+test=preset_reset",
      "+test=status_clear,clear_alignment,clear_slip,shift_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tpg_eco5/src/model/tpg_model_pkg.sv",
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
