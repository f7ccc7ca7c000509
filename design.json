{
  "top": "zunyite_imd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pred_gen.sv",
    "rtl/cost_lane.sv",
    "rtl/mode_sel.sv",
    "rtl/fwd_quant.sv",
    "rtl/inv_recon.sv",
    "rtl/coef_out.sv",
    "rtl/recon_out.sv",
    "rtl/block_path.sv",
    "rtl/inbuf.sv",
    "rtl/ingest.sv",
    "rtl/sched.sv",
    "rtl/bank_pair_select.sv",
    "rtl/nbr_store.sv",
    "rtl/axi_regs.sv",
    "rtl/zunyite_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "axi_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zunyite_imd_tb",
    "files": [
      "tb/zunyite_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +slot=12",
      "+test=one_context +then=wide_frame +slot=12",
      "+test=slices +then=slice_start +slot=12",
      "+test=b_then_a +slot=12",
      "+test=qp_sweep +slot=12",
      "+test=errors +gaps=50 +seed=5 +slot=12",
      "+test=axi +slot=12",
      "+test=core_reset +slot=12",
      "+test=axi_reset +slot=12",
      "+test=context_write +slot=12",
      "+test=one_context +gaps=50 +seed=2 +slot=12",
      "+test=b_then_a +gaps=50 +seed=3 +test_mode +slot=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zunyite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zunyite_imd/setup.tcl",
    "sdc": [
      "flow/constraints/zunyite_imd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
