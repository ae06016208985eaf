// ============================================================================
// ta_quad_stage.sv : main and skid request registers of one quad
// ============================================================================

module ta_quad_stage
  import ta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ctrl_rst_n,
  input  logic                        live,
  input  logic                        scan_en,

  input  logic [3:0]                  tile_valid,
  input  logic [3:0][REQ_BITS-1:0]    tile_data,
  output logic                        accept,

  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [3:0][REQ_BITS-1:0]    req_data
);

  // 10 bits of each of the quad's lanes per gate
  localparam int GROUP_BITS = 10;
  localparam int GROUPS     = REQ_BITS / GROUP_BITS;
  localparam int MAP_LSB    = 37;

  logic                       valid_q;
  logic                       skid_empty_q;

  logic                       any_arriving;
  logic                       skid_empty_next;
  logic [3:0][REQ_BITS-1:0]   incoming;
  logic                       main_enable;
  logic                       skid_enable;

  // ==========================================================================
  // Arriving requests
  // ==========================================================================
  // A request moves at every edge at which its tile's req_valid and accept
  // are high. A lane without one gets a zero tap map, which also marks the
  // lane empty in the main and skid registers.

  assign any_arriving = |tile_valid;

  always_comb begin
    incoming = tile_data;
    for (int l = 0; l < 4; l++)
      incoming[l][MAP_LSB +: TAPS] = tile_data[l][MAP_LSB +: TAPS] & {TAPS{tile_valid[l]}};
  end

  // ==========================================================================
  // Main and skid registers
  // ==========================================================================
  // The main register loads when it is empty or the cache takes it, from the
  // skid while that holds a quad, else from the tiles. The skid loads only
  // when the main register is held and the skid is empty.

  assign main_enable = ~valid_q | req_ready | ~ctrl_rst_n;
  assign skid_enable = (skid_empty_q & valid_q & ~req_ready) | ~ctrl_rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                         main_clk;
    logic                         skid_clk;
    logic                         skid_full_q;
    logic [3:0][GROUP_BITS-1:0]   main_q;
    logic [3:0][GROUP_BITS-1:0]   skid_q;

    // Select copy of the skid flag, placed with the group's 40 flops
    always_ff @(posedge clk) begin
      if (!ctrl_rst_n)
        skid_full_q <= 1'b0;
      else
        skid_full_q <= ~skid_empty_next;
    end

    ta_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_enable),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    ta_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      for (int l = 0; l < 4; l++)
        main_q[l] <= skid_full_q ? skid_q[l] : incoming[l][g*GROUP_BITS +: GROUP_BITS];
    end

    always_ff @(posedge skid_clk) begin
      for (int l = 0; l < 4; l++)
        skid_q[l] <= incoming[l][g*GROUP_BITS +: GROUP_BITS];
    end

    for (genvar l = 0; l < 4; l++) begin : gen_lane
      assign req_data[l][g*GROUP_BITS +: GROUP_BITS] = main_q[l];
    end
  end

  // ==========================================================================
  // Handshake flags
  // ==========================================================================
  // accept is the skid-empty flop itself, with no logic after it, because
  // the tiles use it unregistered on the same edge as this stage. The main
  // register selects take complementary copies of it, one per gate group,
  // to keep their 320 loads off the tiles' accept net.

  assign skid_empty_next = ~valid_q | req_ready | (skid_empty_q & ~any_arriving);

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      skid_empty_q <= 1'b1;
    else
      skid_empty_q <= skid_empty_next;
  end

  // Requests that arrive while live is low are dropped here, which covers
  // both the stale skid and the tiles' last cycles in reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= live & ((valid_q & ~req_ready) | ~skid_empty_q | any_arriving);
  end

  assign accept    = skid_empty_q;
  assign req_valid = valid_q;

endmodule
