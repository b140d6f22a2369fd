{
  "top": "carabid_lane",
  "files": [
    "rtl/common/mem_collar.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/lane/lane_bank_pipe.sv",
    "rtl/lane/lane_drain.sv",
    "rtl/lane/lane_slot_table.sv",
    "rtl/lane/lane_accum.sv",
    "rtl/common/march_engine.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_patch_gen.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_pixel_history.sv",
    "rtl/lane/lane_pixel_in.sv",
    "rtl/lane/lane_record_store.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/lane/lane_row_buffer.sv",
    "rtl/lane/lane_sampler.sv",
    "rtl/lane/carabid_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carabid_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/divider.sv",
      "rtl/top/error_frames.sv",
      "rtl/top/normalizer.sv",
      "rtl/common/sram_1p_256x48.sv",
      "rtl/top/out_buffer.sv",
      "rtl/top/out_stream.sv",
      "rtl/top/param_input.sv",
      "rtl/common/sram_1p_256x32.sv",
      "rtl/top/param_ring.sv",
      "rtl/top/record_dispatch.sv",
      "rtl/top/seam_merger.sv",
      "rtl/top/tap_controller.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/tap_registers.sv",
      "rtl/top/top_bist.sv",
      "rtl/top/top_test.sv",
      "rtl/top/carabid.sv",
      "tb/carabid_tb_pkg.sv",
      "tb/out_checker.sv",
      "tb/param_source.sv",
      "tb/pixel_source.sv",
      "tb/tap_master.sv",
      "tb/carabid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=depths",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=tap",
      "+test=bist",
      "+test=packets",
      "+test=config",
      "+test=backpressure",
      "+test=ahead",
      "+test=skew",
      "+test=bound",
      "+test=short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/carabid_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/carabid_lane.sdc"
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
