// ============================================================================
// ta_layer_lod.sv : array layer rounding and mip level split
// ============================================================================

module ta_layer_lod (
  input  logic [3:2]   stage_clk,

  input  logic [31:0]  index,
  input  logic [11:0]  lod,
  input  logic [10:0]  last_layer,
  input  logic [3:0]   last_mip,

  output logic [10:0]  layer,
  output logic [3:0]   mip0,
  output logic [3:0]   mip1,
  output logic [7:0]   lod_fraction
);

  logic         index_sign;
  logic [7:0]   index_exponent;
  logic [23:0]  index_significand;
  logic [7:0]   index_shift;
  logic         index_in_range;
  logic         index_saturate;

  logic [12:0]  twice_index_q;
  logic         saturate_q;
  logic [11:0]  lod_q;

  logic [12:0]  rounded;
  logic [3:0]   level;
  logic         split;

  // --------------------------------------------------------------------------
  // Stage 2: twice the index, truncated
  // --------------------------------------------------------------------------
  // Exponents 126 to 138 give floor(2 x index) in 13 bits. Below that the
  // layer is 0, and from 139 up (with +infinity) it is last_layer. A set
  // sign or a NaN gives 0.
  assign index_sign        = index[31];
  assign index_exponent    = index[30:23];
  assign index_significand = {1'b1, index[22:0]};
  assign index_shift       = 8'd149 - index_exponent;
  assign index_in_range    = ~index_sign & (index_exponent >= 8'd126) & (index_exponent <= 8'd138);
  assign index_saturate    = ~index_sign & (index_exponent >= 8'd139) & ~((index_exponent == 8'hff) & (index[22:0] != 23'd0));

  always_ff @(posedge stage_clk[2]) begin
    twice_index_q <= index_in_range ? 13'(index_significand >> index_shift) : 13'd0;
    saturate_q    <= index_saturate;
    lod_q         <= lod;
  end

  // --------------------------------------------------------------------------
  // Stage 3: layer limit and level split
  // --------------------------------------------------------------------------
  assign rounded = 13'(({1'b0, twice_index_q} + 14'd1) >> 1);
  assign level   = lod_q[11:8];
  assign split   = level < last_mip;

  always_ff @(posedge stage_clk[3]) begin
    if (saturate_q || (rounded > {2'd0, last_layer})) begin
      layer <= last_layer;
    end else begin
      layer <= rounded[10:0];
    end
    mip0         <= split ? level : last_mip;
    mip1         <= split ? level + 4'd1 : last_mip;
    lod_fraction <= split ? lod_q[7:0] : 8'd0;
  end

endmodule
