{
  "top": "vdec_stripe",
  "files": [
    "rtl/sram_sp_1024x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/lockup_latch.sv",
    "rtl/slice_input.sv",
    "rtl/coef_store.sv",
    "rtl/coef_parser.sv",
    "rtl/dequant.sv",
    "rtl/lift_step.sv",
    "rtl/lift_vertical.sv",
    "rtl/lift_horizontal.sv",
    "rtl/dc_predict.sv",
    "rtl/hist_port.sv",
    "rtl/synth_ctrl.sv",
    "rtl/line_reader.sv",
    "rtl/pixel_pack.sv",
    "rtl/vdec_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "vdec_tb",
    "files": [
      "rtl/sram_dp_1024x32.sv",
      "rtl/clock_mux.sv",
      "rtl/async_fifo.sv",
      "rtl/clock_reset.sv",
      "rtl/ingress.sv",
      "rtl/header_parser.sv",
      "rtl/config_regs.sv",
      "rtl/slice_dealer.sv",
      "rtl/ofifo_ctrl.sv",
      "rtl/composer.sv",
      "rtl/video_out.sv",
      "rtl/vdec.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=wavelets",
      "+test=chroma",
      "+test=config_change",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_vid",
      "+test=reset_short",
      "+test=vid_slow",
      "+test=corrupt",
      "+test=truncated"
    ],
    "instance": "dut.u_stripe0"
  },
  "spec": "doc/plan.rst",
  "model": "model/vc2.py",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vdec_stripe.tcl",
    "sdc": [
      "constraints/vdec_stripe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
