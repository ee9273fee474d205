{
 "top": "sdu_chip",
 "files": [
  "rtl/sdu_chip.sv",
  "rtl/sdu_clock_div2.sv",
  "rtl/sdu_clock_gate.sv",
  "rtl/sdu_clock_mux.sv",
  "rtl/sdu_closure_queue.sv",
  "rtl/sdu_core.sv",
  "rtl/sdu_crop_export.sv",
  "rtl/sdu_crop_writer.sv",
  "rtl/sdu_feature_unit.sv",
  "rtl/sdu_float24.sv",
  "rtl/sdu_labeler.sv",
  "rtl/sdu_line_emitter.sv",
  "rtl/sdu_line_rx.sv",
  "rtl/sdu_mbist.sv",
  "rtl/sdu_moments.sv",
  "rtl/sdu_multiplier.sv",
  "rtl/sdu_pad_in.sv",
  "rtl/sdu_pad_out.sv",
  "rtl/sdu_regs.sv",
  "rtl/sdu_reset_mux.sv",
  "rtl/sdu_reset_sync.sv",
  "rtl/sdu_scheduler.sv",
  "rtl/sdu_spi.sv",
  "rtl/sdu_sram_256x48.sv",
  "rtl/sdu_sram_256x64.sv",
  "rtl/sdu_sram_64x64.sv",
  "rtl/sdu_sync.sv",
  "rtl/sdu_tree_engine.sv",
  "rtl/sdu_tree_walker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.2727,
   "target_ns": 7.2727
  },
  {
   "port": "pix_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "spi_sclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sdu_tb",
  "files": [
   "model/sdu_model_pkg.sv",
   "tb/sdu_tb_pkg.sv",
   "tb/sdu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=traffic",
   "+test=latency",
   "+test=merge",
   "+test=queue",
   "+test=pulse",
   "+test=errors",
   "+test=resets",
   "+test=reset_sweep",
   "+test=registers",
   "+test=bist +sram_fault=tree,banks",
   "+test=bist +sram_coupling=tree"
  ],
  "defines": {
   "SDU_S8": "1"
  }
 },
 "spec": "doc/spec.rst",
 "model": "model/sdu_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "defines": {
  "SDU_S8": "1"
 }
}
