# ============================================================================
# rtl.patch : edge clamp in the descriptor store and seam remap
# ============================================================================

--- a/rtl/ta_desc_store.sv
+++ b/rtl/ta_desc_store.sv
@@ -30,7 +30,7 @@
   // --------------------------------------------------------------------------
   // One gated register per slot and word
   // --------------------------------------------------------------------------
-  // Word 6 keeps only its low 12 bits and word 7 is not stored.
+  // Word 6 keeps only its low 13 bits and word 7 is not stored.
   for (genvar slot = 0; slot < 2; slot++) begin : g_slot
     for (genvar word = 0; word < KEPT_WORDS; word++) begin : g_word
       localparam int WIDTH = (DESC_KEPT - 64 * word < 64) ? DESC_KEPT - 64 * word : 64;
--- a/rtl/ta_pkg.sv
+++ b/rtl/ta_pkg.sv
@@ -11,7 +11,7 @@
   localparam int LANE_BITS    = 140;
   localparam int REQ_BITS     = 80;
   localparam int DESC_BITS    = 512;
-  localparam int DESC_KEPT    = 396;
+  localparam int DESC_KEPT    = 397;
   localparam int CHAIN_WORDS  = 8;
   localparam int TAPS         = 8;
   localparam int LINE_BITS    = 35;
@@ -24,6 +24,7 @@
   // Descriptor fields kept by a tile
   // --------------------------------------------------------------------------
   typedef struct packed {
+    logic              edge_clamp;
     logic [15:0][19:0] mip_offset;
     logic [10:0]       last_layer;
     logic [2:0]        bpp_log2;
--- a/rtl/ta_seam_remap.sv
+++ b/rtl/ta_seam_remap.sv
@@ -22,6 +22,7 @@
   input  logic [3:0]               in_tag,
   input  logic                     in_slot,
   input  logic [1:0][2:0]          bpp_log2,
+  input  logic [1:0]               edge_clamp,
 
   output logic                     out_valid,
   output logic [7:0][2:0]          tap_face,
@@ -96,6 +97,7 @@
   endfunction
 
   logic                   stage_clk;
+  logic                   clamp;
   logic [1:0][14:0]       last_texel;
   logic [2:1]             slot_bpp;
   logic [3:0]             tile_width_log2;
@@ -128,6 +130,7 @@
   // Tile width is 2^tw texels, tw = ceil((12 - b) / 2) with b = min(bpp, 4).
   // The row shift max(wm - tw, 0) is formed here, a stage ahead of its use.
   assign slot_bpp        = bpp_log2[in_slot][2:1];
+  assign clamp           = edge_clamp[in_slot];
   assign tile_width_log2 = slot_bpp[2] ? 4'd4 : (slot_bpp[1] ? 4'd5 : 4'd6);
 
   for (genvar level = 0; level < 2; level++) begin : g_level
@@ -139,7 +142,9 @@
   // Remap per tap
   // --------------------------------------------------------------------------
   // Tap t = 4m' + 2dy + dx. The first tap of an axis can only be outside
-  // below zero and the second only at w, so the side is dx or dy.
+  // below zero and the second only at w, so the side is dx or dy. A clamped
+  // tap keeps the major face, puts its outside coordinate at 0 or w-1 by
+  // that side, and takes k for the other.
   for (genvar t = 0; t < 8; t++) begin : g_tap
     localparam int LEVEL = t / 4;
     localparam int DY    = (t / 2) % 2;
@@ -151,6 +156,8 @@
     logic [14:0] coord_v;
     logic [14:0] k;
     logic [1:0]  edge_code;
+    logic [6:0]  seam;
+    logic [6:0]  clamped;
     logic [6:0]  route;
 
     assign out_u     = in_outside_u[LEVEL][DX];
@@ -159,7 +166,11 @@
     assign coord_v   = in_tap_v[LEVEL][DY];
     assign k         = out_u ? coord_v : coord_u;
     assign edge_code = out_u ? {1'b0, DX[0]} : {1'b1, DY[0]};
-    assign route     = seam_route(in_face, edge_code);
+    assign seam      = seam_route(in_face, edge_code);
+    assign clamped   = {in_face,
+                        out_u ? (DX[0] ? SEL_LAST : SEL_ZERO) : SEL_K,
+                        out_u ? SEL_K : (DY[0] ? SEL_LAST : SEL_ZERO)};
+    assign route     = clamp ? clamped : seam;
 
     always_comb begin
       if (out_u && out_v) begin
--- a/rtl/ta_tile.sv
+++ b/rtl/ta_tile.sv
@@ -237,6 +237,7 @@
     .in_tag         (taps_tag),
     .in_slot        (taps_slot),
     .bpp_log2       (bpp_log2),
+    .edge_clamp     ({desc_slot1.edge_clamp, desc_slot0.edge_clamp}),
     .out_valid      (remap_valid),
     .tap_face       (remap_face),
     .tap_u          (remap_u),
