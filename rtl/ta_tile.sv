// ============================================================================
// ta_tile.sv : one lane of the texel address generator
// ============================================================================

module ta_tile
  import ta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  pix_valid,
  input  logic                  pix_slot,
  input  logic [LANE_BITS-1:0]  pix_data,
  output logic                  pix_credit,
  output logic [1:0]            slot_busy,

  output logic                  req_valid,
  output logic [REQ_BITS-1:0]   req_data,
  input  logic                  req_accept,

  input  logic                  cfg_in_valid,
  input  logic                  cfg_in_slot,
  input  logic [2:0]            cfg_in_word,
  input  logic [63:0]           cfg_in_data,
  output logic                  cfg_out_valid,
  output logic                  cfg_out_slot,
  output logic [2:0]            cfg_out_word,
  output logic [63:0]           cfg_out_data
);

endmodule
