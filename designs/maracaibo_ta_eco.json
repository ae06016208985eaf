{
 "top": "maracaibo_ta",
 "files": [
  "build/eco/src/rtl/ta_pkg.sv",
  "build/eco/src/rtl/ta_clock_gate.sv",
  "build/eco/src/rtl/ta_ingress_fifo.sv",
  "build/eco/src/rtl/ta_desc_store.sv",
  "build/eco/src/rtl/ta_major_axis.sv",
  "build/eco/src/rtl/ta_recip.sv",
  "build/eco/src/rtl/ta_project.sv",
  "build/eco/src/rtl/ta_layer_lod.sv",
  "build/eco/src/rtl/ta_texel_coord.sv",
  "build/eco/src/rtl/ta_front.sv",
  "build/eco/src/rtl/ta_taps.sv",
  "build/eco/src/rtl/ta_layer_base.sv",
  "build/eco/src/rtl/ta_seam_remap.sv",
  "build/eco/src/rtl/ta_addr_gen.sv",
  "build/eco/src/rtl/ta_line_merge.sv",
  "build/eco/src/rtl/ta_pixel_queue.sv",
  "build/eco/src/rtl/ta_line_picker.sv",
  "build/eco/src/rtl/ta_tile_ctrl.sv",
  "build/eco/src/rtl/ta_tile.sv",
  "build/eco/src/rtl/ta_issue_port.sv",
  "build/eco/src/rtl/ta_credit_ctrl.sv",
  "build/eco/src/rtl/ta_packet_decoder.sv",
  "build/eco/src/rtl/ta_quad_stage.sv",
  "build/eco/src/rtl/ta_reset_ctrl.sv",
  "build/eco/src/rtl/maracaibo_ta.sv"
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
   "build/eco/src/model/ta_model_pkg.sv",
   "build/eco/src/tb/ta_bench_pkg.sv",
   "build/eco/src/tb/maracaibo_ta_tb.sv"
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
 "model": "build/eco/src/model/ta_model_pkg.sv",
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
