// ============================================================================
// ta_front.sv : tile front half, ingress to texel coordinates
// ============================================================================

module ta_front
  import ta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pix_valid,
  input  logic                  pix_slot,
  input  logic [LANE_BITS-1:0]  pix_data,
  output logic                  pix_credit,

  input  logic                  desc_write,
  input  logic                  desc_slot,
  input  logic [2:0]            desc_word,
  input  logic [63:0]           desc_data,
  output desc_t                 desc_slot0,
  output desc_t                 desc_slot1,

  input  logic                  advance,
  output logic                  out_valid,
  output texel_pixel_t          out_pixel
);

  localparam int FIRST = 2;
  localparam int LAST  = 14;

  typedef struct packed {
    logic             slot;
    logic [3:0]       tag;
    logic [2:0]       face;
    logic [10:0]      layer;
    logic [1:0][3:0]  mip;
    logic [7:0]       lod_fraction;
  } side_t;

  logic                  head_valid;
  logic                  head_slot;
  logic [3:0]            head_tag;
  logic [LANE_BITS-1:0]  head_data;

  logic [LAST:FIRST]     valid;
  logic [LAST-1:FIRST-1] incoming;
  logic [LAST:FIRST]     stage_clk;

  logic                  slot_q2;
  logic [3:0]            tag_q2;
  logic                  slot_q3;
  logic [3:0]            tag_q3;
  side_t                 side [3:LAST];
  logic [10:0]           last_layer;
  logic [3:0]            last_mip;
  logic [3:0]            size_log2;

  logic [2:0]            face_q3;
  logic [10:0]           layer_q3;
  logic [1:0][3:0]       mip_q3;
  logic [7:0]            lod_fraction_q3;
  logic [22:0]           ma_fraction;
  logic                  sc_sign;
  logic [22:0]           sc_fraction;
  logic [4:0]            sc_shift;
  logic                  sc_zero;
  logic                  tc_sign;
  logic [22:0]           tc_fraction;
  logic [4:0]            tc_shift;
  logic                  tc_zero;
  logic [23:0]           r1;
  logic [24:0]           s_coordinate;
  logic [24:0]           t_coordinate;
  logic [1:0][COORD_BITS-1:0] u;
  logic [1:0][COORD_BITS-1:0] v;

  // --------------------------------------------------------------------------
  // Ingress and descriptors
  // --------------------------------------------------------------------------
  ta_ingress_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pix_valid  (pix_valid),
    .pix_slot   (pix_slot),
    .pix_data   (pix_data),
    .pix_credit (pix_credit),
    .advance    (advance),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_tag   (head_tag),
    .head_data  (head_data)
  );

  ta_desc_store u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_write (desc_write),
    .desc_slot  (desc_slot),
    .desc_word  (desc_word),
    .desc_data  (desc_data),
    .desc_slot0 (desc_slot0),
    .desc_slot1 (desc_slot1)
  );

  // --------------------------------------------------------------------------
  // Stage valid bits and clock gates
  // --------------------------------------------------------------------------
  assign incoming = {valid[LAST-1:FIRST], head_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= incoming;
    end
  end

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_gate
    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance & incoming[stage-1]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: axis, face, layer and levels
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk[2]) begin
    slot_q2 <= head_slot;
    tag_q2  <= head_tag;
  end

  assign last_layer = slot_q2 ? desc_slot1.last_layer : desc_slot0.last_layer;
  assign last_mip   = slot_q2 ? desc_slot1.last_mip : desc_slot0.last_mip;

  ta_major_axis u_axis (
    .stage_clk   (stage_clk[3:2]),
    .x           (head_data[31:0]),
    .y           (head_data[63:32]),
    .z           (head_data[95:64]),
    .face        (face_q3),
    .ma_fraction (ma_fraction),
    .sc_sign     (sc_sign),
    .sc_fraction (sc_fraction),
    .sc_shift    (sc_shift),
    .sc_zero     (sc_zero),
    .tc_sign     (tc_sign),
    .tc_fraction (tc_fraction),
    .tc_shift    (tc_shift),
    .tc_zero     (tc_zero)
  );

  ta_layer_lod u_layer (
    .stage_clk    (stage_clk[3:2]),
    .index        (head_data[127:96]),
    .lod          (head_data[139:128]),
    .last_layer   (last_layer),
    .last_mip     (last_mip),
    .layer        (layer_q3),
    .mip0         (mip_q3[0]),
    .mip1         (mip_q3[1]),
    .lod_fraction (lod_fraction_q3)
  );

  always_ff @(posedge stage_clk[3]) begin
    slot_q3 <= slot_q2;
    tag_q3  <= tag_q2;
  end

  assign side[3] = '{
    slot:         slot_q3,
    tag:          tag_q3,
    face:         face_q3,
    layer:        layer_q3,
    mip:          mip_q3,
    lod_fraction: lod_fraction_q3
  };

  // --------------------------------------------------------------------------
  // Stages 4 to 14: pixel fields beside the datapath
  // --------------------------------------------------------------------------
  for (genvar stage = 4; stage <= LAST; stage++) begin : g_side
    side_t fields_q;

    always_ff @(posedge stage_clk[stage]) begin
      fields_q <= side[stage-1];
    end

    assign side[stage] = fields_q;
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 13: reciprocal and projection
  // --------------------------------------------------------------------------
  ta_recip u_recip (
    .stage_clk   (stage_clk[9:4]),
    .ma_fraction (ma_fraction),
    .r1          (r1)
  );

  ta_project u_project_s (
    .stage_clk  (stage_clk[13:4]),
    .sign       (sc_sign),
    .fraction   (sc_fraction),
    .shift      (sc_shift),
    .zero       (sc_zero),
    .r1         (r1),
    .coordinate (s_coordinate)
  );

  ta_project u_project_t (
    .stage_clk  (stage_clk[13:4]),
    .sign       (tc_sign),
    .fraction   (tc_fraction),
    .shift      (tc_shift),
    .zero       (tc_zero),
    .r1         (r1),
    .coordinate (t_coordinate)
  );

  // --------------------------------------------------------------------------
  // Stages 13 and 14: texel coordinates
  // --------------------------------------------------------------------------
  assign size_log2 = side[12].slot ? desc_slot1.size_log2 : desc_slot0.size_log2;

  ta_texel_coord u_texel (
    .stage_clk    (stage_clk[14:13]),
    .size_log2    (size_log2),
    .mip          (side[12].mip),
    .s_coordinate (s_coordinate),
    .t_coordinate (t_coordinate),
    .u            (u),
    .v            (v)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  assign out_valid = valid[LAST];

  assign out_pixel = '{
    slot:     side[LAST].slot,
    tag:      side[LAST].tag,
    face:     side[LAST].face,
    layer:    side[LAST].layer,
    mip:      side[LAST].mip,
    lod_frac: side[LAST].lod_fraction,
    u:        u,
    v:        v
  };

endmodule
