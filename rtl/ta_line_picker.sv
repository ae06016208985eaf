// ============================================================================
// ta_line_picker.sv : next line of the head pixel and request register
// ============================================================================

module ta_line_picker
  import ta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          head_valid,
  input  logic [7:0][LINE_BITS-1:0]     head_line,
  input  logic [7:0][6:0]               head_offset,
  input  logic [27:0]                   head_equal,
  input  logic [1:0][7:0]               head_frac_u,
  input  logic [1:0][7:0]               head_frac_v,
  input  logic [7:0]                    head_lod_frac,
  input  logic [3:0]                    head_tag,
  input  logic                          head_slot,
  output logic                          pop,
  output logic                          head_unstarted,

  input  logic                          req_accept,
  output logic                          req_valid,
  output logic [REQ_BITS-1:0]           req_data,
  output logic                          leave_last,
  output logic                          leave_slot
);

  logic                   request_clk;
  logic [7:0]             remaining_q;
  logic                   slot_q;

  logic [7:0]             opening;
  logic [7:0][7:0]        same_as;
  logic [7:0]             same_line;
  logic [7:0]             tap_map;
  logic [7:0]             left;
  logic                   last;
  logic [LINE_BITS-1:0]   open_line;
  logic [6:0]             open_offset;
  logic                   open_mip;
  logic                   load;

  // --------------------------------------------------------------------------
  // Opening tap and its line
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_open
    if (i == 0) begin : g_first
      assign opening[i] = remaining_q[i];
    end else begin : g_rest
      assign opening[i] = remaining_q[i] & ~|remaining_q[i-1:0];
    end

    for (genvar j = 0; j < 8; j++) begin : g_pair
      if (i == j) begin : g_self
        assign same_as[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign same_as[i][j] = head_equal[i * (15 - i) / 2 + j - i - 1];
      end else begin : g_lower
        assign same_as[i][j] = head_equal[j * (15 - j) / 2 + i - j - 1];
      end
    end
  end

  always_comb begin
    same_line   = '0;
    open_line   = '0;
    open_offset = '0;
    for (int i = 0; i < 8; i++) begin
      same_line   = same_line | ({8{opening[i]}} & same_as[i]);
      open_line   = open_line | ({LINE_BITS{opening[i]}} & head_line[i]);
      open_offset = open_offset | ({7{opening[i]}} & head_offset[i]);
    end
  end

  assign tap_map  = remaining_q & same_line;
  assign left     = remaining_q & ~tap_map;
  assign last     = (left == 8'd0);
  assign open_mip = |opening[7:4];

  // --------------------------------------------------------------------------
  // Picker state
  // --------------------------------------------------------------------------
  assign load = head_valid & (~req_valid | req_accept);
  assign pop  = load & last;

  // After this edge the head has issued nothing yet: either the next pixel
  // moves up, or the picker is held before its first request.
  assign head_unstarted = pop | (~load & (remaining_q == 8'hff));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 8'hff;
    end else if (load) begin
      remaining_q <= last ? 8'hff : left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= head_valid | (req_valid & ~req_accept);
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  ta_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_data <= {open_line,
                 tap_map,
                 head_frac_u[open_mip],
                 head_frac_v[open_mip],
                 head_lod_frac,
                 open_offset,
                 head_tag,
                 open_mip,
                 last};
    slot_q   <= head_slot;
  end

  assign leave_last = req_valid & req_accept & req_data[0];
  assign leave_slot = slot_q;

endmodule
