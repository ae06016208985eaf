// ============================================================================
// ta_line_merge.sv : pairwise line equality of the eight taps
// ============================================================================

module ta_line_merge
  import ta_pkg::*;
(
  input  logic [7:0][LINE_BITS-1:0]  line,
  output logic [27:0]                equal
);

  // Pair (i, j) with i < j sits at bit i*(15-i)/2 + j-i-1, which orders
  // the pairs (0,1) to (0,7), then (1,2) to (1,7), up to (6,7).
  for (genvar i = 0; i < 7; i++) begin : g_row
    for (genvar j = i + 1; j < 8; j++) begin : g_column
      assign equal[i * (15 - i) / 2 + j - i - 1] = (line[i] == line[j]);
    end
  end

endmodule
