{
 "top": "ta_tile",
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
  "build/eco/src/rtl/ta_tile.sv"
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
  "top": "ta_tile_tb",
  "files": [
   "build/eco/src/model/ta_model_pkg.sv",
   "build/eco/src/tb/ta_bench_pkg.sv",
   "build/eco/src/tb/ta_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=stream +seed=2",
   "+test=stalls +seed=3",
   "+test=seams +seed=4",
   "+test=reset +seed=5",
   "+test=crossing +seed=6",
   "+test=random +seed=7"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/ta_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ta_tile.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
