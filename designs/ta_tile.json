{
 "top": "ta_tile",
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
  "rtl/ta_tile.sv"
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
   "model/ta_model_pkg.sv",
   "tb/ta_bench_pkg.sv",
   "tb/ta_tile_tb.sv"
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
 "model": "model/ta_model_pkg.sv",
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
