{
  "top": "uplink_chip",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/delay_line.v",
    "rtl/sram_2p_256x16.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/clocks.v",
    "rtl/capture.v",
    "rtl/quarter_sine.v",
    "rtl/window_table.v",
    "rtl/filter_lane.v",
    "rtl/filter_bank.v",
    "rtl/hypothesis_list.v",
    "rtl/pruner.v",
    "rtl/symbol_former.v",
    "rtl/history_rotator.v",
    "rtl/sync_correlator.v",
    "rtl/correlator.v",
    "rtl/hop_predictor.v",
    "rtl/symbol_timing.v",
    "rtl/spi_target.v",
    "rtl/host_registers.v",
    "rtl/host.v",
    "rtl/tap_controller.v",
    "rtl/march_bist.v",
    "rtl/test_controller.v",
    "rtl/uplink_core.v",
    "rtl/uplink_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "uplink_tb",
    "files": [
      "tb/models/kit_cells.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/uplink_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=startup",
      "+test=frame_bound",
      "+test=phases",
      "+test=relock",
      "+test=phase_offset",
      "+test=drift",
      "+test=payload_unlisted",
      "+test=resets",
      "+test=bist",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/uplink_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
