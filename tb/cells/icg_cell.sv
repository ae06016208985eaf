// ============================================================================
// icg_cell.sv : simulation model of the kit clock gate
// ============================================================================

// The latch is open while the clock is low, so an enable that changes
// after the rising edge takes effect on the next pulse.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
