// ============================================================================
// ta_credit_ctrl.sv : tile credit counters and issue_ready
// ============================================================================

module ta_credit_ctrl
  import ta_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctrl_rst_n,
  input  logic              live,

  input  logic              issue_valid,
  input  logic              issue_kind,
  input  logic              issue_slot,
  output logic              issue_ready,
  output logic              port_open,

  input  logic [LANES-1:0]  pix_credit,

  input  logic              load_busy,
  input  logic              load_slot
);

  logic [LANES-1:0] credit_one_q;
  logic [LANES-1:0] credit_two_q;
  logic             forward_q;
  logic             ready_q;
  logic             open_q;

  logic             transfer;
  logic             room_after_beat;
  logic             room_without_beat;
  logic             slot_blocked;
  logic             ready_next;

  assign transfer = issue_valid & open_q;

  // ==========================================================================
  // Credit counters
  // ==========================================================================
  // Each counter holds 0 to 2 credits as two flags, at least one and two,
  // so that issue_ready needs no decode. A credit is taken at the edge after
  // a beat's transfer, when the tile writes it, and given back at the edge
  // after a pix_credit pulse. The counters stop at 2, so a pulse left over
  // from before a reset adds nothing. A beat is forwarded only while every
  // counter holds a credit.

  // Own copy of the port's beat flag, kept off the tiles' pix_valid net
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n)
      forward_q <= 1'b0;
    else
      forward_q <= transfer & ~issue_kind;
  end

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      credit_one_q <= '1;
      credit_two_q <= '1;
    end
    else if (forward_q) begin
      credit_one_q <= credit_two_q | pix_credit;
      credit_two_q <= credit_two_q & pix_credit;
    end
    else begin
      credit_one_q <= credit_one_q | pix_credit;
      credit_two_q <= credit_two_q | (credit_one_q & pix_credit);
    end
  end

  // ==========================================================================
  // Ready for the next cycle
  // ==========================================================================
  // Credits returned in this cycle count at once, which closes the refill
  // loop in 3 cycles. A credit that may return next cycle is not counted.
  // Both credit trees are built with and without this cycle's forward, and
  // forward_q picks one after the trees. Only the final select then waits
  // for issue_valid, issue_kind and issue_slot.

  // A full counter means an empty ingress FIFO, so its tile has no credit
  // to return. Two beats on consecutive edges therefore never leave room
  // for a third, and room_after_beat is low whenever forward_q is high.
  always_ff @(posedge clk) begin
    if (ctrl_rst_n)
      assert ((credit_two_q & pix_credit) == '0);
  end

  assign room_after_beat   = ~forward_q & &(credit_two_q | (credit_one_q & pix_credit));
  assign room_without_beat = forward_q ? &(credit_two_q | pix_credit) : &(credit_one_q | pix_credit);
  assign slot_blocked      = load_busy & (issue_slot == load_slot);

  // Once a packet is taken, and after every transfer during a load, the next
  // item is unknown and may need the slot being loaded, so ready falls.
  always_comb begin
    if (transfer)
      ready_next = ~issue_kind & ~load_busy & room_after_beat;
    else if (issue_valid && issue_kind)
      ready_next = ~load_busy;
    else if (issue_valid)
      ready_next = room_without_beat & ~slot_blocked;
    else
      ready_next = room_without_beat & ~load_busy;
  end

  // ready_q drives the pin and nothing else, to keep that output path short.
  // open_q is the same register for the port register and the logic here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q  <= 1'b0;
    end
    else begin
      ready_q <= live & ready_next;
      open_q  <= live & ready_next;
    end
  end

  assign issue_ready = ready_q;
  assign port_open   = open_q;

endmodule
