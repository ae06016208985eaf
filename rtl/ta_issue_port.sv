// ============================================================================
// ta_issue_port.sv : shader issue port register and beat forward
// ============================================================================

module ta_issue_port
  import ta_pkg::*;
(
  input  logic                              clk,
  input  logic                              ctrl_rst_n,
  input  logic                              scan_en,

  input  logic                              issue_valid,
  input  logic                              port_open,
  input  logic                              issue_kind,
  input  logic                              issue_slot,
  input  logic [LANES-1:0][LANE_BITS-1:0]   issue_data,

  output logic                              port_beat,
  output logic                              port_packet,
  output logic                              port_slot,
  output logic [LANES-1:0][LANE_BITS-1:0]   port_data
);

  // 4 bits of every lane per gate, 64 flops on 64 adjacent pins
  localparam int GROUP_BITS = 4;
  localparam int GROUPS     = LANE_BITS / GROUP_BITS;

  logic              transfer;
  logic              gate_enable;

  assign transfer = issue_valid & port_open;

  // ==========================================================================
  // Item kind
  // ==========================================================================
  // port_beat is the pix_valid of every tile. port_packet moves the packet
  // into the decoder's buffer at the next edge. An item offered at the first
  // edge of a reset is registered here, and the control and tile resets
  // clear it before it has any effect.

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      port_beat   <= 1'b0;
      port_packet <= 1'b0;
    end
    else begin
      port_beat   <= transfer & ~issue_kind;
      port_packet <= transfer & issue_kind;
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================
  // The register loads in every cycle in which issue_ready is high, with or
  // without issue_valid, to keep issue_valid off the gate enables. An item
  // always stays for the cycle after its transfer, which is all the tiles
  // and the decoder need. port_open is a copy of the issue_ready register.

  assign gate_enable = port_open | ~ctrl_rst_n;

  always_ff @(posedge clk) begin
    if (port_open)
      port_slot <= issue_slot;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_port
    logic                                group_clk;
    logic [LANES-1:0][GROUP_BITS-1:0]    data_q;

    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int l = 0; l < LANES; l++)
        data_q[l] <= issue_data[l][g*GROUP_BITS +: GROUP_BITS];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign port_data[l][g*GROUP_BITS +: GROUP_BITS] = data_q[l];
    end
  end

endmodule
