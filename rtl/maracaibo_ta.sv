// ============================================================================
// maracaibo_ta.sv : cube-array texel address generator, 16 lanes
// ============================================================================

module maracaibo_ta
  import ta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,

  input  logic                        issue_valid,
  output logic                        issue_ready,
  input  logic                        issue_kind,
  input  logic                        issue_slot,
  input  logic [LANES*LANE_BITS-1:0]  issue_data,

  output logic [3:0]                  req_valid,
  input  logic [3:0]                  req_ready,
  output logic [LANES*REQ_BITS-1:0]   req_data
);

endmodule
