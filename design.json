{
  "top": "vdcm_enc",
  "files": [
    "rtl/vdcm_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/block_seq.sv",
    "rtl/clk_gate.sv",
    "rtl/coef_out.sv",
    "rtl/color_conv.sv",
    "rtl/dequant.sv",
    "rtl/fwd_xform.sv",
    "rtl/inv_xform.sv",
    "rtl/line_buf.sv",
    "rtl/pass_through.sv",
    "rtl/pix_in.sv",
    "rtl/predictor.sv",
    "rtl/qp_in.sv",
    "rtl/quant.sv",
    "rtl/recon.sv",
    "rtl/recon_buf.sv",
    "rtl/recon_loop.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/vdcm_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdcm_enc_tb",
    "files": [
      "tb/vdcm_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=narrow",
      "+test=edges",
      "+test=inverse +then=start_window",
      "+test=clamp_row0",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4 +then=apb_reset_hold",
      "+test=apb +seed=5",
      "+test=geometry",
      "+test=random +seed=7",
      "+test=test_mode +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdcm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vdcm_enc_func.sdc"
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
