// ============================================================================
// ta_layer_base.sv : base plus layer product, modulo 2^30
// ============================================================================

module ta_layer_base (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [2:0]           stage_valid,
  input  logic [10:0]          layer,
  input  logic                 slot,
  input  logic [1:0][23:0]     face_stride,
  input  logic [1:0][29:0]     base,

  output logic [29:0]          layer_base
);

  logic [2:0]   stage_clk;
  logic [23:0]  stride;
  logic [27:0]  product_low;
  logic [24:0]  product_mid;
  logic [20:0]  product_high;
  logic [28:0]  layer_stride;

  logic [27:0]  partial_low_q;
  logic [24:0]  partial_mid_q;
  logic [20:0]  partial_high_q;
  logic         slot_15_q;
  logic [28:0]  layer_stride_q;
  logic         slot_16_q;

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance & stage_valid[stage]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 15: layer x stride in three slices of the layer
  // --------------------------------------------------------------------------
  // The product is later multiplied by 6 and taken modulo 2^30, so it is
  // kept modulo 2^29. The middle slice (weight 2^4) needs 25 bits and the
  // high slice (weight 2^8) needs 21.
  assign stride    = face_stride[slot];
  assign product_low  = {4'd0, stride} * {24'd0, layer[3:0]};
  assign product_mid  = {1'd0, stride} * {21'd0, layer[7:4]};
  assign product_high = stride[20:0] * {18'd0, layer[10:8]};

  always_ff @(posedge stage_clk[0]) begin
    partial_low_q  <= product_low;
    partial_mid_q  <= product_mid;
    partial_high_q <= product_high;
    slot_15_q      <= slot;
  end

  // --------------------------------------------------------------------------
  // Stage 16: sum of the slices
  // --------------------------------------------------------------------------
  assign layer_stride = {1'd0, partial_low_q} + {partial_mid_q, 4'd0} + {partial_high_q, 8'd0};

  always_ff @(posedge stage_clk[1]) begin
    layer_stride_q <= layer_stride;
    slot_16_q      <= slot_15_q;
  end

  // --------------------------------------------------------------------------
  // Stage 17: base + 6 x layer x stride
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk[2]) begin
    layer_base <= base[slot_16_q] + {layer_stride_q[27:0], 2'd0} + {layer_stride_q[28:0], 1'd0};
  end

endmodule
