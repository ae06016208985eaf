// ============================================================================
// ta_ingress_fifo.sv : two-entry ingress FIFO with pixel tags
// ============================================================================

module ta_ingress_fifo
  import ta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pix_valid,
  input  logic                  pix_slot,
  input  logic [LANE_BITS-1:0]  pix_data,
  output logic                  pix_credit,

  input  logic                  advance,
  output logic                  head_valid,
  output logic                  head_slot,
  output logic [3:0]            head_tag,
  output logic [LANE_BITS-1:0]  head_data
);

  logic [FIFO_DEPTH-1:0]                 full;
  logic                                  write_pointer;
  logic                                  read_pointer;
  logic [3:0]                            beat_count;
  logic                                  pop;
  logic [FIFO_DEPTH-1:0]                 entry_clk;
  logic [FIFO_DEPTH-1:0]                 entry_slot;
  logic [FIFO_DEPTH-1:0][3:0]            entry_tag;
  logic [FIFO_DEPTH-1:0][LANE_BITS-1:0]  entry_data;

  // --------------------------------------------------------------------------
  // Occupancy and pointers
  // --------------------------------------------------------------------------
  assign head_valid = full[read_pointer];
  assign pop        = advance & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full          <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      beat_count    <= 4'd0;
      pix_credit    <= 1'b0;
    end else begin
      if (pop) begin
        full[read_pointer] <= 1'b0;
        read_pointer       <= ~read_pointer;
      end
      if (pix_valid) begin
        full[write_pointer] <= 1'b1;
        write_pointer       <= ~write_pointer;
        beat_count          <= beat_count + 4'd1;
      end
      pix_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The entries are the tile's input register, so the pins drive their data
  // inputs with no mux in front.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pix_valid & (write_pointer == 1'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic                  slot_q;
    logic [3:0]            tag_q;
    logic [LANE_BITS-1:0]  data_q;

    always_ff @(posedge entry_clk[entry]) begin
      slot_q <= pix_slot;
      tag_q  <= beat_count;
      data_q <= pix_data;
    end

    assign entry_slot[entry] = slot_q;
    assign entry_tag[entry]  = tag_q;
    assign entry_data[entry] = data_q;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_slot = entry_slot[read_pointer];
  assign head_tag  = entry_tag[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
