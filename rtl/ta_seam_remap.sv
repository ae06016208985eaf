// ============================================================================
// ta_seam_remap.sv : seam remap and vertex repeat of the taps
// ============================================================================

module ta_seam_remap (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,

  input  logic                     in_valid,
  input  logic [1:0][1:0][14:0]    in_tap_u,
  input  logic [1:0][1:0][14:0]    in_tap_v,
  input  logic [1:0][1:0]          in_outside_u,
  input  logic [1:0][1:0]          in_outside_v,
  input  logic [1:0][3:0]          in_width_log2,
  input  logic [1:0][3:0]          in_mip,
  input  logic [1:0][7:0]          in_frac_u,
  input  logic [1:0][7:0]          in_frac_v,
  input  logic [7:0]               in_lod_frac,
  input  logic [2:0]               in_face,
  input  logic [3:0]               in_tag,
  input  logic                     in_slot,
  input  logic [1:0][2:0]          bpp_log2,

  output logic                     out_valid,
  output logic [7:0][2:0]          tap_face,
  output logic [7:0][14:0]         tap_u,
  output logic [7:0][14:0]         tap_v,
  output logic [1:0][3:0]          row_shift,
  output logic [1:0][3:0]          mip,
  output logic [1:0][7:0]          frac_u,
  output logic [1:0][7:0]          frac_v,
  output logic [7:0]               lod_frac,
  output logic [3:0]               tag,
  output logic                     slot
);

  // --------------------------------------------------------------------------
  // Seam table
  // --------------------------------------------------------------------------
  // A route holds the new face and how u' and v' are formed from k, the
  // coordinate that stays in range. w-1-k is k XOR (w-1) because w is a
  // power of two and k < w.
  localparam logic [1:0] SEL_K    = 2'd0;
  localparam logic [1:0] SEL_FLIP = 2'd1;
  localparam logic [1:0] SEL_ZERO = 2'd2;
  localparam logic [1:0] SEL_LAST = 2'd3;

  localparam logic [1:0] EDGE_U_LOW  = 2'd0;
  localparam logic [1:0] EDGE_U_HIGH = 2'd1;
  localparam logic [1:0] EDGE_V_LOW  = 2'd2;
  localparam logic [1:0] EDGE_V_HIGH = 2'd3;

  function automatic logic [6:0] seam_route(input logic [2:0] face, input logic [1:0] edge_code);
    logic [6:0] route;
    case ({face, edge_code})
      {3'd0, EDGE_U_LOW}  : route = {3'd4, SEL_LAST, SEL_K};
      {3'd0, EDGE_U_HIGH} : route = {3'd5, SEL_ZERO, SEL_K};
      {3'd0, EDGE_V_LOW}  : route = {3'd2, SEL_LAST, SEL_FLIP};
      {3'd0, EDGE_V_HIGH} : route = {3'd3, SEL_LAST, SEL_K};
      {3'd1, EDGE_U_LOW}  : route = {3'd5, SEL_LAST, SEL_K};
      {3'd1, EDGE_U_HIGH} : route = {3'd4, SEL_ZERO, SEL_K};
      {3'd1, EDGE_V_LOW}  : route = {3'd2, SEL_ZERO, SEL_K};
      {3'd1, EDGE_V_HIGH} : route = {3'd3, SEL_ZERO, SEL_FLIP};
      {3'd2, EDGE_U_LOW}  : route = {3'd1, SEL_K,    SEL_ZERO};
      {3'd2, EDGE_U_HIGH} : route = {3'd0, SEL_FLIP, SEL_ZERO};
      {3'd2, EDGE_V_LOW}  : route = {3'd5, SEL_FLIP, SEL_ZERO};
      {3'd2, EDGE_V_HIGH} : route = {3'd4, SEL_K,    SEL_ZERO};
      {3'd3, EDGE_U_LOW}  : route = {3'd1, SEL_FLIP, SEL_LAST};
      {3'd3, EDGE_U_HIGH} : route = {3'd0, SEL_K,    SEL_LAST};
      {3'd3, EDGE_V_LOW}  : route = {3'd4, SEL_K,    SEL_LAST};
      {3'd3, EDGE_V_HIGH} : route = {3'd5, SEL_FLIP, SEL_LAST};
      {3'd4, EDGE_U_LOW}  : route = {3'd1, SEL_LAST, SEL_K};
      {3'd4, EDGE_U_HIGH} : route = {3'd0, SEL_ZERO, SEL_K};
      {3'd4, EDGE_V_LOW}  : route = {3'd2, SEL_K,    SEL_LAST};
      {3'd4, EDGE_V_HIGH} : route = {3'd3, SEL_K,    SEL_ZERO};
      {3'd5, EDGE_U_LOW}  : route = {3'd0, SEL_LAST, SEL_K};
      {3'd5, EDGE_U_HIGH} : route = {3'd1, SEL_ZERO, SEL_K};
      {3'd5, EDGE_V_LOW}  : route = {3'd2, SEL_FLIP, SEL_ZERO};
      {3'd5, EDGE_V_HIGH} : route = {3'd3, SEL_FLIP, SEL_LAST};
      default             : route = {face, SEL_K, SEL_K};
    endcase
    return route;
  endfunction

  function automatic logic [14:0] seam_coordinate(input logic [1:0] select, input logic [14:0] k, input logic [14:0] last);
    logic [14:0] coordinate;
    case (select)
      SEL_K    : coordinate = k;
      SEL_FLIP : coordinate = k ^ last;
      SEL_ZERO : coordinate = 15'd0;
      default  : coordinate = last;
    endcase
    return coordinate;
  endfunction

  logic                   stage_clk;
  logic [1:0][14:0]       last_texel;
  logic [2:1]             slot_bpp;
  logic [3:0]             tile_width_log2;
  logic [1:0][4:0]        shift_difference;
  logic [7:0][2:0]        face_next;
  logic [7:0][14:0]       u_next;
  logic [7:0][14:0]       v_next;

  // --------------------------------------------------------------------------
  // Stage clock and valid
  // --------------------------------------------------------------------------
  ta_clock_gate u_gate (
    .clk         (clk),
    .enable      ((advance & in_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Level constants
  // --------------------------------------------------------------------------
  // Tile width is 2^tw texels, tw = ceil((12 - b) / 2) with b = min(bpp, 4).
  // The row shift max(wm - tw, 0) is formed here, a stage ahead of its use.
  assign slot_bpp        = bpp_log2[in_slot][2:1];
  assign tile_width_log2 = slot_bpp[2] ? 4'd4 : (slot_bpp[1] ? 4'd5 : 4'd6);

  for (genvar level = 0; level < 2; level++) begin : g_level
    assign last_texel[level]       = ~(15'h7fff << in_width_log2[level]);
    assign shift_difference[level] = {1'b0, in_width_log2[level]} - {1'b0, tile_width_log2};
  end

  // --------------------------------------------------------------------------
  // Remap per tap
  // --------------------------------------------------------------------------
  // Tap t = 4m' + 2dy + dx. The first tap of an axis can only be outside
  // below zero and the second only at w, so the side is dx or dy.
  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam int LEVEL = t / 4;
    localparam int DY    = (t / 2) % 2;
    localparam int DX    = t % 2;

    logic        out_u;
    logic        out_v;
    logic [14:0] coord_u;
    logic [14:0] coord_v;
    logic [14:0] k;
    logic [1:0]  edge_code;
    logic [6:0]  route;

    assign out_u     = in_outside_u[LEVEL][DX];
    assign out_v     = in_outside_v[LEVEL][DY];
    assign coord_u   = in_tap_u[LEVEL][DX];
    assign coord_v   = in_tap_v[LEVEL][DY];
    assign k         = out_u ? coord_v : coord_u;
    assign edge_code = out_u ? {1'b0, DX[0]} : {1'b1, DY[0]};
    assign route     = seam_route(in_face, edge_code);

    always_comb begin
      if (out_u && out_v) begin
        face_next[t] = in_face;
        u_next[t]    = DX[0] ? last_texel[LEVEL] : 15'd0;
        v_next[t]    = DY[0] ? last_texel[LEVEL] : 15'd0;
      end else if (out_u || out_v) begin
        face_next[t] = route[6:4];
        u_next[t]    = seam_coordinate(route[3:2], k, last_texel[LEVEL]);
        v_next[t]    = seam_coordinate(route[1:0], k, last_texel[LEVEL]);
      end else begin
        face_next[t] = in_face;
        u_next[t]    = coord_u;
        v_next[t]    = coord_v;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 16 registers
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    tap_face <= face_next;
    tap_u    <= u_next;
    tap_v    <= v_next;
    mip      <= in_mip;
    frac_u   <= in_frac_u;
    frac_v   <= in_frac_v;
    lod_frac <= in_lod_frac;
    tag      <= in_tag;
    slot     <= in_slot;
  end

  for (genvar level = 0; level < 2; level++) begin : g_shift
    always_ff @(posedge stage_clk) begin
      row_shift[level] <= shift_difference[level][4] ? 4'd0 : shift_difference[level][3:0];
    end
  end

endmodule
