# ============================================================================
# bench.patch : edge clamp cases and bit 396 in the benches
# ============================================================================

--- a/tb/ta_bench_pkg.sv
+++ b/tb/ta_bench_pkg.sv
@@ -68,8 +68,11 @@
   // otherwise copy each of them into every test that calls it and the
   // build would take many minutes.
 
+  // Bit 396 is edge_clamp and comes from the caller. Bits 397 to 511 are
+  // reserved and stay random, because the tile must ignore them.
   function automatic logic [DESC_BITS-1:0] make_desc(int size_log2, int last_mip,
-                                                     int bpp_log2, int last_layer);
+                                                     int bpp_log2, int last_layer,
+                                                     bit edge_clamp);
     logic [DESC_BITS-1:0] desc;
     for (int word = 0; word < DESC_BITS / 32; word++)
       desc[32*word +: 32] = $urandom;
@@ -77,17 +80,28 @@
     desc[61:58] = 4'(last_mip);
     desc[64:62] = 3'(bpp_log2);
     desc[75:65] = 11'(last_layer);
+    desc[396]   = edge_clamp;
     return desc;
   endfunction
 
-  function automatic logic [DESC_BITS-1:0] random_desc();
+  function automatic logic [DESC_BITS-1:0] random_desc(bit edge_clamp);
     logic [DESC_BITS-1:0] desc;
-    desc = make_desc(rand_below(16), rand_below(16), rand_below(8), rand_below(2048));
+    desc = make_desc(rand_below(16), rand_below(16), rand_below(8), rand_below(2048), edge_clamp);
     if (rand_below(3) == 0)
       desc[75:65] = 11'(rand_below(8));
     return desc;
   endfunction
 
+  function automatic logic [DESC_BITS-1:0] with_clamp(logic [DESC_BITS-1:0] desc, bit edge_clamp);
+    desc[396] = edge_clamp;
+    return desc;
+  endfunction
+
+  function automatic logic [DESC_BITS-1:0] with_reserved(logic [DESC_BITS-1:0] desc, logic [114:0] reserved);
+    desc[511:397] = reserved;
+    return desc;
+  endfunction
+
   function automatic int desc_size(logic [DESC_BITS-1:0] desc);
     return int'(desc[57:54]);
   endfunction
@@ -156,6 +170,39 @@
     return make_lane(face_direction(rand_below(6), s, t, rand_scale()), layer_index(desc), lod);
   endfunction
 
+  // Footprint across one edge of one face in both mips. The outer coordinate
+  // lies within a quarter texel of the edge at the finer mip, so that the
+  // first or second tap of that axis is outside at either mip, but never on
+  // the edge itself, where a tie would change the major axis. Side 0 is
+  // u < 0, 1 is u >= w, 2 is v < 0 and 3 is v >= w.
+  function automatic logic [LANE_BITS-1:0] face_edge_lane(logic [DESC_BITS-1:0] desc, int face, int side);
+    logic [11:0] lod;
+    int          level;
+    int          width_log2;
+    real         inset;
+    real         across;
+    real         s;
+    real         t;
+    lod   = pick_lod(desc);
+    level = int'(lod[11:8]);
+    if (level > desc_last_mip(desc))
+      level = desc_last_mip(desc);
+    width_log2 = desc_size(desc) - level;
+    if (width_log2 < 0)
+      width_log2 = 0;
+    inset  = (0.05 + 0.2 * rand_unit()) / (2.0 ** width_log2);
+    across = rand_range(-0.9, 0.9);
+    s      = across;
+    t      = across;
+    case (side % 4)
+      0:       s = inset - 1.0;
+      1:       s = 1.0 - inset;
+      2:       t = inset - 1.0;
+      default: t = 1.0 - inset;
+    endcase
+    return make_lane(face_direction(face, s, t, rand_scale()), layer_index(desc), lod);
+  endfunction
+
   // Every use of the model goes through here, so that its body is compiled
   // once.
   function automatic ta_model_result_t model_pixel(logic [DESC_BITS-1:0] desc,
--- a/tb/ta_tile_tb.sv
+++ b/tb/ta_tile_tb.sv
@@ -124,6 +124,7 @@
     logic [LANE_BITS-1:0] data;
     logic [DESC_BITS-1:0] desc;
     bit                   shuffle;
+    logic [7:0]           words;
     bit                   follow;
     int                   mark;
   } work_t;
@@ -207,6 +208,7 @@
   int      pixels_bounded   = 0;
   int      requests_checked = 0;
   int      words_echoed     = 0;
+  int      clamp_changed    = 0;
   int      credits_total    = 0;
 
   // generator descriptors, as the tile will hold them when a pixel arrives
@@ -270,6 +272,17 @@
     push_pixel(slot, edge_lane(plan_desc[slot], kind));
   endfunction
 
