// ============================================================================
// ta_texel_coord.sv : texel coordinates in both mip levels
// ============================================================================

module ta_texel_coord
  import ta_pkg::*;
(
  input  logic [14:13]                  stage_clk,

  input  logic [3:0]                    size_log2,
  input  logic [1:0][3:0]               mip,
  input  logic [24:0]                   s_coordinate,
  input  logic [24:0]                   t_coordinate,

  output logic [1:0][COORD_BITS-1:0]    u,
  output logic [1:0][COORD_BITS-1:0]    v
);

  localparam logic [COORD_BITS-1:0] HALF_TEXEL = COORD_BITS'(128);

  logic [1:0][4:0]   width_difference;
  logic [1:0][3:0]   width_log2_q;
  logic [1:0][39:0]  s_scaled;
  logic [1:0][39:0]  t_scaled;

  // --------------------------------------------------------------------------
  // Stage 13: level widths
  // --------------------------------------------------------------------------
  for (genvar level = 0; level < 2; level++) begin : g_width
    assign width_difference[level] = {1'b0, size_log2} - {1'b0, mip[level]};

    always_ff @(posedge stage_clk[13]) begin
      width_log2_q[level] <= width_difference[level][4] ? 4'd0 : width_difference[level][3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 14: scale to the level and centre on texels
  // --------------------------------------------------------------------------
  for (genvar level = 0; level < 2; level++) begin : g_texel
    assign s_scaled[level] = {15'd0, s_coordinate} << width_log2_q[level];
    assign t_scaled[level] = {15'd0, t_coordinate} << width_log2_q[level];

    always_ff @(posedge stage_clk[14]) begin
      u[level] <= {1'b0, s_scaled[level][39:16]} - HALF_TEXEL;
      v[level] <= {1'b0, t_scaled[level][39:16]} - HALF_TEXEL;
    end
  end

endmodule
