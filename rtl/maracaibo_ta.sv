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

  localparam int QUADS = LANES / 4;

  // Reset
  logic [LANES-1:0]                  tile_rst_n;
  logic                              ctrl_rst_n;
  logic                              live;

  // Issue port
  logic                              port_open;
  logic                              port_beat;
  logic                              port_packet;
  logic                              port_slot;
  logic [LANES-1:0][LANE_BITS-1:0]   port_data;
  logic [LANES-1:0][31:0]            port_x;

  // Tile outputs
  logic [LANES-1:0]                  pix_credit;
  logic [LANES-1:0][1:0]             slot_busy;
  logic [LANES-1:0]                  tile_req_valid;
  logic [LANES-1:0][REQ_BITS-1:0]    tile_req_data;
  logic [QUADS-1:0]                  req_accept;

  // Descriptor chain, entry k feeding tile k, entry 16 returning to the
  // decoder. Tile 15's slot and data come back unused.
  logic [LANES:0]                    chain_valid;
  logic [LANES:0][2:0]               chain_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0]                    chain_slot;
  logic [LANES:0][63:0]              chain_data;
  logic [7:0]                        block_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Tile scan chains, entry k feeding tile k, entry 16 leaving the block
  logic [LANES:0][7:0]               tile_scan;

  logic                              load_busy;
  logic                              load_slot;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  ta_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_rst_n (tile_rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .live       (live)
  );

  // The block's own chains are stitched after the floorplan, so their ports
  // stand open here. The tile chains run through the row from tile 0 to 15.
  assign block_scan_in = scan_in[7:0];
  assign tile_scan[0]  = scan_in[15:8];
  assign scan_out      = {tile_scan[LANES], 8'h00};

  // ==========================================================================
  // Issue side
  // ==========================================================================

  ta_credit_ctrl u_credit_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .live        (live),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_slot  (issue_slot),
    .issue_ready (issue_ready),
    .port_open   (port_open),
    .pix_credit  (pix_credit),
    .load_busy   (load_busy),
    .load_slot   (load_slot)
  );

  ta_issue_port u_issue_port (
    .clk         (clk),
    .ctrl_rst_n  (ctrl_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .port_open   (port_open),
    .issue_kind  (issue_kind),
    .issue_slot  (issue_slot),
    .issue_data  (issue_data),
    .port_beat   (port_beat),
    .port_packet (port_packet),
    .port_slot   (port_slot),
    .port_data   (port_data)
  );

  always_comb begin
    for (int l = 0; l < LANES; l++)
      port_x[l] = port_data[l][31:0];
  end

  ta_packet_decoder u_packet_decoder (
    .clk          (clk),
    .ctrl_rst_n   (ctrl_rst_n),
    .scan_en      (scan_en),
    .port_beat    (port_beat),
    .port_packet  (port_packet),
    .port_slot    (port_slot),
    .port_x       (port_x),
    .slot_busy    (slot_busy),
    .cfg_valid    (chain_valid[0]),
    .cfg_slot     (chain_slot[0]),
    .cfg_word     (chain_word[0]),
    .cfg_data     (chain_data[0]),
    .return_valid (chain_valid[LANES]),
    .return_word  (chain_word[LANES]),
    .load_busy    (load_busy),
    .load_slot    (load_slot)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : gen_tile
    ta_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n[k]),
      .scan_en       (scan_en),
      .scan_in       (tile_scan[k]),
      .scan_out      (tile_scan[k+1]),
      .pix_valid     (port_beat),
      .pix_slot      (port_slot),
      .pix_data      (port_data[k]),
      .pix_credit    (pix_credit[k]),
      .slot_busy     (slot_busy[k]),
      .req_valid     (tile_req_valid[k]),
      .req_data      (tile_req_data[k]),
      .req_accept    (req_accept[k/4]),
      .cfg_in_valid  (chain_valid[k]),
      .cfg_in_slot   (chain_slot[k]),
      .cfg_in_word   (chain_word[k]),
      .cfg_in_data   (chain_data[k]),
      .cfg_out_valid (chain_valid[k+1]),
      .cfg_out_slot  (chain_slot[k+1]),
      .cfg_out_word  (chain_word[k+1]),
      .cfg_out_data  (chain_data[k+1])
    );
  end

  // ==========================================================================
  // Request side
  // ==========================================================================

  for (genvar q = 0; q < QUADS; q++) begin : gen_quad
    ta_quad_stage u_quad_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .ctrl_rst_n (ctrl_rst_n),
      .live       (live),
      .scan_en    (scan_en),
      .tile_valid (tile_req_valid[4*q +: 4]),
      .tile_data  (tile_req_data[4*q +: 4]),
      .accept     (req_accept[q]),
      .req_valid  (req_valid[q]),
      .req_ready  (req_ready[q]),
      .req_data   (req_data[4*q*REQ_BITS +: 4*REQ_BITS])
    );
  end

endmodule
