// ============================================================================
// ta_addr_gen.sv : tile index, Morton offset and tap lines
// ============================================================================

module ta_addr_gen
  import ta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          advance,

  input  logic                          in_valid,
  input  logic [7:0][2:0]               in_tap_face,
  input  logic [7:0][14:0]              in_tap_u,
  input  logic [7:0][14:0]              in_tap_v,
  input  logic [1:0][3:0]               in_row_shift,
  input  logic [1:0][3:0]               in_mip,
  input  logic [1:0][7:0]               in_frac_u,
  input  logic [1:0][7:0]               in_frac_v,
  input  logic [7:0]                    in_lod_frac,
  input  logic [3:0]                    in_tag,
  input  logic                          in_slot,
  input  logic [29:0]                   layer_base,
  input  logic [1:0][2:0]               bpp_log2,
  input  logic [1:0][15:0][19:0]        mip_offset,
  input  logic [1:0][23:0]              face_stride,

  output logic                          out_valid,
  output logic [7:0][LINE_BITS-1:0]     line,
  output logic [7:0][6:0]               offset,
  output logic [1:0][7:0]               frac_u,
  output logic [1:0][7:0]               frac_v,
  output logic [7:0]                    lod_frac,
  output logic [3:0]                    tag,
  output logic                          slot
);

  logic [2:0]         stage_clk;
  logic               valid_17_q;
  logic               valid_18_q;

  logic [2:0]         slot_bpp;
  logic [2:0]         texel_bytes_log2;
  logic [2:0]         tile_width_log2;
  logic [2:0]         tile_height_log2;
  logic [7:0][21:0]   tile_index;
  logic [7:0][11:0]   byte_in_tile;

  logic [7:0][21:0]   tile_index_17_q;
  logic [7:0][11:0]   byte_17_q;
  logic [7:0][2:0]    face_17_q;
  logic [1:0][19:0]   mip_offset_17_q;
  logic [1:0][7:0]    frac_u_17_q;
  logic [1:0][7:0]    frac_v_17_q;
  logic [7:0]         lod_frac_17_q;
  logic [3:0]         tag_17_q;
  logic               slot_17_q;

  logic [7:0][29:0]   tile_partial_18_q;
  logic [7:0][11:0]   byte_18_q;
  logic [7:0][2:0]    face_18_q;
  logic [1:0][7:0]    frac_u_18_q;
  logic [1:0][7:0]    frac_v_18_q;
  logic [7:0]         lod_frac_18_q;
  logic [3:0]         tag_18_q;
  logic               slot_18_q;

  logic [23:0]        stride_18;

  // --------------------------------------------------------------------------
  // Stage clocks and valids
  // --------------------------------------------------------------------------
  ta_clock_gate u_gate_17 (
    .clk         (clk),
    .enable      ((advance & in_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  ta_clock_gate u_gate_18 (
    .clk         (clk),
    .enable      ((advance & valid_17_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  ta_clock_gate u_gate_19 (
    .clk         (clk),
    .enable      ((advance & valid_18_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_17_q <= 1'b0;
      valid_18_q <= 1'b0;
      out_valid  <= 1'b0;
    end else if (advance) begin
      valid_17_q <= in_valid;
      valid_18_q <= valid_17_q;
      out_valid  <= valid_18_q;
    end
  end

  // --------------------------------------------------------------------------
  // Tile shape
  // --------------------------------------------------------------------------
  // With b = min(bpp, 4), a tile is 2^tw by 2^th texels and tw + th = 12 - b.
  assign slot_bpp = bpp_log2[in_slot];

  always_comb begin
    case (slot_bpp)
      3'd0    : texel_bytes_log2 = 3'd0;
      3'd1    : texel_bytes_log2 = 3'd1;
      3'd2    : texel_bytes_log2 = 3'd2;
      3'd3    : texel_bytes_log2 = 3'd3;
      default : texel_bytes_log2 = 3'd4;
    endcase
  end

  always_comb begin
    case (texel_bytes_log2)
      3'd0    : tile_width_log2 = 3'd6;
      3'd1    : tile_width_log2 = 3'd6;
      3'd2    : tile_width_log2 = 3'd5;
      3'd3    : tile_width_log2 = 3'd5;
      default : tile_width_log2 = 3'd4;
    endcase
  end

  always_comb begin
    case (texel_bytes_log2)
      3'd0    : tile_height_log2 = 3'd6;
      3'd1    : tile_height_log2 = 3'd5;
      3'd2    : tile_height_log2 = 3'd5;
      3'd3    : tile_height_log2 = 3'd4;
      default : tile_height_log2 = 3'd4;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 17: tile index and Morton offset per tap
  // --------------------------------------------------------------------------
  // u and v are below w, so the row and column fields of the tile index
  // never overlap and can be ORed.
  for (genvar t = 0; t < 8; t++) begin : g_index
    localparam int LEVEL = t / 4;

    logic [10:0] column;
    logic [10:0] row;
    logic [11:0] interleaved;

    assign column = in_tap_u[t][14:4] >> (tile_width_log2 - 3'd4);
    assign row    = in_tap_v[t][14:4] >> (tile_height_log2 - 3'd4);

    assign tile_index[t] = ({11'd0, row} << in_row_shift[LEVEL]) | {11'd0, column};

    for (genvar j = 0; j < 6; j++) begin : g_bit
      assign interleaved[2*j]   = in_tap_u[t][j];
      assign interleaved[2*j+1] = in_tap_v[t][j];
    end

    always_comb begin
      case (texel_bytes_log2)
        3'd0    : byte_in_tile[t] = interleaved;
        3'd1    : byte_in_tile[t] = {interleaved[10:0], 1'd0};
        3'd2    : byte_in_tile[t] = {interleaved[9:0], 2'd0};
        3'd3    : byte_in_tile[t] = {interleaved[8:0], 3'd0};
        default : byte_in_tile[t] = {interleaved[7:0], 4'd0};
      endcase
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    tile_index_17_q <= tile_index;
    byte_17_q       <= byte_in_tile;
    face_17_q       <= in_tap_face;
    frac_u_17_q     <= in_frac_u;
    frac_v_17_q     <= in_frac_v;
    lod_frac_17_q   <= in_lod_frac;
    tag_17_q        <= in_tag;
    slot_17_q       <= in_slot;
  end

  for (genvar level = 0; level < 2; level++) begin : g_mip_offset
    always_ff @(posedge stage_clk[0]) begin
      mip_offset_17_q[level] <= mip_offset[in_slot][in_mip[level]];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 18: layer base + level offset + tile index
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < 8; t++) begin : g_partial
    localparam int LEVEL = t / 4;

    always_ff @(posedge stage_clk[1]) begin
      tile_partial_18_q[t] <= layer_base + {10'd0, mip_offset_17_q[LEVEL]} + {8'd0, tile_index_17_q[t]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    byte_18_q     <= byte_17_q;
    face_18_q     <= face_17_q;
    frac_u_18_q   <= frac_u_17_q;
    frac_v_18_q   <= frac_v_17_q;
    lod_frac_18_q <= lod_frac_17_q;
    tag_18_q      <= tag_17_q;
    slot_18_q     <= slot_17_q;
  end

  // --------------------------------------------------------------------------
  // Stage 19: face x stride, lines and offsets
  // --------------------------------------------------------------------------
  // The face is at most 5, so f x stride is one of 0, 2s, 4s plus 0 or s.
  assign stride_18 = face_stride[slot_18_q];

  for (genvar t = 0; t < 8; t++) begin : g_line
    logic [29:0] face_even;
    logic [29:0] face_odd;
    logic [29:0] tile_address;

    assign face_even    = face_18_q[t][2] ? {4'd0, stride_18, 2'd0} : (face_18_q[t][1] ? {5'd0, stride_18, 1'd0} : 30'd0);
    assign face_odd     = face_18_q[t][0] ? {6'd0, stride_18} : 30'd0;
    assign tile_address = tile_partial_18_q[t] + face_even + face_odd;

    always_ff @(posedge stage_clk[2]) begin
      line[t]   <= {tile_address, byte_18_q[t][11:7]};
      offset[t] <= byte_18_q[t][6:0];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    frac_u   <= frac_u_18_q;
    frac_v   <= frac_v_18_q;
    lod_frac <= lod_frac_18_q;
    tag      <= tag_18_q;
    slot     <= slot_18_q;
  end

endmodule
