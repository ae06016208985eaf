// ============================================================================
// ta_pixel_queue.sv : per-lane queue of merged pixels
// ============================================================================

module ta_pixel_queue
  import ta_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          write,
  input  logic [7:0][LINE_BITS-1:0]     in_line,
  input  logic [7:0][6:0]               in_offset,
  input  logic [27:0]                   in_equal,
  input  logic [1:0][7:0]               in_frac_u,
  input  logic [1:0][7:0]               in_frac_v,
  input  logic [7:0]                    in_lod_frac,
  input  logic [3:0]                    in_tag,
  input  logic                          in_slot,

  input  logic                          pop,
  output logic [$clog2(DEPTH+1)-1:0]    count,
  output logic                          head_valid,
  output logic [7:0][LINE_BITS-1:0]     head_line,
  output logic [7:0][6:0]               head_offset,
  output logic [27:0]                   head_equal,
  output logic [1:0][7:0]               head_frac_u,
  output logic [1:0][7:0]               head_frac_v,
  output logic [7:0]                    head_lod_frac,
  output logic [3:0]                    head_tag,
  output logic                          head_slot
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [7:0][LINE_BITS-1:0]  line;
    logic [7:0][6:0]            offset;
    logic [27:0]                equal;
    logic [1:0][7:0]            frac_u;
    logic [1:0][7:0]            frac_v;
    logic [7:0]                 lod_frac;
    logic [3:0]                 tag;
    logic                       slot;
  } entry_t;

  entry_t                     in_entry;
  entry_t [DEPTH-1:0]         entry;
  entry_t                     head;
  logic [DEPTH-1:0]           entry_clk;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;

  assign in_entry.line     = in_line;
  assign in_entry.offset   = in_offset;
  assign in_entry.equal    = in_equal;
  assign in_entry.frac_u   = in_frac_u;
  assign in_entry.frac_v   = in_frac_v;
  assign in_entry.lod_frac = in_lod_frac;
  assign in_entry.tag      = in_tag;
  assign in_entry.slot     = in_slot;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == POINTER_BITS'(j))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    entry_t stored_q;

    always_ff @(posedge entry_clk[j]) begin
      stored_q <= in_entry;
    end

    assign entry[j] = stored_q;
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !write) begin
      count <= count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head          = entry[read_pointer];
  assign head_valid    = (count != COUNT_BITS'(0));
  assign head_line     = head.line;
  assign head_offset   = head.offset;
  assign head_equal    = head.equal;
  assign head_frac_u   = head.frac_u;
  assign head_frac_v   = head.frac_v;
  assign head_lod_frac = head.lod_frac;
  assign head_tag      = head.tag;
  assign head_slot     = head.slot;

endmodule
