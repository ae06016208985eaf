// ============================================================================
// ta_reset_ctrl.sv : reset pipeline for the tiles and block control
// ============================================================================

module ta_reset_ctrl
  import ta_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic [LANES-1:0]  tile_rst_n,
  output logic              ctrl_rst_n,
  output logic              live
);

  logic first_q;
  logic second_q;
  logic ctrl_q;
  logic live_q;

  // Two stages at the north edge. Each stage except the tile copies also
  // takes the pin, so that every stage falls at the first low edge and a
  // one-cycle pulse still runs the whole pipeline.
  always_ff @(posedge clk) begin
    first_q  <= rst_n;
    second_q <= rst_n & first_q;
  end

  // Tile reset pins
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++)
      tile_rst_n[k] <= second_q;
  end

  // Block control, released with the tiles' last reset edge
  always_ff @(posedge clk) begin
    ctrl_q <= rst_n & second_q;
  end

  // Tile outputs are trusted one cycle after the control leaves reset
  always_ff @(posedge clk) begin
    live_q <= rst_n & ctrl_q;
  end

  assign ctrl_rst_n = ctrl_q;
  assign live       = live_q;

endmodule
