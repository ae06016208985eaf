# ============================================================================
# model.patch : edge clamp in the lane model
# ============================================================================

--- a/model/ta_model_pkg.sv
+++ b/model/ta_model_pkg.sv
@@ -71,7 +71,8 @@
     input logic [3:0]        last_mip,
     input logic [2:0]        bpp_log2,
     input logic [10:0]       last_layer,
-    input logic [15:0][19:0] mip_offset
+    input logic [15:0][19:0] mip_offset,
+    input logic              edge_clamp = 1'b0
   );
     logic [511:0] descriptor;
     descriptor          = '0;
@@ -82,6 +83,7 @@
     descriptor[64:62]   = bpp_log2;
     descriptor[75:65]   = last_layer;
     descriptor[395:76]  = mip_offset;
+    descriptor[396]     = edge_clamp;
     return descriptor;
   endfunction
 
@@ -303,6 +305,7 @@
     int unsigned      width;
     logic             u_outside;
     logic             v_outside;
+    logic             clamp;
 
     // Special values
     x = ta_model_flush(lane[31:0]);
@@ -370,6 +373,7 @@
 
     // Taps, seam remap and addresses
     bytes_log2 = (descriptor[64:62] > 3'd4) ? 4 : {29'd0, descriptor[64:62]};
+    clamp      = descriptor[396];
     for (int unsigned t = 0; t < 8; t++) begin
       mip       = t >= 4;
       u         = u_origin[mip] + t % 2;
@@ -377,10 +381,10 @@
       width     = 1 << size[mip];
       u_outside = (u == 0 || u > width);
       v_outside = (v == 0 || v > width);
-      if (u_outside && v_outside) begin
+      if ((u_outside && v_outside) || (clamp && (u_outside || v_outside))) begin
         values.tap_face[t] = values.face;
-        values.tap_u[t]    = (u == 0) ? 0 : width - 1;
-        values.tap_v[t]    = (v == 0) ? 0 : width - 1;
+        values.tap_u[t]    = (u == 0) ? 0 : ((u > width) ? width - 1 : u - 1);
+        values.tap_v[t]    = (v == 0) ? 0 : ((v > width) ? width - 1 : v - 1);
       end else if (u_outside) begin
         ta_model_remap(values.face, (u == 0) ? MODEL_EDGE_U_LOW : MODEL_EDGE_U_HIGH, v - 1, width,
                        values.tap_face[t], values.tap_u[t], values.tap_v[t]);
