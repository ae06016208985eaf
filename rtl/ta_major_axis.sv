// ============================================================================
// ta_major_axis.sv : major axis, face and face-plane coordinates
// ============================================================================

module ta_major_axis (
  input  logic [3:2]   stage_clk,

  input  logic [31:0]  x,
  input  logic [31:0]  y,
  input  logic [31:0]  z,

  output logic [2:0]   face,
  output logic [22:0]  ma_fraction,
  output logic         sc_sign,
  output logic [22:0]  sc_fraction,
  output logic [4:0]   sc_shift,
  output logic         sc_zero,
  output logic         tc_sign,
  output logic [22:0]  tc_fraction,
  output logic [4:0]   tc_shift,
  output logic         tc_zero
);

  localparam logic [31:0] POSITIVE_ONE = 32'h3f80_0000;
  localparam logic [31:0] SIGN         = 32'h8000_0000;

  logic         x_zero;
  logic         y_zero;
  logic         z_zero;
  logic         x_special;
  logic         y_special;
  logic         z_special;
  logic         replace;

  logic [31:0]  x_q;
  logic [31:0]  y_q;
  logic [31:0]  z_q;
  logic         z_ge_x_q;
  logic         z_ge_y_q;
  logic         y_ge_x_q;
  logic         replace_q;

  logic         axis_z;
  logic         axis_y;
  logic [30:0]  major;
  logic [31:0]  sc_word;
  logic [31:0]  tc_word;
  logic [2:0]   face_next;
  logic [7:0]   sc_difference;
  logic [7:0]   tc_difference;

  // --------------------------------------------------------------------------
  // Stage 2: special values and magnitude compare
  // --------------------------------------------------------------------------
  assign x_zero    = x[30:23] == 8'd0;
  assign y_zero    = y[30:23] == 8'd0;
  assign z_zero    = z[30:23] == 8'd0;
  assign x_special = x[30:23] == 8'hff;
  assign y_special = y[30:23] == 8'hff;
  assign z_special = z[30:23] == 8'hff;
  assign replace   = x_special | y_special | z_special | (x_zero & y_zero & z_zero);

  // The compares take the raw fields. Denormals differ from zero there, but
  // they only decide the axis when all three are denormal or zero, which is
  // replaced anyway.
  always_ff @(posedge stage_clk[2]) begin
    x_q       <= replace ? 32'd0 : x;
    y_q       <= replace ? 32'd0 : y;
    z_q       <= replace ? POSITIVE_ONE : z;
    z_ge_x_q  <= z[30:0] >= x[30:0];
    z_ge_y_q  <= z[30:0] >= y[30:0];
    y_ge_x_q  <= y[30:0] >= x[30:0];
    replace_q <= replace;
  end

  // --------------------------------------------------------------------------
  // Stage 3: axis, face and coordinates
  // --------------------------------------------------------------------------
  assign axis_z = replace_q | (z_ge_x_q & z_ge_y_q);
  assign axis_y = ~axis_z & y_ge_x_q;

  always_comb begin
    if (axis_z) begin
      major     = z_q[30:0];
      face_next = {2'd2, z_q[31]};
      sc_word   = x_q ^ {z_q[31], 31'd0};
      tc_word   = y_q ^ SIGN;
    end else if (axis_y) begin
      major     = y_q[30:0];
      face_next = {2'd1, y_q[31]};
      sc_word   = x_q;
      tc_word   = z_q ^ {y_q[31], 31'd0};
    end else begin
      major     = x_q[30:0];
      face_next = {2'd0, x_q[31]};
      sc_word   = z_q ^ {~x_q[31], 31'd0};
      tc_word   = y_q ^ SIGN;
    end
  end

  // The major exponent is never below a minor one, so the differences do
  // not wrap. A difference over 24 shifts the whole quotient out.
  assign sc_difference = major[30:23] - sc_word[30:23];
  assign tc_difference = major[30:23] - tc_word[30:23];

  always_ff @(posedge stage_clk[3]) begin
    face        <= face_next;
    ma_fraction <= major[22:0];
    sc_sign     <= sc_word[31];
    sc_fraction <= sc_word[22:0];
    sc_shift    <= sc_difference[4:0];
    sc_zero     <= (sc_word[30:23] == 8'd0) | (sc_difference > 8'd24);
    tc_sign     <= tc_word[31];
    tc_fraction <= tc_word[22:0];
    tc_shift    <= tc_difference[4:0];
    tc_zero     <= (tc_word[30:23] == 8'd0) | (tc_difference > 8'd24);
  end

endmodule
