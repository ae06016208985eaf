// ============================================================================
// ta_tile_ctrl.sv : pipeline enable and slot busy flags
// ============================================================================

module ta_tile_ctrl
  import ta_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                pix_valid,
  input  logic                                pix_slot,

  input  logic                                merge_valid,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0]    queue_count,
  input  logic                                pop,
  input  logic                                head_unstarted,
  output logic                                queue_write,
  output logic                                advance,

  input  logic                                leave_last,
  input  logic                                leave_slot,
  output logic [1:0]                          slot_busy
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [1:0]           ingress_q;
  logic                 ingress_pop;
  logic [1:0]           ingress_after;
  logic [COUNT_BITS:0]  count_after;
  logic                 behind;
  logic                 full;
  logic [1:0][4:0]      pixels_q;

  // --------------------------------------------------------------------------
  // Ingress occupancy
  // --------------------------------------------------------------------------
  // This copies the ingress FIFO count, which pops at every enabled edge
  // while it holds a pixel. The count after the next edge already includes
  // the write that the pins show in this cycle.
  assign ingress_pop   = advance & (ingress_q != 2'd0);
  assign ingress_after = ingress_q + {1'b0, pix_valid} - {1'b0, ingress_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_q <= 2'd0;
    end else begin
      ingress_q <= ingress_after;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline enable
  // --------------------------------------------------------------------------
  // The queue is behind schedule when, after the next edge, a pixel in it
  // waits behind one that the picker has not started. A pair written on
  // consecutive edges is not behind, since the first has started when the
  // second arrives. The stall is applied only while a pixel waits in the
  // ingress FIFO, because only then does it hold back a credit. A stall
  // with an empty FIFO closes the gaps between the pixels in flight and
  // keeps the lane behind.
  //
  // The flags look at the count after the next edge because the enable is
  // registered. The queue then never holds more than QUEUE_DEPTH, which
  // must be 3 or more for pairs to pass without a stall.
  assign queue_write = advance & merge_valid;
  assign count_after = {1'b0, queue_count} + {{COUNT_BITS{1'b0}}, queue_write} - {{COUNT_BITS{1'b0}}, pop};
  assign behind      = (count_after >= (COUNT_BITS + 1)'(3)) | ((count_after == (COUNT_BITS + 1)'(2)) & head_unstarted);
  assign full        = (count_after >= (COUNT_BITS + 1)'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= ~(full | (behind & (ingress_after != 2'd0)));
    end
  end

  // --------------------------------------------------------------------------
  // Pixels of each slot inside the tile
  // --------------------------------------------------------------------------
  // A pixel counts from its ingress write until its last request leaves.
  // At most 25 are inside (2 in the ingress FIFO, 18 in the stages, 4 in
  // the queue and 1 in the request register), so 5 bits suffice.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic enter;
    logic finish;

    assign enter  = pix_valid & (pix_slot == 1'(s));
    assign finish = leave_last & (leave_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pixels_q[s] <= 5'd0;
      end else if (enter && !finish) begin
        pixels_q[s] <= pixels_q[s] + 5'd1;
      end else if (finish && !enter) begin
        pixels_q[s] <= pixels_q[s] - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s] <= 1'b0;
      end else begin
        slot_busy[s] <= (pixels_q[s] != 5'd0);
      end
    end
  end

endmodule
