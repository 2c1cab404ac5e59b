{
  "top": "vdcm_enc",
  "files": [
    "build/vdcm_enc_eco2/rtl/vdcm_pkg.sv",
    "build/vdcm_enc_eco2/rtl/apb_regs.sv",
    "build/vdcm_enc_eco2/rtl/block_seq.sv",
    "build/vdcm_enc_eco2/rtl/clk_gate.sv",
    "build/vdcm_enc_eco2/rtl/coef_out.sv",
    "build/vdcm_enc_eco2/rtl/color_conv.sv",
    "build/vdcm_enc_eco2/rtl/dequant.sv",
    "build/vdcm_enc_eco2/rtl/fwd_xform.sv",
    "build/vdcm_enc_eco2/rtl/inv_xform.sv",
    "build/vdcm_enc_eco2/rtl/line_buf.sv",
    "build/vdcm_enc_eco2/rtl/pass_through.sv",
    "build/vdcm_enc_eco2/rtl/pix_in.sv",
    "build/vdcm_enc_eco2/rtl/predictor.sv",
    "build/vdcm_enc_eco2/rtl/qp_in.sv",
    "build/vdcm_enc_eco2/rtl/quant.sv",
    "build/vdcm_enc_eco2/rtl/recon.sv",
    "build/vdcm_enc_eco2/rtl/recon_buf.sv",
    "build/vdcm_enc_eco2/rtl/recon_loop.sv",
    "build/vdcm_enc_eco2/rtl/rst_sync.sv",
    "build/vdcm_enc_eco2/rtl/sram_128x64.sv",
    "build/vdcm_enc_eco2/rtl/sram_256x128.sv",
    "build/vdcm_enc_eco2/rtl/sync_2ff.sv",
    "build/vdcm_enc_eco2/rtl/vdcm_enc.sv"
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
      "build/vdcm_enc_eco2/tb/vdcm_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=eco_quant +revision=eco2",
      "+test=eco_clamp_flag +revision=eco2",
      "+test=eco_clamp_clear +seed=11 +revision=eco2",
      "+test=eco_reset_core +seed=12 +revision=eco2",
      "+test=eco_reset_apb +seed=13 +revision=eco2",
      "+test=clamp_row0 +then=start_window +revision=eco2",
      "+test=apb +seed=5 +revision=eco2",
      "+test=reset_apb +seed=4 +then=apb_reset_hold +revision=eco2",
      "+test=workload +revision=eco2",
      "+test=stalls +seed=1 +revision=eco2",
      "+test=random +seed=7 +revision=eco2",
      "+test=test_mode +seed=8 +revision=eco2"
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