+  // Both slots must hold the same descriptor but for bit 396. The model
+  // shows whether the clamp changes the pixel, which every pixel past a
+  // face edge must.
+  function automatic void push_edge_pair(bit first, int face, int side);
+    logic [LANE_BITS-1:0] lane;
+    lane = face_edge_lane(plan_desc[0], face, side);
+    if (model_pixel(plan_desc[0], lane, 4'd0) != model_pixel(plan_desc[1], lane, 4'd0))
+      clamp_changed++;
+    push_both(first, lane);
+  endfunction
+
   function automatic void push_random(bit slot);
     case (rand_below(4))
       0:       push_pixel(slot, interior_lane(plan_desc[slot]));
@@ -278,17 +291,30 @@
     endcase
   endfunction
 
-  function automatic void load(bit slot, logic [DESC_BITS-1:0] desc, bit shuffle);
+  function automatic void load_words_of(bit slot, logic [DESC_BITS-1:0] desc, logic [7:0] words, bit shuffle);
     work_t item;
     item         = '{default: 0};
     item.load    = 1'b1;
     item.slot    = slot;
     item.desc    = desc;
     item.shuffle = shuffle;
-    plan_desc[slot] = desc;
+    item.words   = words;
+    for (int word = 0; word < 8; word++)
+      if (words[word])
+        plan_desc[slot][64*word +: 64] = desc[64*word +: 64];
     work.push_back(item);
   endfunction
 
