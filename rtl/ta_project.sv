// ============================================================================
// ta_project.sv : one face coordinate from the reciprocal
// ============================================================================

module ta_project (
  input  logic [13:4]  stage_clk,

  input  logic         sign,
  input  logic [22:0]  fraction,
  input  logic [4:0]   shift,
  input  logic         zero,
  input  logic [23:0]  r1,

  output logic [24:0]  coordinate
);

  localparam logic [24:0] ONE = 25'h100_0000;

  logic [29:0]        carried [3:9];

  logic [23:0]        significand;
  logic [3:0][29:0]   partial;
  logic [23:0]        partial_low_q;
  logic [3:1][29:0]   partial_q;
  logic               sign_q10;
  logic [4:0]         shift_q10;
  logic               zero_q10;

  logic [41:0]        product_sum;
  logic [24:0]        scaled_q;
  logic               sign_q11;
  logic [4:0]         shift_q11;
  logic               zero_q11;

  logic [24:0]        shifted;
  logic [24:0]        quotient_q;
  logic               sign_q12;

  logic [25:0]        doubled;

  // --------------------------------------------------------------------------
  // Stages 4 to 9: wait for R1
  // --------------------------------------------------------------------------
  assign carried[3] = {sign, zero, shift, fraction};

  for (genvar stage = 4; stage <= 9; stage++) begin : g_carry
    logic [29:0] word_q;

    always_ff @(posedge stage_clk[stage]) begin
      word_q <= carried[stage-1];
    end

    assign carried[stage] = word_q;
  end

  // --------------------------------------------------------------------------
  // Stages 10 and 11: Ms x R1 / 2^23
  // --------------------------------------------------------------------------
  // The product is split on R1 into four 24 x 6 slices. The low 6 bits of
  // the lowest slice never carry into the kept bits, so they are dropped.
  assign significand = {1'b1, carried[9][22:0]};

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign partial[slice] = significand * r1[6*slice +: 6];
  end

  always_ff @(posedge stage_clk[10]) begin
    partial_low_q <= 24'(partial[0] >> 6);
    partial_q     <= partial[3:1];
    sign_q10      <= carried[9][29];
    zero_q10      <= carried[9][28];
    shift_q10     <= carried[9][27:23];
  end

  assign product_sum = {18'd0, partial_low_q}
                     + {12'd0, partial_q[1]}
                     + {6'd0, partial_q[2], 6'd0}
                     + {partial_q[3], 12'd0};

  always_ff @(posedge stage_clk[11]) begin
    scaled_q  <= 25'(product_sum >> 17);
    sign_q11  <= sign_q10;
    zero_q11  <= zero_q10;
    shift_q11 <= shift_q10;
  end

  // --------------------------------------------------------------------------
  // Stage 12: exponent shift and limit to 2^24
  // --------------------------------------------------------------------------
  assign shifted = scaled_q >> shift_q11;

  always_ff @(posedge stage_clk[12]) begin
    if (zero_q11) begin
      quotient_q <= 25'd0;
    end else if (shifted[24]) begin
      quotient_q <= ONE;
    end else begin
      quotient_q <= shifted;
    end
    sign_q12 <= sign_q11;
  end

  // --------------------------------------------------------------------------
  // Stage 13: face coordinate in [0, 1]
  // --------------------------------------------------------------------------
  assign doubled = sign_q12 ? {1'b0, ONE} - {1'b0, quotient_q} : {1'b0, ONE} + {1'b0, quotient_q};

  always_ff @(posedge stage_clk[13]) begin
    coordinate <= 25'(doubled >> 1);
  end

endmodule
