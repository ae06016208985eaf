// ============================================================================
// ta_recip.sv : table and Newton reciprocal of the major axis
// ============================================================================

module ta_recip (
  input  logic [9:4]   stage_clk,

  input  logic [22:0]  ma_fraction,
  output logic [23:0]  r1
);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------
  function automatic logic [511:0][11:0] seed_table();
    for (int entry = 0; entry < 512; entry++) begin
      seed_table[entry] = 12'(4194304 / (1025 + 2 * entry));
    end
  endfunction

  localparam logic [511:0][11:0] SEEDS = seed_table();

  logic [22:0]  fraction_q;
  logic [10:0]  r0_q4;
  logic [10:0]  r0_q5;
  logic [10:0]  r0_q6;
  logic [10:0]  r0_q7;
  logic [11:0]  r0_stage5;
  logic [11:0]  r0_stage8;
  logic [23:0]  significand;
  logic [29:0]  seed_low;
  logic [29:0]  seed_high;
  logic [23:0]  seed_low_q;
  logic [29:0]  seed_high_q;
  logic [29:0]  seed_sum;
  logic [23:0]  product_q;
  logic [23:0]  difference_q;
  logic [29:0]  newton_low;
  logic [29:0]  newton_high;
  logic [23:0]  newton_low_q;
  logic [29:0]  newton_high_q;
  logic [29:0]  newton_sum;

  // --------------------------------------------------------------------------
  // Stage 4: seed
  // --------------------------------------------------------------------------
  // Every seed lies between 2049 and 4092, so bit 11 is always set and is
  // not registered.
  always_ff @(posedge stage_clk[4]) begin
    r0_q4      <= SEEDS[ma_fraction[22:14]][10:0];
    fraction_q <= ma_fraction;
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: P = floor(M x R0 / 2^12)
  // --------------------------------------------------------------------------
  // The product is split on R0 into two 24 x 6 halves. The low 6 bits of the
  // low half never carry into the kept bits, so they are not registered.
  assign significand = {1'b1, fraction_q};
  assign r0_stage5   = {1'b1, r0_q4};
  assign seed_low    = significand * r0_stage5[5:0];
  assign seed_high   = significand * r0_stage5[11:6];

  always_ff @(posedge stage_clk[5]) begin
    seed_low_q  <= 24'(seed_low >> 6);
    seed_high_q <= seed_high;
    r0_q5       <= r0_q4;
  end

  assign seed_sum = {6'd0, seed_low_q} + seed_high_q;

  always_ff @(posedge stage_clk[6]) begin
    product_q <= 24'(seed_sum >> 6);
    r0_q6     <= r0_q5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: D = 2^24 - P
  // --------------------------------------------------------------------------
  // P stays near 2^23 for every M, so D fits in 24 bits and equals the
  // 24-bit negation of P.
  always_ff @(posedge stage_clk[7]) begin
    difference_q <= -product_q;
    r0_q7        <= r0_q6;
  end

  // --------------------------------------------------------------------------
  // Stages 8 and 9: R1 = floor(R0 x D / 2^11)
  // --------------------------------------------------------------------------
  assign r0_stage8   = {1'b1, r0_q7};
  assign newton_low  = difference_q * r0_stage8[5:0];
  assign newton_high = difference_q * r0_stage8[11:6];

  always_ff @(posedge stage_clk[8]) begin
    newton_low_q  <= 24'(newton_low >> 6);
    newton_high_q <= newton_high;
  end

  // R0 x D stays under 2^35, so the sum stays under 2^29 and R1 under 2^24.
  assign newton_sum = {6'd0, newton_low_q} + newton_high_q;

  always_ff @(posedge stage_clk[9]) begin
    r1 <= 24'(newton_sum >> 5);
  end

endmodule
