{
  "top": "leucite_sfu",
  "files": [
    "rtl/sfu_clock_gate.sv",
    "rtl/sfu_clock_mux.sv",
    "rtl/sfu_sync.sv",
    "rtl/sfu_reset_sync.sv",
    "rtl/sfu_id_tie.sv",
    "rtl/sfu_sram_512x64.sv",
    "rtl/sfu_sram_512x32.sv",
    "rtl/sfu_exchange_cell.sv",
    "rtl/sfu_benes.sv",
    "rtl/sfu_capture.sv",
    "rtl/sfu_slot_register.sv",
    "rtl/sfu_frame_ctrl.sv",
    "rtl/sfu_act_stage.sv",
    "rtl/sfu_lane_index.sv",
    "rtl/sfu_lane_delay.sv",
    "rtl/sfu_lane_address.sv",
    "rtl/sfu_lane_lerp.sv",
    "rtl/sfu_lane_interp.sv",
    "rtl/sfu_lane_filter.sv",
    "rtl/sfu_lane_handover.sv",
    "rtl/sfu_lane.sv",
    "rtl/sfu_map_access.sv",
    "rtl/sfu_bist_port.sv",
    "rtl/sfu_ring_ctrl.sv",
    "rtl/sfu_ring_route.sv",
    "rtl/sfu_ring_lane.sv",
    "rtl/sfu_ring_map.sv",
    "rtl/leucite_sfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "spec": "doc/interface.rst",
  "model": "model/sfu_model.py",
  "bench": {
    "top": "tb_leucite_sfu",
    "files": [
      "tb/tb_leucite_sfu.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=commit",
      "+test=drift",
      "+test=cross",
      "+test=saturation",
      "+test=ring",
      "+test=maps",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/leucite_sfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