+  function automatic void load(bit slot, logic [DESC_BITS-1:0] desc, bit shuffle);
+    load_words_of(slot, desc, 8'hFF, shuffle);
+  endfunction
+
+  // The same pixel to both slots on consecutive edges, the given one first
+  function automatic void push_both(bit first, logic [LANE_BITS-1:0] data);
+    push_pixel(first, data);
+    push_pixel(!first, data);
+  endfunction
+
   // ==========================================================================
   // Scoreboard
   // ==========================================================================
@@ -645,7 +671,8 @@
           load_slot = work[i].slot;
           load_desc = work[i].desc;
           for (int w = 0; w < 8; w++)
-            load_words.push_back(w);
+            if (work[i].words[w])
+              load_words.push_back(w);
           if (work[i].shuffle)
             load_words.shuffle();
           work.delete(i);
@@ -780,17 +807,17 @@
     spacing = 32;
     push_random(1'b1);
     push_random(1'b0);
-    load(0, make_desc(8, 7, 0, 30), 1'b0);
-    load(1, make_desc(5, 4, 4, 6), 1'b1);
+    load(0, make_desc(8, 7, 0, 30, 1'b0), 1'b0);
+    load(1, make_desc(5, 4, 4, 6, 1'b0), 1'b1);
     for (int i = 0; i < 14; i++)
       push_lines(1'(rand_below(2)), 1 + i % 8);
     run_work();
     drain();
 
     spacing = 1;
-    load(0, make_desc(9, 8, 1, 100), 1'b1);
+    load(0, make_desc(9, 8, 1, 100, 1'b0), 1'b1);
     push_narrow(1'b0);
-    load(1, make_desc(7, 7, 2, 12), 1'b0);
+    load(1, make_desc(7, 7, 2, 12, 1'b0), 1'b0);
     for (int i = 0; i < 4; i++)
       push_narrow(1'b0);
     push_narrow(1'b1);
@@ -804,14 +831,14 @@
   // pixels as fast as the credits allow.
   task automatic test_stream();
     start();
-    load(0, make_desc(10, 9, 0, 300), 1'b0);
-    load(1, make_desc(9, 8, 1, 15), 1'b0);
+    load(0, make_desc(10, 9, 0, 300, 1'b0), 1'b0);
+    load(1, make_desc(9, 8, 1, 15, 1'b0), 1'b0);
     spacing      = 2;
     credit_delay = 3;
     paced        = 1'b1;
     for (int i = 0; i < 150; i++)
       push_narrow(1'b0);
-    load(1, make_desc(8, 6, 0, 40), 1'b1);
+    load(1, make_desc(8, 6, 0, 40, 1'b0), 1'b1);
     for (int i = 0; i < 150; i++)
       push_narrow(1'b0);
     for (int i = 0; i < 40; i++)
@@ -835,8 +862,8 @@
   task automatic test_stalls();
     int lengths [4] = '{1, 2, 3, 30};
     start();
-    load(0, make_desc(9, 8, 1, 50), 1'b0);
-    load(1, make_desc(5, 4, 4, 3), 1'b1);
+    load(0, make_desc(9, 8, 1, 50, 1'b0), 1'b0);
+    load(1, make_desc(5, 4, 4, 3, 1'b0), 1'b1);
     spacing = 1;
     for (int i = 0; i < 700; i++)
       push_lines(1'(i % 2), 1 + rand_below(4));
@@ -859,7 +886,7 @@
     // The first pixel has a single request, which stays in the request
     // register, so the queue holds a head not yet started and one pixel
     // behind it. The next pixel must then wait in the ingress FIFO.
-    load(0, make_desc(6, 0, 0, 3), 1'b0);
+    load(0, make_desc(6, 0, 0, 3, 1'b0), 1'b0);
     drain();
     for (int round = 0; round < 3; round++) begin
       int credits_before;
@@ -882,13 +909,14 @@
     end
   endtask
 
-  // Edges and vertices of the cube, on faces of 1, 2 and many texels.
+  // Edges and vertices of the cube, on faces of 1, 2 and many texels, then
+  // the same with edge_clamp set in one slot and clear in the other.
   task automatic test_seams();
     logic [DESC_BITS-1:0] shapes [4];
-    shapes[0] = make_desc(10, 10, rand_below(5), 40);
-    shapes[1] = make_desc(1, 1, rand_below(5), 3);
-    shapes[2] = make_desc(0, 0, 4, 0);
-    shapes[3] = make_desc(2, 2, 2, 9);
+    shapes[0] = make_desc(10, 10, rand_below(5), 40, 1'b0);
+    shapes[1] = make_desc(1, 1, rand_below(5), 3, 1'b0);
+    shapes[2] = make_desc(0, 0, 4, 0, 1'b0);
+    shapes[3] = make_desc(2, 2, 2, 9, 1'b0);
     start();
     spacing = 2;
     for (int shape = 0; shape < 4; shape++) begin
@@ -898,14 +926,65 @@
     end
     run_work();
     drain();
+
+    // edge clamp against seamless
+    // Slot 0 clamps and slot 1 holds the same descriptor without the bit.
+    // Each pixel goes to both slots on consecutive edges, first past every
+    // edge of every face at both mips, then on random edges and vertices.
+    spacing = 1;
+    for (int shape = 0; shape < 4; shape++) begin
+      load(0, with_clamp(shapes[shape], 1'b1), 1'(rand_below(2)));
+      load(1, with_clamp(shapes[shape], 1'b0), 1'(rand_below(2)));
+      for (int round = 0; round < 2; round++)
+        for (int face = 0; face < 6; face++)
+          for (int side = 0; side < 4; side++)
+            push_edge_pair(1'(round), face, side);
+      for (int i = 0; i < 40; i++)
+        push_both(1'(i), edge_lane(plan_desc[0], i));
+      run_work();
+    end
+    drain();
+    if (clamp_changed < 4 * 2 * 24)
+      fail($sformatf("only %0d of %0d pixels past a face edge were changed by edge_clamp",
+                     clamp_changed, 4 * 2 * 24));
+
+    // reserved bits set in one slot and clear in the other
+    load(0, with_reserved(with_clamp(shapes[3], 1'b1), '1), 1'b0);
+    load(1, with_reserved(with_clamp(shapes[3], 1'b1), '0), 1'b1);
+    for (int i = 0; i < 40; i++)
+      push_both(1'(i), edge_lane(plan_desc[0], i));
+    run_work();
+    drain();
+
+    // edge_clamp alone reloaded
+    // Slot 1 streams while slot 0 is reloaded with only bit 396 changed,
+    // and a pixel of slot 0 follows each load in the next cycle.
+    load(0, with_clamp(shapes[0], 1'b0), 1'b0);
+    load(1, with_clamp(shapes[3], 1'b1), 1'b0);
+    drain();
+    for (int step = 0; step < 6; step++) begin
+      for (int i = 0; i < 4; i++) begin
+        push_pixel(0, face_edge_lane(plan_desc[0], step, i));
+        push_pixel(1, face_edge_lane(plan_desc[1], step, i));
+      end
+      load(0, with_clamp(plan_desc[0], !plan_desc[0][396]), 1'(step));
+      for (int i = 0; i < 12; i++)
+        push_pixel(1, face_edge_lane(plan_desc[1], step, i));
+      for (int i = 0; i < 4; i++)
+        push_pixel(0, face_edge_lane(plan_desc[0], step, i));
+    end
+    run_work();
+    drain();
   endtask
 
   // Resets in mid-traffic, during a long stall, during a chain load and for
-  // a single cycle. Afterwards both slots read as zeros and tags restart.
+  // a single cycle. Afterwards both slots read as zeros and tags restart,
+  // edge_clamp included.
   task automatic test_reset();
+    logic [DESC_BITS-1:0] reset_desc;
     start();
-    load(0, make_desc(9, 8, 0, 40), 1'b0);
-    load(1, make_desc(8, 7, 2, 5), 1'b0);
+    load(0, make_desc(9, 8, 0, 40, 1'b0), 1'b0);
+    load(1, make_desc(8, 7, 2, 5, 1'b0), 1'b0);
     spacing = 2;
     for (int i = 0; i < 120; i++)
       push_narrow(1'(i % 2));
@@ -918,7 +997,7 @@
     push_random(1'b1);
     drain();
 
-    load(0, make_desc(10, 9, 1, 60), 1'b0);
+    load(0, make_desc(10, 9, 1, 60, 1'b0), 1'b0);
     spacing = 1;
     for (int i = 0; i < 100; i++)
       push_narrow(1'b0);
@@ -934,7 +1013,7 @@
     drain();
 
     cfg_gap_percent = 50;
-    load(1, make_desc(7, 6, 0, 9), 1'b1);
+    load(1, make_desc(7, 6, 0, 9, 1'b0), 1'b1);
     push_narrow(1'b1);
     while (!loading)
       @(tick);
@@ -945,7 +1024,7 @@
     push_random(1'b1);
     drain();
 
-    load(0, make_desc(8, 8, 0, 20), 1'b0);
+    load(0, make_desc(8, 8, 0, 20, 1'b0), 1'b0);
     spacing = 2;
     for (int i = 0; i < 60; i++)
       push_narrow(1'b0);
@@ -955,14 +1034,48 @@
     plan_desc[0] = '0;
     push_random(1'b0);
     drain();
+
+    // edge_clamp cleared by reset
+    // Both slots clamp when the reset comes. Word 0 alone is then loaded
+    // into slot 0, giving it faces of 4 texels and distinct face
+    // addresses, so that a clamp bit kept in word 6 would change its seam
+    // taps. Word 6 with the bit set comes last and must clamp them again.
+    load(0, make_desc(2, 1, 0, 3, 1'b1), 1'b1);
+    load(1, make_desc(3, 2, 1, 3, 1'b1), 1'b0);
+    spacing = 1;
+    for (int i = 0; i < 80; i++)
+      push_pixel(1'(i), face_edge_lane(plan_desc[i % 2], (i / 8) % 6, i / 2));
+    run_for(30);
+    arm_reset(now + 20, 2);
+    while (!in_reset)
+      @(tick);
+    work.delete();
+    plan_desc[0] = '0;
+    plan_desc[1] = '0;
+    reset_desc   = make_desc(2, 1, 0, 0, 1'b1);
+    reset_desc[53:30] = 24'd1;
+    push_edge(1'b1, 0);
+    load_words_of(0, reset_desc, 8'h01, 1'b0);
+    for (int i = 0; i < 24; i++)
+      push_pixel(1'b0, face_edge_lane(plan_desc[0], i / 4, i));
+    while (in_reset || now < release_edge + 1)
+      @(tick);
+    $display("reset at edge %0d discarded %0d requests", release_edge, discarded);
+    if (discarded == 0)
+      fail("the reset found no request in flight");
+    drain();
+    load_words_of(0, reset_desc, 8'h40, 1'b0);
+    for (int i = 0; i < 24; i++)
+      push_pixel(1'b0, face_edge_lane(plan_desc[0], i / 4, i));
+    drain();
   endtask
 
   // Footprints over several lines. A pair from idle checks that k requests
   // take k cycles and that the second pixel follows the first at once.
   task automatic test_crossing();
     start();
-    load(0, make_desc(7, 6, 4, 20), 1'b0);
-    load(1, make_desc(6, 5, 6, 3), 1'b1);
+    load(0, make_desc(7, 6, 4, 20, 1'b0), 1'b0);
+    load(1, make_desc(6, 5, 6, 3, 1'b0), 1'b1);
     drain();
     spacing = 1;
     for (int pair = 0; pair < 30; pair++) begin
@@ -992,7 +1105,7 @@
       spacing = 1 + rand_below(3);
       for (int i = 0; i < 60; i++) begin
         if (rand_below(12) == 0)
-          load(1'(rand_below(2)), random_desc(), 1'(rand_below(2)));
+          load(1'(rand_below(2)), random_desc(1'b0), 1'(rand_below(2)));
         else
           push_random(1'(rand_below(2)));
       end
--- a/tb/maracaibo_ta_tb.sv
+++ b/tb/maracaibo_ta_tb.sv
@@ -289,6 +289,16 @@
     return item;
   endfunction
 
+  function automatic item_t edge_beat(bit slot, int step);
+    item_t item;
+    item = empty_beat(slot);
+    for (int lane = 0; lane < LANES; lane++)
+      item.data[LANE_BITS*lane +: LANE_BITS] = (lane % 2 == 0)
+        ? face_edge_lane(plan_desc[slot], (step + lane / 2) % 6, step + lane / 2)
+        : edge_lane(plan_desc[slot], step + lane);
+    return item;
+  endfunction
+
   function automatic item_t narrow_beat(bit slot);
     return narrow_beat_for(slot, plan_desc[slot]);
   endfunction
@@ -343,8 +353,8 @@
     return item;
   endfunction
 
-  function automatic logic [DESC_BITS-1:0] deep_desc();
-    return make_desc(rand_below(16), 15, rand_below(8), rand_below(2048));
+  function automatic logic [DESC_BITS-1:0] deep_desc(bit edge_clamp);
+    return make_desc(rand_below(16), 15, rand_below(8), rand_below(2048), edge_clamp);
   endfunction
 
   function automatic void push(item_t item);
@@ -876,8 +886,8 @@
     beats = 700;
     warm  = 40;
     start();
-    load(0, make_desc(10, 9, 0, 300));
-    load(1, make_desc(9, 8, 1, 15));
+    load(0, make_desc(10, 9, 0, 300, 1'b0));
+    load(1, make_desc(9, 8, 1, 15, 1'b0));
     for (int i = 1; i <= beats; i++) begin
       item_t item;
       item      = narrow_beat(1'(rand_below(2)));
@@ -907,13 +917,15 @@
   endtask
 
   // Directions on face edges and cube vertices, with the levels chosen so
-  // that faces are 1 and 2 texels wide as well as large.
+  // that faces are 1 and 2 texels wide as well as large, first seamless and
+  // then with edge_clamp set in one slot and clear in the other. The
+  // workload's stream with the bit set in both slots closes the run.
   task automatic test_seams();
     logic [DESC_BITS-1:0] shapes [4];
-    shapes[0] = make_desc(10, 10, rand_below(5), 40);
-    shapes[1] = make_desc(1, 1, rand_below(5), 3);
-    shapes[2] = make_desc(0, 0, 4, 0);
-    shapes[3] = make_desc(2, 2, 2, 9);
+    shapes[0] = make_desc(10, 10, rand_below(5), 40, 1'b0);
+    shapes[1] = make_desc(1, 1, rand_below(5), 3, 1'b0);
+    shapes[2] = make_desc(0, 0, 4, 0, 1'b0);
+    shapes[3] = make_desc(2, 2, 2, 9, 1'b0);
     start();
     gap_percent = 20;
     for (int shape = 0; shape < 4; shape++) begin
@@ -930,12 +942,90 @@
       run_source();
     end
     drain();
+
+    // edge clamp against seamless
+    // Slot 0 clamps and slot 1 holds the same descriptor without the bit.
+    // Each beat goes to both slots in turn, first with every edge of every
+    // face at both mips across the lanes, then random edges and vertices.
+    gap_percent = 0;
+    for (int shape = 0; shape < 4; shape++) begin
+      load(0, with_clamp(shapes[shape], 1'b1));
+      load(1, with_clamp(shapes[shape], 1'b0));
+      for (int beat = 0; beat < 6; beat++) begin
+        item_t item;
+        item = empty_beat(1'(beat));
+        for (int lane = 0; lane < LANES; lane++) begin
+          int edge_case;
+          edge_case = (beat * LANES + lane) % 24;
+          item.data[LANE_BITS*lane +: LANE_BITS] = face_edge_lane(plan_desc[0], edge_case / 4, edge_case);
+        end
+        push(item);
+        item.slot = !item.slot;
+        push(item);
+      end
+      for (int beat = 0; beat < 4; beat++) begin
+        item_t item;
+        item = empty_beat(1'(beat));
+        for (int lane = 0; lane < LANES; lane++)
+          item.data[LANE_BITS*lane +: LANE_BITS] = edge_lane(plan_desc[0], beat * LANES + lane);
+        push(item);
+        item.slot = !item.slot;
+        push(item);
+      end
+      run_source();
+    end
+    drain();
+
+    // workload stream with edge_clamp set in both slots
+    test_clamp_stream();
+  endtask
+
+  // The workload run's stream with the bit set, timed as that run is. Its
+  // figures have names of their own, so that the workload's figures and
+  // power activity stay those of the release without the clamp.
+  task automatic test_clamp_stream();
+    int  beats;
+    int  warm;
+    int  first;
+    int  latency_before;
+    int  bounded_before;
+    real pixels_per_cycle;
+    beats          = 700;
+    warm           = 40;
+    first          = 1000;
+    latency_before = latency_max;
+    bounded_before = beats_bounded;
+    latency_max    = -1;
+    run_for(SETTLE_CYCLES);
+    load(0, make_desc(10, 9, 0, 300, 1'b1));
+    load(1, make_desc(9, 8, 1, 15, 1'b1));
+    for (int i = 1; i <= beats; i++) begin
+      item_t item;
+      item      = narrow_beat(1'(rand_below(2)));
+      item.mark = first + i;
+      push(item);
+    end
+    run_source();
+    drain();
+    pixels_per_cycle = 16.0 * real'(beats - warm) / real'(mark_edge[first + beats] - mark_edge[first + warm]);
+    $display("FIGURE clamp_pixels_per_cycle %0.3f", pixels_per_cycle);
+    $display("FIGURE clamp_first_request_cycles %0d", latency_max);
+    if (pixels_per_cycle < 8.0)
+      fail($sformatf("sustained rate with edge_clamp %0.3f pixels per cycle, below 8", pixels_per_cycle));
+    if (latency_max > LATENCY_BOUND)
+      fail($sformatf("first request of a beat with edge_clamp after %0d cycles", latency_max));
+    if (beats_bounded - bounded_before < beats - 2)
+      fail($sformatf("only %0d of %0d beats with edge_clamp were held to the latency bound",
+                     beats_bounded - bounded_before, beats));
+    if (latency_before > latency_max)
+      latency_max = latency_before;
   endtask
 
   // Packets followed at once by beats for either slot, packets back to
   // back, and reloads under a stream. These cover the port holding a packet
   // (R2) and a reload of one slot stalling the other (R6). A reload must
-  // also wait for a single lane that is far behind the others.
+  // also wait for a single lane that is far behind the others. Packets
+  // that change only edge_clamp or only the reserved bits come last.
   task automatic test_reload();
     item_t item;
     int    lost;
@@ -950,7 +1040,7 @@
     drain();
 
     // beat for the same slot in the next cycle
-    plan_desc[0]   = make_desc(9, 8, 0, 100);
+    plan_desc[0]   = make_desc(9, 8, 0, 100, 1'b0);
     item           = packet_item(0, plan_desc[0]);
     item.mark      = 4;
     push(item);
@@ -964,7 +1054,7 @@
                      mark_edge[5] - mark_edge[4], LOAD_WAIT));
 
     // beat for the other slot in the next cycle
-    plan_desc[1] = make_desc(8, 7, 1, 20);
+    plan_desc[1] = make_desc(8, 7, 1, 20, 1'b0);
     item         = packet_item(1, plan_desc[1]);
     item.mark    = 2;
     push(item);
@@ -991,7 +1081,7 @@
       int base;
       base = 30 + 4 * round;
       for (int packet = 0; packet < 2; packet++) begin
-        plan_desc[round ^ packet] = deep_desc();
+        plan_desc[round ^ packet] = deep_desc(1'b0);
         item      = packet_item(1'(round ^ packet), plan_desc[round ^ packet]);
         item.mark = base + packet;
         push(item);
@@ -1025,19 +1115,19 @@
         run_until_mark(20 + step);
         run_for(gap - 1);
       end
-      load(slot, deep_desc());
+      load(slot, deep_desc(1'b0));
       push(recipe_beat(RECIPE_LEVEL, slot, step + 1));
       drain();
     end
 
     // back to back, both slots and then one slot twice
-    load(0, make_desc(10, 9, 2, 7));
-    load(1, make_desc(7, 6, 0, 60));
+    load(0, make_desc(10, 9, 2, 7, 1'b0));
+    load(1, make_desc(7, 6, 0, 60, 1'b0));
     push(narrow_beat(1'b1));
     push(narrow_beat(1'b0));
     drain();
-    load(0, make_desc(6, 5, 1, 30));
-    load(0, make_desc(9, 4, 0, 11));
+    load(0, make_desc(6, 5, 1, 30, 1'b0));
+    load(0, make_desc(9, 4, 0, 11, 1'b0));
     item           = narrow_beat(1'b0);
     item.must_meet = 1'b1;
     push(item);
@@ -1047,7 +1137,7 @@
     // reload of the slot that a stream is using
     for (int i = 0; i < 20; i++)
       push(narrow_beat(1'b0));
-    load(0, make_desc(8, 8, 1, 200));
+    load(0, make_desc(8, 8, 1, 200, 1'b0));
     item           = narrow_beat(1'b0);
     item.must_meet = 1'b1;
     push(item);
@@ -1068,7 +1158,7 @@
       item.mark = 10 + i;
       push(item);
     end
-    load(1, make_desc(10, 10, 0, 500));
+    load(1, make_desc(10, 10, 0, 500, 1'b0));
     for (int i = 24; i < 48; i++) begin
       item      = narrow_beat(1'b0);
       item.mark = 10 + i;
@@ -1088,14 +1178,14 @@
     // have finished their pixel of slot 1. The reload of slot 1 must wait
     // for that lane's last request of the slot, and then takes at least
     // LOAD_SHORTEST cycles.
-    load(0, make_desc(7, 6, 4, 20));
+    load(0, make_desc(7, 6, 4, 20, 1'b0));
     for (int lane = 0; lane < LANES; lane++) begin
       for (int i = 0; i < 10; i++) begin
         item      = (i == 8) ? recipe_beat(RECIPE_LEVEL, 1'b1, lane) : recipe_beat(RECIPE_BEHIND, 1'b0, lane);
         item.mark = (i == 8) ? 60 + lane : 0;
         push(item);
       end
-      load(1, deep_desc());
+      load(1, deep_desc(1'b0));
       item      = recipe_beat(RECIPE_LEVEL, 1'b1, lane + 1);
       item.mark = 80 + lane;
       push(item);
@@ -1104,6 +1194,41 @@
         fail($sformatf("beat for slot 1 accepted at edge %0d, %0d cycles after lane %0d's last request of that slot left",
                        mark_edge[80 + lane], mark_edge[80 + lane] - beat_last_leave[mark_beat[60 + lane]], lane));
     end
+
+    // edge_clamp alone reloaded
+    // Beats of both slots are in flight when a packet that changes only bit
+    // 396 of slot 0 arrives, and a beat of each slot is offered in the
+    // cycles after it.
+    load(0, make_desc(3, 2, 1, 9, 1'b0));
+    load(1, make_desc(5, 4, 0, 9, 1'b1));
+    drain();
+    for (int step = 0; step < 4; step++) begin
+      for (int i = 0; i < 6; i++)
+        push(edge_beat(1'(i), 4 * step + i));
+      load(0, with_clamp(plan_desc[0], !plan_desc[0][396]));
+      item           = edge_beat(1'b0, step);
+      item.must_meet = 1'b1;
+      push(item);
+      push(edge_beat(1'b1, step + 1));
+      push(edge_beat(1'b0, step + 2));
+      drain();
+    end
+
+    // reserved bits set in one slot and clear in the other, with the same
+    // beats, which must give the same requests
+    load(0, with_reserved(make_desc(2, 1, 2, 5, 1'b1), '1));
+    load(1, with_reserved(plan_desc[0], '0));
+    for (int beat = 0; beat < 8; beat++) begin
+      item = edge_beat(1'(beat), beat);
+      push(item);
+      item.slot = !item.slot;
+      push(item);
+    end
+    drain();
+    load(0, with_reserved(make_desc(9, 8, 0, 30, 1'b0), '1));
+    for (int beat = 0; beat < 4; beat++)
+      push(edge_beat(1'b0, beat));
+    drain();
   endtask
 
   // Per-quad stalls of 1, 2, 3 and 30 cycles, then random readiness per
@@ -1114,8 +1239,8 @@
     int lengths [4] = '{1, 2, 3, 30};
     item_t item;
     start();
-    load(0, make_desc(9, 8, 1, 50));
-    load(1, make_desc(5, 4, 4, 3));
+    load(0, make_desc(9, 8, 1, 50, 1'b0));
+    load(1, make_desc(5, 4, 4, 3, 1'b0));
     for (int i = 0; i < 900; i++)
       push((i % 7 == 3) ? lines_beat(1'(i % 2), 1, 4) : narrow_beat(1'(i % 2)));
     run_for(40);
@@ -1143,7 +1268,7 @@
     // their requests at the same edges. Long stalls, in which the first
     // pixel's requests fill the request registers and the queue, come
     // first, then short stalls of every quad in a stream.
-    load(0, make_desc(6, 3, 0, 3));
+    load(0, make_desc(6, 3, 0, 3, 1'b0));
     drain();
     for (int lines = 1; lines <= 4; lines++) begin
       for (int quad = 0; quad < QUADS; quad++)
@@ -1186,12 +1311,13 @@
   endtask
 
   // Reset in mid-traffic, with a transfer offered at the reset edge, then
-  // an item in the first cycle that issue_ready allows (R3).
+  // an item in the first cycle that issue_ready allows (R3). The last reset
+  // comes while both slots clamp.
   task automatic test_reset_mid();
     item_t item;
     start();
-    load(0, make_desc(9, 8, 0, 40));
-    load(1, make_desc(8, 7, 2, 5));
+    load(0, make_desc(9, 8, 0, 40, 1'b0));
+    load(1, make_desc(8, 7, 2, 5, 1'b0));
     for (int i = 1; i <= 60; i++) begin
       item      = narrow_beat(1'(rand_below(2)));
       item.mark = i;
@@ -1203,7 +1329,7 @@
     run_source();
     drain();
 
-    load(1, make_desc(10, 9, 1, 70));
+    load(1, make_desc(10, 9, 1, 70, 1'b0));
     for (int i = 0; i < 40; i++)
       push(narrow_beat(1'b1));
     ready_mode    = READY_RANDOM;
@@ -1214,13 +1340,32 @@
     wait_reset_done(1'b1);
     stop_source();
     drain();
+
+    // edge_clamp cleared by reset
+    // Both slots clamp when the reset comes. The first items after it are
+    // a packet for slot 0 without the bit and seam beats of both slots,
+    // which must be seamless.
+    load(0, make_desc(2, 1, 0, 3, 1'b1));
+    load(1, make_desc(4, 3, 1, 3, 1'b1));
+    for (int i = 0; i < 30; i++)
+      push(edge_beat(1'(i), i));
+    run_for(60);
+    plan_desc[0] = make_desc(2, 1, 0, 3, 1'b0);
+    plan_desc[1] = '0;
+    reset_swap.push_back(packet_item(0, plan_desc[0]));
+    reset_swap.push_back(edge_beat(1'b1, 0));
+    reset_swap.push_back(edge_beat(1'b0, 1));
+    reset_swap.push_back(edge_beat(1'b0, 2));
+    arm_reset(now, 2, 1'b1);
+    wait_reset_done(1'b1);
+    drain();
   endtask
 
   // Reset while quad 0, and later every quad, has been stalled for a long
   // time. Nothing held behind the closed clock gates may leave after it (R4).
   task automatic test_reset_stall();
     start();
-    load(0, make_desc(9, 8, 0, 40));
+    load(0, make_desc(9, 8, 0, 40, 1'b0));
     for (int i = 0; i < 80; i++)
       push(narrow_beat(1'b0));
     run_for(60);
@@ -1231,13 +1376,13 @@
     stop_source();
     drain();
 
-    load(1, make_desc(8, 8, 1, 9));
+    load(1, make_desc(8, 8, 1, 9, 1'b0));
     for (int i = 0; i < 80; i++)
       push(narrow_beat(1'b1));
     run_for(60);
     for (int quad = 0; quad < QUADS; quad++)
       stall(quad, now, 30);
-    plan_desc[0] = make_desc(7, 6, 0, 3);
+    plan_desc[0] = make_desc(7, 6, 0, 3, 1'b0);
     reset_swap.push_back(packet_item(0, plan_desc[0]));
     reset_swap.push_back(narrow_beat(1'b0));
     arm_reset(now + 26, 2, 1'b0);
@@ -1252,15 +1397,15 @@
   task automatic test_reset_short();
     item_t item;
     start();
-    load(0, make_desc(9, 8, 0, 40));
-    load(1, make_desc(8, 7, 1, 10));
+    load(0, make_desc(9, 8, 0, 40, 1'b0));
+    load(1, make_desc(8, 7, 1, 10, 1'b0));
     for (int i = 1; i <= 60; i++) begin
       item      = narrow_beat(1'(rand_below(2)));
       item.mark = i;
       push(item);
     end
     run_until_mark(24);
-    plan_desc[1] = make_desc(10, 9, 0, 20);
+    plan_desc[1] = make_desc(10, 9, 0, 20, 1'b0);
     reset_swap.push_back(packet_item(1, plan_desc[1]));
     reset_swap.push_back(narrow_beat(1'b1));
     reset_swap.push_back(random_beat(1'b0));
@@ -1271,7 +1416,7 @@
     drain();
 
     // reset during a load discards it
-    item      = packet_item(0, make_desc(9, 9, 2, 30));
+    item      = packet_item(0, make_desc(9, 9, 2, 30, 1'b0));
     item.mark = 100;
     push(item);
     plan_desc[0] = '0;
@@ -1292,7 +1437,7 @@
     for (int offset = 0; offset < 32; offset++) begin
       bit slot;
       slot            = 1'(offset);
-      plan_desc[slot] = deep_desc();
+      plan_desc[slot] = deep_desc(1'b0);
       item            = packet_item(slot, plan_desc[slot]);
       item.mark       = 100 + offset;
       push(item);
@@ -1312,8 +1457,8 @@
   // k requests leave in k cycles and that the next pixel follows at once.
   task automatic test_crossing();
     start();
-    load(0, make_desc(7, 6, 4, 20));
-    load(1, make_desc(6, 5, 6, 3));
+    load(0, make_desc(7, 6, 4, 20, 1'b0));
+    load(1, make_desc(6, 5, 6, 3, 1'b0));
     drain();
     for (int pair = 0; pair < 24; pair++) begin
       item_t item;
@@ -1337,7 +1482,7 @@
     item_t item;
     int    checked_before;
     start();
-    load(0, make_desc(10, 9, 0, 60));
+    load(0, make_desc(10, 9, 0, 60, 1'b0));
     for (int i = 0; i < 40; i++)
       push(narrow_beat(1'b0));
     for (int i = 0; i < 3; i++) begin
@@ -1370,7 +1515,7 @@
     ready_percent = 70;
     for (int i = 0; i < 500; i++) begin
       if (rand_below(8) == 0)
-        load(1'(rand_below(2)), random_desc());
+        load(1'(rand_below(2)), random_desc(1'b0));
       else
         push(random_beat(1'(rand_below(2))));
     end
