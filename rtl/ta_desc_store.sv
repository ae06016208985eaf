// ============================================================================
// ta_desc_store.sv : kept descriptor fields of both slots
// ============================================================================

module ta_desc_store
  import ta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_write,
  input  logic         desc_slot,
  input  logic [2:0]   desc_word,
  input  logic [63:0]  desc_data,

  output desc_t        desc_slot0,
  output desc_t        desc_slot1
);

  localparam int KEPT_WORDS = (DESC_KEPT + 63) / 64;

  logic [1:0][DESC_KEPT-1:0]  kept;
  logic [63:0]                write_data;

  // Reset loads zeros through the open gates, so a slot that was never
  // written reads as all zeros.
  assign write_data = rst_n ? desc_data : 64'd0;

  // --------------------------------------------------------------------------
  // One gated register per slot and word
  // --------------------------------------------------------------------------
  // Word 6 keeps only its low 12 bits and word 7 is not stored.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar word = 0; word < KEPT_WORDS; word++) begin : g_word
      localparam int WIDTH = (DESC_KEPT - 64 * word < 64) ? DESC_KEPT - 64 * word : 64;

      logic              word_clk;
      logic [WIDTH-1:0]  word_q;

      ta_clock_gate u_gate (
        .clk         (clk),
        .enable      ((desc_write & (desc_slot == 1'(slot)) & (desc_word == 3'(word))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= write_data[WIDTH-1:0];
      end

      assign kept[slot][64*word +: WIDTH] = word_q;
    end
  end

  assign desc_slot0 = desc_t'(kept[0]);
  assign desc_slot1 = desc_t'(kept[1]);

endmodule
