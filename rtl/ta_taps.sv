// ============================================================================
// ta_taps.sv : footprint taps and face edge flags
// ============================================================================

module ta_taps
  import ta_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,

  input  logic                           in_valid,
  input  logic [1:0][COORD_BITS-1:0]     in_u,
  input  logic [1:0][COORD_BITS-1:0]     in_v,
  input  logic [1:0][3:0]                in_mip,
  input  logic [7:0]                     in_lod_frac,
  input  logic [2:0]                     in_face,
  input  logic [3:0]                     in_tag,
  input  logic                           in_slot,
  input  logic [1:0][3:0]                size_log2,

  output logic                           out_valid,
  output logic [1:0][1:0][14:0]          tap_u,
  output logic [1:0][1:0][14:0]          tap_v,
  output logic [1:0][1:0]                outside_u,
  output logic [1:0][1:0]                outside_v,
  output logic [1:0][3:0]                width_log2,
  output logic [1:0][3:0]                mip,
  output logic [1:0][7:0]                frac_u,
  output logic [1:0][7:0]                frac_v,
  output logic [7:0]                     lod_frac,
  output logic [2:0]                     face,
  output logic [3:0]                     tag,
  output logic                           slot
);

  logic              stage_clk;
  logic [3:0]        slot_size_log2;
  logic [1:0][4:0]   width_difference;
  logic [1:0][3:0]   width_next;
  logic [1:0][15:0]  width_mask;
  logic [1:0][14:0]  next_u;
  logic [1:0][14:0]  next_v;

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
  // Level widths
  // --------------------------------------------------------------------------
  assign slot_size_log2 = size_log2[in_slot];

  for (genvar level = 0; level < 2; level++) begin : g_width
    assign width_difference[level] = {1'b0, slot_size_log2} - {1'b0, in_mip[level]};
    assign width_next[level]       = width_difference[level][4] ? 4'd0 : width_difference[level][3:0];
    assign width_mask[level]       = ~(16'hffff << width_next[level]);
  end

  // --------------------------------------------------------------------------
  // Tap origins and edge flags
  // --------------------------------------------------------------------------
  // The origin u0 lies in [-1, w-1], so the first tap can only fall below
  // the face and the second can only reach w. The second is at w exactly
  // when u0 = w-1, which is found without the increment.
  for (genvar level = 0; level < 2; level++) begin : g_taps
    assign next_u[level] = in_u[level][22:8] + 15'd1;
    assign next_v[level] = in_v[level][22:8] + 15'd1;

    always_ff @(posedge stage_clk) begin
      tap_u[level][0]     <= in_u[level][22:8];
      tap_u[level][1]     <= next_u[level];
      tap_v[level][0]     <= in_v[level][22:8];
      tap_v[level][1]     <= next_v[level];
      outside_u[level][0] <= in_u[level][24];
      outside_u[level][1] <= ~in_u[level][24] & (&(in_u[level][23:8] | ~width_mask[level]));
      outside_v[level][0] <= in_v[level][24];
      outside_v[level][1] <= ~in_v[level][24] & (&(in_v[level][23:8] | ~width_mask[level]));
      width_log2[level]   <= width_next[level];
      frac_u[level]       <= in_u[level][7:0];
      frac_v[level]       <= in_v[level][7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Pixel fields
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    mip      <= in_mip;
    lod_frac <= in_lod_frac;
    face     <= in_face;
    tag      <= in_tag;
    slot     <= in_slot;
  end

endmodule
