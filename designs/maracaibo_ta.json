{
 "top": "maracaibo_ta",
 "files": [
  "rtl/ta_pkg.sv",
  "rtl/ta_clock_gate.sv",
  "rtl/ta_ingress_fifo.sv",
  "rtl/ta_desc_store.sv",
  "rtl/ta_major_axis.sv",
  "rtl/ta_recip.sv",
  "rtl/ta_project.sv",
  "rtl/ta_layer_lod.sv",
  "rtl/ta_texel_coord.sv",
  "rtl/ta_front.sv",
  "rtl/ta_taps.sv",
  "rtl/ta_layer_base.sv",
  "rtl/ta_seam_remap.sv",
  "rtl/ta_addr_gen.sv",
  "rtl/ta_line_merge.sv",
  "rtl/ta_pixel_queue.sv",
  "rtl/ta_line_picker.sv",
  "rtl/ta_tile_ctrl.sv",
  "rtl/ta_tile.sv",
  "rtl/ta_issue_port.sv",
  "rtl/ta_credit_ctrl.sv",
  "rtl/ta_packet_decoder.sv",
  "rtl/ta_quad_stage.sv",
  "rtl/ta_reset_ctrl.sv",
  "rtl/maracaibo_ta.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "maracaibo_ta_tb",
  "files": [
   "model/ta_model_pkg.sv",
   "tb/ta_bench_pkg.sv",
   "tb/maracaibo_ta_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=seams +seed=2",
   "+test=reload +seed=3",
   "+test=stalls +seed=4",
   "+test=reset_mid +seed=5",
   "+test=reset_stall +seed=6",
   "+test=reset_short +seed=7",
   "+test=reset_load +seed=11",
   "+test=crossing +seed=8",
   "+test=backlog +seed=9",
   "+test=random +seed=10"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ta_model_pkg.sv",
 "macros": [
  "ta_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/maracaibo_ta.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
