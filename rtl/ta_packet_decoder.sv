// ============================================================================
// ta_packet_decoder.sv : descriptor buffer and configuration chain driver
// ============================================================================

module ta_packet_decoder
  import ta_pkg::*;
(
  input  logic                        clk,
  input  logic                        ctrl_rst_n,
  input  logic                        scan_en,

  input  logic                        port_beat,
  input  logic                        port_packet,
  input  logic                        port_slot,
  input  logic [LANES-1:0][31:0]      port_x,

  input  logic [LANES-1:0][1:0]       slot_busy,

  output logic                        cfg_valid,
  output logic                        cfg_slot,
  output logic [2:0]                  cfg_word,
  output logic [63:0]                 cfg_data,
  input  logic                        return_valid,
  input  logic [2:0]                  return_word,

  output logic                        load_busy,
  output logic                        load_slot
);

  // 4 bits of every lane's x field per gate
  localparam int GROUP_BITS = 4;
  localparam int GROUPS     = 32 / GROUP_BITS;

  // A beat forwarded in cycle c sets its tile's slot_busy from edge c + 2,
  // which busy_q shows from c + 3. The settle count keeps the slot from
  // looking quiet until cycle c + 4, one cycle later than needed.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SEND,
    DRAIN
  } state_t;

  state_t                              state_q;
  logic [2:0]                          word_q;
  logic                                load_slot_q;
  logic [1:0][1:0]                     settle_q;
  logic [1:0]                          busy_q;
  logic                                last_back_q;
  logic [CHAIN_WORDS-1:0][63:0]        buffer;

  logic [1:0]                          any_busy;
  logic                                quiet;
  logic                                send;
  logic                                buffer_enable;

  // ==========================================================================
  // Descriptor buffer
  // ==========================================================================
  // Lane l's x field holds descriptor bits [32l+31:32l].

  assign buffer_enable = port_packet | ~ctrl_rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_buffer
    logic                                buffer_clk;
    logic [LANES-1:0][GROUP_BITS-1:0]    bits_q;

    ta_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_enable),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int l = 0; l < LANES; l++)
        bits_q[l] <= port_x[l][g*GROUP_BITS +: GROUP_BITS];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign buffer[l/2][32*(l%2) + g*GROUP_BITS +: GROUP_BITS] = bits_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (port_packet)
      load_slot_q <= port_slot;
  end

  // ==========================================================================
  // Slot activity
  // ==========================================================================

  always_comb begin
    any_busy = '0;
    for (int k = 0; k < LANES; k++)
      any_busy = any_busy | slot_busy[k];
  end

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      busy_q <= '0;
    else
      busy_q <= any_busy;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!ctrl_rst_n)
        settle_q[s] <= '0;
      else if (port_beat && port_slot == s[0])
        settle_q[s] <= SETTLE_CYCLES;
      else if (settle_q[s] != '0)
        settle_q[s] <= settle_q[s] - 2'd1;
    end
  end

  assign quiet = (settle_q[load_slot_q] == '0) & ~busy_q[load_slot_q];

  // ==========================================================================
  // Load sequence
  // ==========================================================================
  // Words leave in 8 consecutive cycles from the first quiet cycle in WAIT.
  // word_q points at the next word and wraps to 0 after word 7.

  assign send = ((state_q == WAIT) & quiet) | (state_q == SEND);

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      state_q <= IDLE;
    end
    else begin
      case (state_q)
        IDLE:
          if (port_packet)
            state_q <= WAIT;
        WAIT:
          if (quiet)
            state_q <= SEND;
        SEND:
          if (word_q == 3'd7)
            state_q <= DRAIN;
        DRAIN:
          if (last_back_q)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      word_q <= '0;
    else if (send)
      word_q <= word_q + 3'd1;
  end

  // Chain driver into tile 0. Slot, word and data load in every cycle, and
  // only cfg_valid marks the words sent.
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= send;
  end

  always_ff @(posedge clk) begin
    cfg_slot <= load_slot_q;
    cfg_word <= word_q;
    cfg_data <= buffer[word_q];
  end

  // Word 7 back from tile 15 frees the buffer
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      last_back_q <= 1'b0;
    else
      last_back_q <= return_valid & (return_word == 3'd7);
  end

  // ==========================================================================
  // Load status for issue_ready
  // ==========================================================================
  // load_busy tells whether a load will still be pending after the next
  // edge. A packet still in the port register counts as pending.

  assign load_busy = port_packet | ((state_q != IDLE) & ~((state_q == DRAIN) & last_back_q));
  assign load_slot = port_packet ? port_slot : load_slot_q;

endmodule
