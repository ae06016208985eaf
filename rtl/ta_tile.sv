// ============================================================================
// ta_tile.sv : one lane of the texel address generator
// ============================================================================

module ta_tile
  import ta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  pix_valid,
  input  logic                  pix_slot,
  input  logic [LANE_BITS-1:0]  pix_data,
  output logic                  pix_credit,
  output logic [1:0]            slot_busy,

  output logic                  req_valid,
  output logic [REQ_BITS-1:0]   req_data,
  input  logic                  req_accept,

  input  logic                  cfg_in_valid,
  input  logic                  cfg_in_slot,
  input  logic [2:0]            cfg_in_word,
  input  logic [63:0]           cfg_in_data,
  output logic                  cfg_out_valid,
  output logic                  cfg_out_slot,
  output logic [2:0]            cfg_out_word,
  output logic [63:0]           cfg_out_data
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                          chain_clk;
  logic                          advance;

  desc_t                         desc_slot0;
  desc_t                         desc_slot1;
  logic [1:0][3:0]               size_log2;
  logic [1:0][2:0]               bpp_log2;
  logic [1:0][23:0]              face_stride;
  logic [1:0][29:0]              base;
  logic [1:0][15:0][19:0]        mip_offset;

  logic                          front_valid;
  texel_pixel_t                  front_pixel;

  logic                          taps_valid;
  logic [1:0][1:0][14:0]         taps_u;
  logic [1:0][1:0][14:0]         taps_v;
  logic [1:0][1:0]               taps_outside_u;
  logic [1:0][1:0]               taps_outside_v;
  logic [1:0][3:0]               taps_width_log2;
  logic [1:0][3:0]               taps_mip;
  logic [1:0][7:0]               taps_frac_u;
  logic [1:0][7:0]               taps_frac_v;
  logic [7:0]                    taps_lod_frac;
  logic [2:0]                    taps_face;
  logic [3:0]                    taps_tag;
  logic                          taps_slot;

  logic                          remap_valid;
  logic [7:0][2:0]               remap_face;
  logic [7:0][14:0]              remap_u;
  logic [7:0][14:0]              remap_v;
  logic [1:0][3:0]               remap_row_shift;
  logic [1:0][3:0]               remap_mip;
  logic [1:0][7:0]               remap_frac_u;
  logic [1:0][7:0]               remap_frac_v;
  logic [7:0]                    remap_lod_frac;
  logic [3:0]                    remap_tag;
  logic                          remap_slot;

  logic [29:0]                   layer_base;

  logic                          address_valid;
  logic [7:0][LINE_BITS-1:0]     address_line;
  logic [7:0][6:0]               address_offset;
  logic [1:0][7:0]               address_frac_u;
  logic [1:0][7:0]               address_frac_v;
  logic [7:0]                    address_lod_frac;
  logic [3:0]                    address_tag;
  logic                          address_slot;
  logic [27:0]                   address_equal;

  logic                          queue_write;
  logic [COUNT_BITS-1:0]         queue_count;
  logic                          head_valid;
  logic [7:0][LINE_BITS-1:0]     head_line;
  logic [7:0][6:0]               head_offset;
  logic [27:0]                   head_equal;
  logic [1:0][7:0]               head_frac_u;
  logic [1:0][7:0]               head_frac_v;
  logic [7:0]                    head_lod_frac;
  logic [3:0]                    head_tag;
  logic                          head_slot;

  logic                          reset_n;
  logic                          pop;
  logic                          head_unstarted;
  logic                          leave_last;
  logic                          leave_slot;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The block's reset register sits in the north strip, so the reset is
  // registered once at the tile's edge and given a whole cycle to fan out.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Descriptor chain register
  // --------------------------------------------------------------------------
  ta_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (cfg_in_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge chain_clk) begin
    cfg_out_slot <= cfg_in_slot;
    cfg_out_word <= cfg_in_word;
    cfg_out_data <= cfg_in_data;
  end

  // --------------------------------------------------------------------------
  // Front half: ingress to texel coordinates
  // --------------------------------------------------------------------------
  ta_front u_front (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_slot    (pix_slot),
    .pix_data    (pix_data),
    .pix_credit  (pix_credit),
    .desc_write  (cfg_out_valid),
    .desc_slot   (cfg_out_slot),
    .desc_word   (cfg_out_word),
    .desc_data   (cfg_out_data),
    .desc_slot0  (desc_slot0),
    .desc_slot1  (desc_slot1),
    .advance     (advance),
    .out_valid   (front_valid),
    .out_pixel   (front_pixel)
  );

  assign size_log2   = {desc_slot1.size_log2, desc_slot0.size_log2};
  assign bpp_log2    = {desc_slot1.bpp_log2, desc_slot0.bpp_log2};
  assign face_stride = {desc_slot1.face_stride, desc_slot0.face_stride};
  assign base        = {desc_slot1.base, desc_slot0.base};
  assign mip_offset  = {desc_slot1.mip_offset, desc_slot0.mip_offset};

  // --------------------------------------------------------------------------
  // Stage 15: taps
  // --------------------------------------------------------------------------
  ta_taps u_taps (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (front_valid),
    .in_u         (front_pixel.u),
    .in_v         (front_pixel.v),
    .in_mip       (front_pixel.mip),
    .in_lod_frac  (front_pixel.lod_frac),
    .in_face      (front_pixel.face),
    .in_tag       (front_pixel.tag),
    .in_slot      (front_pixel.slot),
    .size_log2    (size_log2),
    .out_valid    (taps_valid),
    .tap_u        (taps_u),
    .tap_v        (taps_v),
    .outside_u    (taps_outside_u),
    .outside_v    (taps_outside_v),
    .width_log2   (taps_width_log2),
    .mip          (taps_mip),
    .frac_u       (taps_frac_u),
    .frac_v       (taps_frac_v),
    .lod_frac     (taps_lod_frac),
    .face         (taps_face),
    .tag          (taps_tag),
    .slot         (taps_slot)
  );

  // --------------------------------------------------------------------------
  // Stages 15 to 17: layer base
  // --------------------------------------------------------------------------
  ta_layer_base u_layer_base (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .stage_valid  ({remap_valid, taps_valid, front_valid}),
    .layer        (front_pixel.layer),
    .slot         (front_pixel.slot),
    .face_stride  (face_stride),
    .base         (base),
    .layer_base   (layer_base)
  );

  // --------------------------------------------------------------------------
  // Stage 16: seam remap
  // --------------------------------------------------------------------------
  ta_seam_remap u_seam_remap (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (taps_valid),
    .in_tap_u       (taps_u),
    .in_tap_v       (taps_v),
    .in_outside_u   (taps_outside_u),
    .in_outside_v   (taps_outside_v),
    .in_width_log2  (taps_width_log2),
    .in_mip         (taps_mip),
    .in_frac_u      (taps_frac_u),
    .in_frac_v      (taps_frac_v),
    .in_lod_frac    (taps_lod_frac),
    .in_face        (taps_face),
    .in_tag         (taps_tag),
    .in_slot        (taps_slot),
    .bpp_log2       (bpp_log2),
    .out_valid      (remap_valid),
    .tap_face       (remap_face),
    .tap_u          (remap_u),
    .tap_v          (remap_v),
    .row_shift      (remap_row_shift),
    .mip            (remap_mip),
    .frac_u         (remap_frac_u),
    .frac_v         (remap_frac_v),
    .lod_frac       (remap_lod_frac),
    .tag            (remap_tag),
    .slot           (remap_slot)
  );

  // --------------------------------------------------------------------------
  // Stages 17 to 19: addresses
  // --------------------------------------------------------------------------
  ta_addr_gen u_addr_gen (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (remap_valid),
    .in_tap_face    (remap_face),
    .in_tap_u       (remap_u),
    .in_tap_v       (remap_v),
    .in_row_shift   (remap_row_shift),
    .in_mip         (remap_mip),
    .in_frac_u      (remap_frac_u),
    .in_frac_v      (remap_frac_v),
    .in_lod_frac    (remap_lod_frac),
    .in_tag         (remap_tag),
    .in_slot        (remap_slot),
    .layer_base     (layer_base),
    .bpp_log2       (bpp_log2),
    .mip_offset     (mip_offset),
    .face_stride    (face_stride),
    .out_valid      (address_valid),
    .line           (address_line),
    .offset         (address_offset),
    .frac_u         (address_frac_u),
    .frac_v         (address_frac_v),
    .lod_frac       (address_lod_frac),
    .tag            (address_tag),
    .slot           (address_slot)
  );

  // --------------------------------------------------------------------------
  // Stage 20: line compare and queue write
  // --------------------------------------------------------------------------
  ta_line_merge u_line_merge (
    .line   (address_line),
    .equal  (address_equal)
  );

  ta_pixel_queue u_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write          (queue_write),
    .in_line        (address_line),
    .in_offset      (address_offset),
    .in_equal       (address_equal),
    .in_frac_u      (address_frac_u),
    .in_frac_v      (address_frac_v),
    .in_lod_frac    (address_lod_frac),
    .in_tag         (address_tag),
    .in_slot        (address_slot),
    .pop            (pop),
    .count          (queue_count),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_offset    (head_offset),
    .head_equal     (head_equal),
    .head_frac_u    (head_frac_u),
    .head_frac_v    (head_frac_v),
    .head_lod_frac  (head_lod_frac),
    .head_tag       (head_tag),
    .head_slot      (head_slot)
  );

  // --------------------------------------------------------------------------
  // Stage 21: line picker and request register
  // --------------------------------------------------------------------------
  ta_line_picker u_picker (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_offset    (head_offset),
    .head_equal     (head_equal),
    .head_frac_u    (head_frac_u),
    .head_frac_v    (head_frac_v),
    .head_lod_frac  (head_lod_frac),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .pop            (pop),
    .head_unstarted (head_unstarted),
    .req_accept     (req_accept),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .leave_last     (leave_last),
    .leave_slot     (leave_slot)
  );

  // --------------------------------------------------------------------------
  // Pipeline enable and busy flags
  // --------------------------------------------------------------------------
  ta_tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .pix_valid       (pix_valid),
    .pix_slot        (pix_slot),
    .merge_valid     (address_valid),
    .queue_count     (queue_count),
    .pop             (pop),
    .head_unstarted  (head_unstarted),
    .queue_write     (queue_write),
    .advance         (advance),
    .leave_last      (leave_last),
    .leave_slot      (leave_slot),
    .slot_busy       (slot_busy)
  );

endmodule
