// ============================================================================
// maracaibo_ta_tb.sv : self-checking testbench of the block
// ============================================================================

module maracaibo_ta_tb;

  import ta_model_pkg::*;
  import ta_bench_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int LANES          = 16;
  localparam int QUADS          = 4;
  localparam int REQ_BITS       = 80;
  localparam int ISSUE_BITS     = LANES * LANE_BITS;

  localparam int IDLE_LATENCY   = 22;
  localparam int LATENCY_BOUND  = 24;
  localparam int SETTLE_CYCLES  = 64;
  localparam int READY_AFTER    = 4;

  // With the tiles idle, a beat offered right after a packet is accepted
  // this many cycles after it, for the loaded slot and for the other one.
  localparam int LOAD_WAIT      = 28;
  localparam int OTHER_WAIT     = 2;

  // A load passes eight words through sixteen tile registers, so it lasts
  // at least 24 cycles. The first 20 after a packet are surely inside it.
  localparam int LOAD_SHORTEST  = 20;

  localparam int MAX_BEATS      = 4096;
  localparam int MAX_CYCLES     = 16000;
  localparam int STUCK_CYCLES   = 1500;
  localparam int SHOWN_ERRORS   = 25;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;

  localparam int RECIPE_NONE    = 0;
  localparam int RECIPE_LEVEL   = 1;
  localparam int RECIPE_ALIKE   = 2;
  localparam int RECIPE_BEHIND  = 3;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  real   period_ns = 0.8889;
  int    seed      = 1;
  string test_name = "workload";
  bit    trace     = 1'b0;

  logic                       clk         = 1'b0;
  logic                       rst_n       = 1'b0;
  logic                       scan_en     = 1'b0;
  logic [15:0]                scan_in     = '0;
  wire  [15:0]                scan_out;
  logic                       issue_valid = 1'b0;
  wire                        issue_ready;
  logic                       issue_kind  = 1'b0;
  logic                       issue_slot  = 1'b0;
  logic [ISSUE_BITS-1:0]      issue_data  = '0;
  wire  [QUADS-1:0]           req_valid;
  logic [QUADS-1:0]           req_ready   = '0;
  wire  [LANES*REQ_BITS-1:0]  req_data;

  maracaibo_ta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .issue_valid (issue_valid),
    .issue_ready (issue_ready),
    .issue_kind  (issue_kind),
    .issue_slot  (issue_slot),
    .issue_data  (issue_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data)
  );

  // The high phase is rounded to the picosecond so that the period stays
  // exact to the timescale's precision.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    real watchdog_ns;
    watchdog_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", watchdog_ns));
    #(watchdog_ns * real'(MAX_CYCLES + 100));
    $display("BENCH FAIL watchdog: simulation time ran out");
    $finish;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    logic [REQ_BITS-1:0] request;
    int                  beat;
    int                  index;
    int                  count;
    bit                  wide;
  } expect_t;

  typedef struct {
    bit                    kind;
    bit                    slot;
    logic [ISSUE_BITS-1:0] data;
    bit                    must_meet;
    bit                    follow;
    bit                    alike;
    int                    recipe;
    int                    value;
    logic [DESC_BITS-1:0]  desc;
    int                    mark;
  } item_t;

  int      now            = 0;
  int      errors         = 0;

  // source and its controls
  item_t   source [$];
  item_t   reset_swap [$];
  bit      offering       = 1'b0;
  int      offer_wait     = 0;
  int      gap_percent    = 0;
  int      ready_mode     = READY_HIGH;
  int      ready_percent  = 100;
  int      stall_from [QUADS];
  int      stall_to   [QUADS];
  int      reset_hold     = 0;
  bit      reset_armed    = 1'b0;
  int      reset_after    = 0;
  int      reset_length   = 0;
  bit      reset_on_ready = 1'b0;

  // values driven in the last cycle and outputs seen after the last edge
  bit                        drv_rst_n       = 1'b0;
  bit                        drv_issue_valid = 1'b0;
  logic [QUADS-1:0]          drv_req_ready   = '0;
  bit                        seen_issue_ready = 1'b0;
  logic [QUADS-1:0]          seen_req_valid   = '0;
  logic [LANES*REQ_BITS-1:0] seen_req_data    = '0;

  // reset tracking
  bit      in_reset       = 1'b0;
  int      reset_edge     = -1;
  int      release_edge   = -1;
  int      first_accept   = -1;
  int      resets_seen    = 0;
  int      discarded      = 0;

  // scoreboard
  logic [DESC_BITS-1:0] desc_store [2];
  expect_t lane_queue [LANES][$];
  bit      head_shown     [LANES];
  int      last_leave     [LANES];
  int      last_low       [QUADS];
  int      beats_since_reset = 0;
  int      beat_total     = 0;
  int      wide_pending   = 0;
  int      last_disturb   = -100000;
  int      load_edge      = -100000;
  bit      load_slot      = 1'b0;
  int      mark_edge [int];
  int      mark_beat [int];

  // beat records
  int      beat_accept  [MAX_BEATS];
  int      beat_pending [MAX_BEATS];
  int      beat_latest  [MAX_BEATS];
  bit      beat_idle    [MAX_BEATS];
  bit      beat_settled [MAX_BEATS];
  bit      beat_ready   [MAX_BEATS];
  bit      beat_lane_idle  [MAX_BEATS][LANES];
  bit      beat_quad_ready [MAX_BEATS][QUADS];
  bit      beat_strict  [MAX_BEATS];
  bit      beat_follow  [MAX_BEATS];
  bit      beat_alike   [MAX_BEATS];
  int      beat_earliest [MAX_BEATS];
  int      beat_last_leave [MAX_BEATS];
  int      open_beats [$];

  // figures
  int      latency_max      = -1;
  int      latency_settled  = -1;
  int      beats_timed      = 0;
  int      beats_bounded    = 0;
  int      beats_from_idle  = 0;
  int      latency_count [64];
  int      lanes_from_idle  = 0;
  int      requests_checked = 0;

  // generator descriptors, as the block will hold them when a beat arrives
  logic [DESC_BITS-1:0] plan_desc [2];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("BENCH FAIL edge %0d: %s", now, message);
  endfunction

  function automatic string show_request(logic [REQ_BITS-1:0] request);
    return $sformatf("line %h map %b u %h v %h lod %h offset %h tag %0d mip %0d last %0d",
                     request[79:45], request[44:37], request[36:29], request[28:21],
                     request[20:13], request[12:6], request[5:2], request[1], request[0]);
  endfunction

  function automatic void finish_bench();
    string spread;
    spread = "";
    for (int cycles = 0; cycles < 64; cycles++)
      if (latency_count[cycles] > 0)
        spread = {spread, $sformatf(" %0d:%0d", cycles, latency_count[cycles])};
    $display("requests checked %0d, beats timed %0d (from idle %0d, bounded %0d), lanes from idle %0d, largest latency %0d",
             requests_checked, beats_timed, beats_from_idle, beats_bounded, lanes_from_idle, latency_max);
    $display("first-request latency (cycles:beats)%s", spread);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Items
  // ==========================================================================
  function automatic item_t packet_item(bit slot, logic [DESC_BITS-1:0] desc);
    item_t item;
    item           = '{default: 0};
    item.kind      = 1'b1;
    item.slot      = slot;
    for (int word = 0; word < ISSUE_BITS / 32; word++)
      item.data[32*word +: 32] = $urandom;
    for (int lane = 0; lane < LANES; lane++)
      item.data[LANE_BITS*lane +: 32] = desc[32*lane +: 32];
    return item;
  endfunction

  function automatic item_t empty_beat(bit slot);
    item_t item;
    item      = '{default: 0};
    item.kind = 1'b0;
    item.slot = slot;
    return item;
  endfunction

  function automatic item_t narrow_beat_for(bit slot, logic [DESC_BITS-1:0] desc);
    item_t item;
    item = empty_beat(slot);
    for (int lane = 0; lane < LANES; lane++)
      item.data[LANE_BITS*lane +: LANE_BITS] = narrow_lane(desc);
    return item;
  endfunction

  function automatic item_t lines_beat_for(bit slot, logic [DESC_BITS-1:0] desc, int low, int high);
    item_t item;
    item = empty_beat(slot);
    for (int lane = 0; lane < LANES; lane++)
      item.data[LANE_BITS*lane +: LANE_BITS] =
        lane_with_lines(desc, low + rand_below(high - low + 1));
    return item;
  endfunction

  function automatic item_t random_beat_for(bit slot, logic [DESC_BITS-1:0] desc);
    item_t item;
    item = empty_beat(slot);
    for (int lane = 0; lane < LANES; lane++) begin
      case (rand_below(4))
        0:       item.data[LANE_BITS*lane +: LANE_BITS] = interior_lane(desc);
        1:       item.data[LANE_BITS*lane +: LANE_BITS] = edge_lane(desc, rand_below(4));
        default: item.data[LANE_BITS*lane +: LANE_BITS] = random_component_lane();
      endcase
    end
    return item;
  endfunction

  function automatic item_t narrow_beat(bit slot);
    return narrow_beat_for(slot, plan_desc[slot]);
  endfunction

  function automatic item_t lines_beat(bit slot, int low, int high);
    return lines_beat_for(slot, plan_desc[slot], low, high);
  endfunction

  function automatic item_t random_beat(bit slot);
    return random_beat_for(slot, plan_desc[slot]);
  endfunction

  // Beats of these recipes are built when they are first offered, in one
  // place, so that their generators and model calls are compiled once.
  function automatic item_t recipe_beat(int recipe, bit slot, int value);
    item_t item;
    item        = empty_beat(slot);
    item.recipe = recipe;
    item.value  = value;
    item.desc   = plan_desc[slot];
    item.alike  = recipe == RECIPE_ALIKE;
    return item;
  endfunction

  // A level beat gives lane l LOD level (l + value) mod 16, so that a
  // descriptor with last_mip 15 has every word in use across the lanes. An
  // alike beat carries one pixel of the given line count in every lane. A
  // behind beat gives lane "value" six to eight lines and the others one or
  // two.
  function automatic item_t build_beat(item_t item);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANE_BITS-1:0] lane_data;
      int                   lines;
      if (item.recipe == RECIPE_LEVEL) begin
        lane_data = make_lane(face_direction(rand_below(6), rand_range(-0.95, 0.95),
                                             rand_range(-0.95, 0.95), rand_scale()),
                              layer_index(item.desc), {4'((lane + item.value) % 16), 8'($urandom)});
      end else if (item.recipe == RECIPE_ALIKE && lane > 0) begin
        lane_data = item.data[0 +: LANE_BITS];
      end else begin
        if (item.recipe == RECIPE_ALIKE)
          lines = item.value;
        else if (lane == item.value)
          lines = 6 + rand_below(3);
        else
          lines = 1 + rand_below(2);
        lane_data = lane_with_lines(item.desc, lines);
      end
      item.data[LANE_BITS*lane +: LANE_BITS] = lane_data;
    end
    item.recipe = RECIPE_NONE;
    return item;
  endfunction

  function automatic logic [DESC_BITS-1:0] deep_desc();
    return make_desc(rand_below(16), 15, rand_below(8), rand_below(2048));
  endfunction

  function automatic void push(item_t item);
    source.push_back(item);
  endfunction

  function automatic void load(bit slot, logic [DESC_BITS-1:0] desc);
    plan_desc[slot] = desc;
    push(packet_item(slot, desc));
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic int pending_requests();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += lane_queue[lane].size();
    return total;
  endfunction

  function automatic void discard_state();
    discarded = pending_requests();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      head_shown[lane] = 1'b0;
      last_leave[lane] = -100000;
    end
    desc_store[0]     = '0;
    desc_store[1]     = '0;
    beats_since_reset = 0;
    wide_pending      = 0;
    load_edge         = -100000;
    first_accept      = -1;
    open_beats.delete();
  endfunction

  function automatic void accept_item(item_t item);
    ta_model_result_t result;
    logic [DESC_BITS-1:0] desc;
    logic [3:0] tag;
    int   beat;
    bit   idle;

    if (item.mark != 0)
      mark_edge[item.mark] = now;
    if (first_accept < 0)
      first_accept = now;

    // packet
    if (item.kind) begin
      if (now - load_edge <= LOAD_SHORTEST)
        fail($sformatf("packet accepted %0d cycles after the packet of edge %0d, while it is loading",
                       now - load_edge, load_edge));
      for (int lane = 0; lane < LANES; lane++)
        desc[32*lane +: 32] = item.data[LANE_BITS*lane +: 32];
      desc_store[item.slot] = desc;
      load_edge = now;
      load_slot = item.slot;
      return;
    end

    // beat
    if (now - load_edge <= LOAD_SHORTEST && item.slot == load_slot)
      fail($sformatf("beat for slot %0d accepted %0d cycles into the load of that slot",
                     item.slot, now - load_edge));
    if (beat_total >= MAX_BEATS) begin
      fail("more beats than the bench can record");
      return;
    end
    idle = pending_requests() == 0;
    tag  = 4'(beats_since_reset);
    beats_since_reset++;
    beat = beat_total;
    beat_total++;
    beat_accept[beat]  = now;
    beat_pending[beat] = LANES;
    beat_latest[beat]  = -1;
    beat_idle[beat]    = idle;
    beat_settled[beat] = now - last_disturb >= SETTLE_CYCLES;
    beat_ready[beat]   = 1'b1;
    for (int quad = 0; quad < QUADS; quad++)
      beat_quad_ready[beat][quad] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      beat_lane_idle[beat][lane] = lane_queue[lane].size() == 0;
    beat_strict[beat]  = item.must_meet;
    beat_follow[beat]  = item.follow;
    beat_alike[beat]   = item.alike;
    beat_earliest[beat]   = -1;
    beat_last_leave[beat] = -1;
    if (item.mark != 0)
      mark_beat[item.mark] = beat;
    open_beats.push_back(beat);

    for (int lane = 0; lane < LANES; lane++) begin
      expect_t entry;
      bit      wide;
      result = model_pixel(desc_store[item.slot], item.data[LANE_BITS*lane +: LANE_BITS], tag);
      wide = !is_narrow(result);
      if (wide)
        wide_pending++;
      for (int index = 0; index < int'(result.count); index++) begin
        entry.request = result.req[index];
        entry.beat    = beat;
        entry.index   = index;
        entry.count   = int'(result.count);
        entry.wide    = wide;
        lane_queue[lane].push_back(entry);
      end
    end
  endfunction

  function automatic void finish_beat(int beat);
    int latency;
    latency = beat_latest[beat] - beat_accept[beat];
    beats_timed++;
    latency_count[latency < 63 ? latency : 63]++;
    if (beat_idle[beat])
      beats_from_idle++;
    if (latency > latency_max)
      latency_max = latency;
    if (beat_settled[beat] && beat_ready[beat]) begin
      beats_bounded++;
      if (latency > latency_settled)
        latency_settled = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("beat of edge %0d took %0d cycles to its first requests in a settled stream",
                       beat_accept[beat], latency));
    end
    if (beat_alike[beat] && beat_earliest[beat] != beat_latest[beat])
      fail($sformatf("beat of edge %0d with the same pixel in every lane showed its first requests from edge %0d to %0d",
                     beat_accept[beat], beat_earliest[beat], beat_latest[beat]));
    if (beat_strict[beat] && latency > LATENCY_BOUND)
      fail($sformatf("beat of edge %0d behind a load took %0d cycles to its first requests",
                     beat_accept[beat], latency));
    foreach (open_beats[i])
      if (open_beats[i] == beat) begin
        open_beats.delete(i);
        break;
      end
  endfunction

  function automatic void first_showing(int lane, expect_t head);
    int quad;
    int beat;
    int accept;
    int expected;
    quad = lane / 4;

    // later requests of a pixel follow in the next cycle
    if (head.index > 0) begin
      if (last_low[quad] < last_leave[lane] - 3 && now != last_leave[lane])
        fail($sformatf("lane %0d request %0d of beat %0d shown %0d cycles after the previous one left",
                       lane, head.index, head.beat, now - last_leave[lane]));
      return;
    end

    // first request of a pixel
    beat   = head.beat;
    accept = beat_accept[beat];
    if (now < accept + IDLE_LATENCY)
      fail($sformatf("lane %0d first request of beat %0d shown at %0d cycles, before %0d",
                     lane, beat, now - accept, IDLE_LATENCY));
    // A lane whose own tile was idle and whose quad stayed ready is held to
    // the idle latency, whatever the other lanes do, because the lanes and
    // quads are independent.
    if (beat_lane_idle[beat][lane] && beat_quad_ready[beat][quad])
      lanes_from_idle++;
    if (beat_lane_idle[beat][lane] && beat_quad_ready[beat][quad] && now != accept + IDLE_LATENCY)
      fail($sformatf("lane %0d first request of beat %0d from an idle tile shown at %0d cycles, not %0d",
                     lane, beat, now - accept, IDLE_LATENCY));
    if (beat_follow[beat] && beat_ready[beat]) begin
      expected = accept + IDLE_LATENCY;
      if (last_leave[lane] > expected)
        expected = last_leave[lane];
      if (now != expected)
        fail($sformatf("lane %0d first request of beat %0d shown at %0d cycles, expected %0d behind the previous pixel",
                       lane, beat, now - accept, expected - accept));
    end
    if (now > beat_latest[beat])
      beat_latest[beat] = now;
    if (beat_earliest[beat] < 0 || now < beat_earliest[beat])
      beat_earliest[beat] = now;
    beat_pending[beat]--;
    if (beat_pending[beat] == 0)
      finish_beat(beat);
  endfunction

  function automatic void retire(int lane);
    expect_t head;
    if (lane_queue[lane].size() == 0)
      return;
    head = lane_queue[lane].pop_front();
    requests_checked++;
    head_shown[lane] = 1'b0;
    last_leave[lane] = now;
    beat_last_leave[head.beat] = now;
    if (head.wide && head.index == head.count - 1)
      wide_pending--;
  endfunction

  // ==========================================================================
  // Monitor, run at the falling edge after edge "now"
  // ==========================================================================
  function automatic void monitor();
    bit               sampled_rst;
    bit               issue_move;
    logic [QUADS-1:0] req_move;
    item_t            item;

    // reset
    sampled_rst = drv_rst_n;
    if (!sampled_rst) begin
      if (!in_reset) begin
        in_reset   = 1'b1;
        reset_edge = now;
        resets_seen++;
        discard_state();
      end
    end else if (in_reset) begin
      in_reset     = 1'b0;
      release_edge = now;
    end

    issue_move = sampled_rst && drv_issue_valid && seen_issue_ready;
    req_move   = sampled_rst ? (seen_req_valid & drv_req_ready) : '0;

    // disturbances of the latency bound
    if (sampled_rst) begin
      for (int quad = 0; quad < QUADS; quad++)
        if (!drv_req_ready[quad]) begin
          last_low[quad] = now;
          last_disturb   = now;
          foreach (open_beats[i]) begin
            beat_ready[open_beats[i]] = 1'b0;
            beat_quad_ready[open_beats[i]][quad] = 1'b0;
          end
        end
    end else begin
      for (int quad = 0; quad < QUADS; quad++)
        last_low[quad] = now;
    end
    // A pixel with more than one line per mip counts as a disturbance until
    // its last request leaves, the latest moment that the bound can mean.
    if (wide_pending > 0)
      last_disturb = now;

    // request transfers
    for (int quad = 0; quad < QUADS; quad++)
      if (req_move[quad])
        for (int lane = 4 * quad; lane < 4 * quad + 4; lane++)
          if (seen_req_data[REQ_BITS*lane + 37 +: 8] != 8'b0)
            retire(lane);

    // issue transfer
    if (issue_move) begin
      item = source.pop_front();
      accept_item(item);
      offering   = 1'b0;
      offer_wait = 0;
    end else if (drv_issue_valid) begin
      offer_wait++;
      if (offer_wait > STUCK_CYCLES) begin
        fail($sformatf("item offered for %0d cycles without a transfer", offer_wait));
        finish_bench();
      end
    end

    check_outputs(sampled_rst, issue_move);

    if (trace)
      $display("edge %0d rst %0d issue %0d%0d%s kind %0d slot %0d ready %0d | req_ready %b req_valid %b -> %b",
               now, sampled_rst, drv_issue_valid, seen_issue_ready, issue_move ? " moved" : "",
               issue_kind, issue_slot, issue_ready, drv_req_ready, seen_req_valid, req_valid);

    seen_issue_ready = issue_ready;
    seen_req_valid   = req_valid;
    seen_req_data    = req_data;
  endfunction

  function automatic void check_outputs(bit sampled_rst, bit issue_move);
    int since;

    // reset
    if (!sampled_rst) begin
      if (issue_ready !== 1'b0)
        fail("issue_ready high after an edge with rst_n low");
      if (req_valid !== 4'b0)
        fail($sformatf("req_valid %b after an edge with rst_n low", req_valid));
      return;
    end
    if (release_edge >= 0) begin
      since = now - release_edge;
      if (since < READY_AFTER && issue_ready !== 1'b0)
        fail($sformatf("issue_ready high %0d edges after reset ended", since));
      if (since == READY_AFTER && issue_ready !== 1'b1)
        fail($sformatf("issue_ready not high %0d edges after reset ended", since));
    end

    // issue port during a load
    if (now - load_edge <= LOAD_SHORTEST && issue_ready === 1'b1 && (!drv_issue_valid || issue_move))
      fail($sformatf("issue_ready raised during a load without an item seen waiting (%0d cycles into the load)",
                     now - load_edge));

    // held requests
    for (int quad = 0; quad < QUADS; quad++) begin
      if (seen_req_valid[quad] && !drv_req_ready[quad]) begin
        if (req_valid[quad] !== 1'b1)
          fail($sformatf("req_valid[%0d] fell without a transfer", quad));
        for (int lane = 4 * quad; lane < 4 * quad + 4; lane++) begin
          logic [REQ_BITS-1:0] held;
          logic [REQ_BITS-1:0] shown;
          held  = seen_req_data[REQ_BITS*lane +: REQ_BITS];
          shown = req_data[REQ_BITS*lane +: REQ_BITS];
          if (held[44:37] != shown[44:37] || (held[44:37] != 8'b0 && held != shown))
            fail($sformatf("lane %0d request changed while held: %s became %s",
                           lane, show_request(held), show_request(shown)));
        end
      end
    end

    // requests shown
    for (int quad = 0; quad < QUADS; quad++) begin
      bit any;
      if (req_valid[quad] !== 1'b1)
        continue;
      any = 1'b0;
      for (int lane = 4 * quad; lane < 4 * quad + 4; lane++) begin
        logic [REQ_BITS-1:0] shown;
        expect_t             head;
        shown = req_data[REQ_BITS*lane +: REQ_BITS];
        if (shown[44:37] == 8'b0)
          continue;
        any = 1'b1;
        if (lane_queue[lane].size() == 0) begin
          fail($sformatf("lane %0d shows a request where none is due: %s", lane, show_request(shown)));
          continue;
        end
        head = lane_queue[lane][0];
        if (shown !== head.request)
          fail($sformatf("lane %0d beat %0d request %0d of %0d:\n    expected %s\n    shown    %s",
                         lane, head.beat, head.index, head.count,
                         show_request(head.request), show_request(shown)));
        if (!head_shown[lane]) begin
          head_shown[lane] = 1'b1;
          first_showing(lane, head);
        end
      end
      if (!any)
        fail($sformatf("req_valid[%0d] high with a tap map of zero in every lane", quad));
    end
  endfunction

  // ==========================================================================
  // Stimulus, applied at the falling edge for the next rising edge
  // ==========================================================================
  // Without an item the port carries random values, which the block must
  // ignore.
  function automatic void idle_port();
    issue_valid = 1'b0;
    issue_kind  = 1'($urandom);
    issue_slot  = 1'($urandom);
    for (int word = 0; word < ISSUE_BITS / 32; word++)
      issue_data[32*word +: 32] = $urandom;
  endfunction

  function automatic void update_source();
    item_t head;
    if (in_reset && reset_swap.size() > 0) begin
      while (reset_swap.size() > 0)
        source.push_front(reset_swap.pop_back());
      offering = 1'b1;
    end
    if (source.size() == 0) begin
      idle_port();
      offering = 1'b0;
      return;
    end
    if (!offering) begin
      if (gap_percent > 0 && rand_below(100) < gap_percent) begin
        idle_port();
        return;
      end
      offering = 1'b1;
    end
    if (source[0].recipe != RECIPE_NONE)
      source[0] = build_beat(source[0]);
    head        = source[0];
    issue_valid = 1'b1;
    issue_kind  = head.kind;
    issue_slot  = head.slot;
    issue_data  = head.data;
  endfunction

  function automatic void update_ready();
    logic [QUADS-1:0] ready;
    for (int quad = 0; quad < QUADS; quad++) begin
      ready[quad] = (ready_mode == READY_HIGH) ? 1'b1 : (rand_below(100) < ready_percent);
      if (now >= stall_from[quad] && now < stall_to[quad])
        ready[quad] = 1'b0;
    end
    req_ready = ready;
  endfunction

  function automatic void update_reset();
    if (reset_armed && now >= reset_after &&
        (!reset_on_ready || (seen_issue_ready && issue_valid))) begin
      reset_hold  = reset_length;
      reset_armed = 1'b0;
    end
    rst_n = reset_hold == 0;
    if (reset_hold > 0)
      reset_hold--;
  endfunction

  // One process does the work of every cycle, and the tests wait on its
  // event. The simulator would otherwise inline the monitor into every
  // wait of every test.
  event tick;

  always @(negedge clk) begin
    now++;
    monitor();
    if (now >= MAX_CYCLES) begin
      fail("cycle limit reached");
      finish_bench();
    end
    update_source();
    update_ready();
    update_reset();
    drv_rst_n       = rst_n;
    drv_issue_valid = issue_valid;
    drv_req_ready   = req_ready;
    -> tick;
  end

  task automatic run_for(int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic run_source();
    while (source.size() > 0)
      @(tick);
  endtask

  task automatic run_until_mark(int mark);
    while (!mark_edge.exists(mark))
      @(tick);
  endtask

  function automatic void stop_source();
    while (source.size() > (offering ? 1 : 0))
      void'(source.pop_back());
  endfunction

  function automatic void clear_stalls();
    for (int quad = 0; quad < QUADS; quad++) begin
      stall_from[quad] = 0;
      stall_to[quad]   = 0;
    end
  endfunction

  function automatic void stall(int quad, int start, int cycles);
    stall_from[quad] = start;
    stall_to[quad]   = start + cycles;
  endfunction

  function automatic void arm_reset(int after, int length, bit on_ready);
    reset_armed    = 1'b1;
    reset_after    = after;
    reset_length   = length;
    reset_on_ready = on_ready;
  endfunction

  task automatic drain();
    int waited;
    ready_mode  = READY_HIGH;
    gap_percent = 0;
    clear_stalls();
    waited = 0;
    while ((source.size() > 0 || pending_requests() > 0) && waited < 800) begin
      @(tick);
      waited++;
    end
    if (source.size() > 0)
      fail($sformatf("%0d items never accepted", source.size()));
    if (pending_requests() > 0) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() > 0)
          fail($sformatf("lane %0d: %0d requests never shown, next %s", lane,
                         lane_queue[lane].size(), show_request(lane_queue[lane][0].request)));
      for (int lane = 0; lane < LANES; lane++)
        lane_queue[lane].delete();
    end
    run_for(8);
  endtask

  task automatic start();
    reset_hold = 4;
    while (!(release_edge >= 0 && now >= release_edge + READY_AFTER))
      @(tick);
  endtask

  task automatic wait_reset_done(bit busy);
    int count;
    count = resets_seen;
    while (resets_seen == count || in_reset || now < release_edge + READY_AFTER + 1)
      @(tick);
    $display("reset from edge %0d to %0d discarded %0d requests", reset_edge, release_edge, discarded);
    if (busy && discarded == 0)
      fail("the reset found no request in flight");
    if (first_accept != release_edge + READY_AFTER + 1)
      fail($sformatf("first item after reset accepted %0d edges after the release, not %0d",
                     first_accept - release_edge, READY_AFTER + 1));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained stream of one line per mip with the cache always ready. It
  // gives the throughput and the largest first-request latency over every
  // beat, the figure that the stream-latency finding (R5) asks for.
  task automatic test_workload();
    int beats;
    int warm;
    real pixels_per_cycle;
    beats = 700;
    warm  = 40;
    start();
    load(0, make_desc(10, 9, 0, 300));
    load(1, make_desc(9, 8, 1, 15));
    for (int i = 1; i <= beats; i++) begin
      item_t item;
      item      = narrow_beat(1'(rand_below(2)));
      item.mark = i;
      push(item);
    end
    run_source();
    drain();
    pixels_per_cycle = 16.0 * real'(beats - warm) / real'(mark_edge[beats] - mark_edge[warm]);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE first_request_cycles %0d", latency_max);
    if (pixels_per_cycle < 8.0)
      fail($sformatf("sustained rate %0.3f pixels per cycle, below 8", pixels_per_cycle));

    // pairs on consecutive edges, then two cycles without a transfer
    for (int i = warm + 2; i <= beats; i++) begin
      int step;
      step = mark_edge[i] - mark_edge[i - 1];
      if ((step != 1 && step != 3) || step + mark_edge[i - 1] - mark_edge[i - 2] != 4) begin
        fail($sformatf("beats %0d to %0d of a stream offered in every cycle accepted at edges %0d, %0d and %0d",
                       i - 2, i, mark_edge[i - 2], mark_edge[i - 1], mark_edge[i]));
        break;
      end
    end
    if (beats_bounded < beats - 2)
      fail($sformatf("only %0d of %0d beats were held to the latency bound", beats_bounded, beats));
  endtask

  // Directions on face edges and cube vertices, with the levels chosen so
  // that faces are 1 and 2 texels wide as well as large.
  task automatic test_seams();
    logic [DESC_BITS-1:0] shapes [4];
    shapes[0] = make_desc(10, 10, rand_below(5), 40);
    shapes[1] = make_desc(1, 1, rand_below(5), 3);
    shapes[2] = make_desc(0, 0, 4, 0);
    shapes[3] = make_desc(2, 2, 2, 9);
    start();
    gap_percent = 20;
    for (int shape = 0; shape < 4; shape++) begin
      bit slot;
      slot = 1'(shape);
      load(slot, shapes[shape]);
      for (int beat = 0; beat < 12; beat++) begin
        item_t item;
        item = empty_beat(slot);
        for (int lane = 0; lane < LANES; lane++)
          item.data[LANE_BITS*lane +: LANE_BITS] = edge_lane(shapes[shape], beat * LANES + lane);
        push(item);
      end
      run_source();
    end
    drain();
  endtask

  // Packets followed at once by beats for either slot, packets back to
  // back, and reloads under a stream. These cover the port holding a packet
  // (R2) and a reload of one slot stalling the other (R6). A reload must
  // also wait for a single lane that is far behind the others.
  task automatic test_reload();
    item_t item;
    int    lost;
    start();
    gap_percent = 0;

    // slots never written read as zeros
    plan_desc[0] = '0;
    plan_desc[1] = '0;
    push(random_beat(1'b1));
    push(random_beat(1'b0));
    drain();

    // beat for the same slot in the next cycle
    plan_desc[0]   = make_desc(9, 8, 0, 100);
    item           = packet_item(0, plan_desc[0]);
    item.mark      = 4;
    push(item);
    item           = narrow_beat(1'b0);
    item.must_meet = 1'b1;
    item.mark      = 5;
    push(item);
    drain();
    if (mark_edge[5] - mark_edge[4] != LOAD_WAIT)
      fail($sformatf("beat for the slot being loaded accepted %0d cycles after the packet, not %0d",
                     mark_edge[5] - mark_edge[4], LOAD_WAIT));

    // beat for the other slot in the next cycle
    plan_desc[1] = make_desc(8, 7, 1, 20);
    item         = packet_item(1, plan_desc[1]);
    item.mark    = 2;
    push(item);
    item      = narrow_beat(1'b0);
    item.mark = 3;
    push(item);
    item           = narrow_beat(1'b1);
    item.must_meet = 1'b1;
    item.mark      = 6;
    push(item);
    drain();
    if (mark_edge[3] - mark_edge[2] != OTHER_WAIT)
      fail($sformatf("beat for the other slot accepted %0d cycles after a packet, not %0d",
                     mark_edge[3] - mark_edge[2], OTHER_WAIT));
    if (mark_edge[6] - mark_edge[2] != LOAD_WAIT)
      fail($sformatf("beat for the loaded slot accepted %0d cycles after the packet, not %0d",
                     mark_edge[6] - mark_edge[2], LOAD_WAIT));

    // back to back with every word in use
    // The first beat behind the second packet reads the first packet's
    // slot as soon as that load is complete. The lane levels together use
    // every descriptor word but the reserved one.
    for (int round = 0; round < 2; round++) begin
      int base;
      base = 30 + 4 * round;
      for (int packet = 0; packet < 2; packet++) begin
        plan_desc[round ^ packet] = deep_desc();
        item      = packet_item(1'(round ^ packet), plan_desc[round ^ packet]);
        item.mark = base + packet;
        push(item);
      end
      for (int beat = 0; beat < 8; beat++) begin
        item      = recipe_beat(RECIPE_LEVEL, 1'(round), 2 * beat);
        item.mark = (beat == 0) ? base + 2 : 0;
        push(item);
        item      = recipe_beat(RECIPE_LEVEL, 1'(1 - round), 2 * beat + 1);
        item.mark = (beat == 0) ? base + 3 : 0;
        push(item);
      end
      drain();
      if (mark_edge[base + 1] - mark_edge[base] != LOAD_WAIT ||
          mark_edge[base + 2] - mark_edge[base + 1] != OTHER_WAIT ||
          mark_edge[base + 3] - mark_edge[base + 1] != LOAD_WAIT)
        fail($sformatf("packets back to back at edges %0d and %0d, then beats at %0d and %0d",
                       mark_edge[base], mark_edge[base + 1], mark_edge[base + 2], mark_edge[base + 3]));
    end

    // packet right after a beat of its slot
    for (int step = 0; step < 8; step++) begin
      bit slot;
      int gap;
      slot      = 1'(step);
      gap       = step / 2;
      item      = recipe_beat(RECIPE_LEVEL, slot, step);
      item.mark = 20 + step;
      push(item);
      if (gap > 0) begin
        run_until_mark(20 + step);
        run_for(gap - 1);
      end
      load(slot, deep_desc());
      push(recipe_beat(RECIPE_LEVEL, slot, step + 1));
      drain();
    end

    // back to back, both slots and then one slot twice
    load(0, make_desc(10, 9, 2, 7));
    load(1, make_desc(7, 6, 0, 60));
    push(narrow_beat(1'b1));
    push(narrow_beat(1'b0));
    drain();
    load(0, make_desc(6, 5, 1, 30));
    load(0, make_desc(9, 4, 0, 11));
    item           = narrow_beat(1'b0);
    item.must_meet = 1'b1;
    push(item);
    push(narrow_beat(1'b1));
    drain();

    // reload of the slot that a stream is using
    for (int i = 0; i < 20; i++)
      push(narrow_beat(1'b0));
    load(0, make_desc(8, 8, 1, 200));
    item           = narrow_beat(1'b0);
    item.must_meet = 1'b1;
    push(item);
    for (int i = 0; i < 10; i++)
      push(narrow_beat(1'b0));
    drain();

    // reload of the other slot under a stream, against the same stream
    // without it
    for (int i = 0; i < 48; i++) begin
      item      = narrow_beat(1'b0);
      item.mark = 200 + i;
      push(item);
    end
    drain();
    for (int i = 0; i < 24; i++) begin
      item      = narrow_beat(1'b0);
      item.mark = 10 + i;
      push(item);
    end
    load(1, make_desc(10, 10, 0, 500));
    for (int i = 24; i < 48; i++) begin
      item      = narrow_beat(1'b0);
      item.mark = 10 + i;
      push(item);
    end
    push(narrow_beat(1'b1));
    drain();
    // The packet takes the place of one beat, two cycles. Anything more
    // means that beats for the other slot were held during the load.
    lost = (mark_edge[57] - mark_edge[10]) - (mark_edge[247] - mark_edge[200]);
    $display("FIGURE reload_cycles_lost %0d", lost);
    if (lost > 2)
      fail($sformatf("a reload of the other slot cost %0d cycles of the stream", lost));

    // one lane far behind holds its slot
    // A burst of wide pixels keeps lane l busy long after the other lanes
    // have finished their pixel of slot 1. The reload of slot 1 must wait
    // for that lane's last request of the slot, and then takes at least
    // LOAD_SHORTEST cycles.
    load(0, make_desc(7, 6, 4, 20));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 10; i++) begin
        item      = (i == 8) ? recipe_beat(RECIPE_LEVEL, 1'b1, lane) : recipe_beat(RECIPE_BEHIND, 1'b0, lane);
        item.mark = (i == 8) ? 60 + lane : 0;
        push(item);
      end
      load(1, deep_desc());
      item      = recipe_beat(RECIPE_LEVEL, 1'b1, lane + 1);
      item.mark = 80 + lane;
      push(item);
      drain();
      if (mark_edge[80 + lane] - beat_last_leave[mark_beat[60 + lane]] < LOAD_SHORTEST)
        fail($sformatf("beat for slot 1 accepted at edge %0d, %0d cycles after lane %0d's last request of that slot left",
                       mark_edge[80 + lane], mark_edge[80 + lane] - beat_last_leave[mark_beat[60 + lane]], lane));
    end
  endtask

  // Per-quad stalls of 1, 2, 3 and 30 cycles, then random readiness per
  // quad. The skid stage must pass every request once and in order (R1).
  // Beats with the same pixel in every lane then check that the tiles keep
  // in step under stalls of every quad.
  task automatic test_stalls();
    int lengths [4] = '{1, 2, 3, 30};
    item_t item;
    start();
    load(0, make_desc(9, 8, 1, 50));
    load(1, make_desc(5, 4, 4, 3));
    for (int i = 0; i < 900; i++)
      push((i % 7 == 3) ? lines_beat(1'(i % 2), 1, 4) : narrow_beat(1'(i % 2)));
    run_for(40);
    foreach (lengths[i])
      for (int quad = 0; quad < QUADS; quad++) begin
        stall(quad, now + 3, lengths[i]);
        run_for(lengths[i] + 24);
      end
    stall(0, now + 2, 5);
    stall(1, now + 4, 5);
    stall(2, now + 4, 2);
    stall(3, now + 5, 30);
    run_for(40);
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    run_for(300);
    ready_percent = 25;
    run_for(80);
    stop_source();
    drain();

    // same pixel in every lane
    // A tile's timing follows only from the request counts of its pixels,
    // so lanes given the same pixels under the same req_ready must show
    // their requests at the same edges. Long stalls, in which the first
    // pixel's requests fill the request registers and the queue, come
    // first, then short stalls of every quad in a stream.
    load(0, make_desc(6, 3, 0, 3));
    drain();
    for (int lines = 1; lines <= 4; lines++) begin
      for (int quad = 0; quad < QUADS; quad++)
        stall(quad, now + 1, MAX_CYCLES);
      push(recipe_beat(RECIPE_ALIKE, 1'b0, lines));
      push(recipe_beat(RECIPE_ALIKE, 1'b0, 2));
      item      = recipe_beat(RECIPE_ALIKE, 1'b0, 2);
      item.mark = 40 + lines;
      push(item);
      run_until_mark(40 + lines);
      for (int quad = 0; quad < QUADS; quad++)
        stall_to[quad] = now + 60;
      run_for(IDLE_LATENCY + 8);
      for (int i = 0; i < 3; i++)
        push(recipe_beat(RECIPE_ALIKE, 1'b0, 2));
      drain();
    end
    for (int i = 0; i < 80; i++)
      push(recipe_beat(RECIPE_ALIKE, 1'b0, 1 + rand_below(3)));
    while (source.size() > 0) begin
      int first;
      int length;
      first  = now + 1 + rand_below(6);
      length = 1 + rand_below(4);
      for (int quad = 0; quad < QUADS; quad++)
        stall(quad, first, length);
      run_for(length + 8);
    end
    drain();

    // one quad held while the others serve spaced beats on time
    for (int quad = 0; quad < QUADS; quad++) begin
      stall(quad, now + 1, 80);
      for (int i = 0; i < 3; i++) begin
        push(narrow_beat(1'(i % 2)));
        run_for(26);
      end
      drain();
    end
  endtask

  // Reset in mid-traffic, with a transfer offered at the reset edge, then
  // an item in the first cycle that issue_ready allows (R3).
  task automatic test_reset_mid();
    item_t item;
    start();
    load(0, make_desc(9, 8, 0, 40));
    load(1, make_desc(8, 7, 2, 5));
    for (int i = 1; i <= 60; i++) begin
      item      = narrow_beat(1'(rand_below(2)));
      item.mark = i;
      push(item);
    end
    run_until_mark(20);
    arm_reset(now + 1, 3, 1'b1);
    wait_reset_done(1'b1);
    run_source();
    drain();

    load(1, make_desc(10, 9, 1, 70));
    for (int i = 0; i < 40; i++)
      push(narrow_beat(1'b1));
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    run_for(50);
    reset_swap.push_back(narrow_beat(1'b1));
    arm_reset(now, 2, 1'b1);
    wait_reset_done(1'b1);
    stop_source();
    drain();
  endtask

  // Reset while quad 0, and later every quad, has been stalled for a long
  // time. Nothing held behind the closed clock gates may leave after it (R4).
  task automatic test_reset_stall();
    start();
    load(0, make_desc(9, 8, 0, 40));
    for (int i = 0; i < 80; i++)
      push(narrow_beat(1'b0));
    run_for(60);
    stall(0, now, 30);
    arm_reset(now + 24, 3, 1'b0);
    wait_reset_done(1'b1);
    run_for(30);
    stop_source();
    drain();

    load(1, make_desc(8, 8, 1, 9));
    for (int i = 0; i < 80; i++)
      push(narrow_beat(1'b1));
    run_for(60);
    for (int quad = 0; quad < QUADS; quad++)
      stall(quad, now, 30);
    plan_desc[0] = make_desc(7, 6, 0, 3);
    reset_swap.push_back(packet_item(0, plan_desc[0]));
    reset_swap.push_back(narrow_beat(1'b0));
    arm_reset(now + 26, 2, 1'b0);
    wait_reset_done(1'b1);
    run_for(40);
    stop_source();
    drain();
  endtask

  // One-cycle resets, in a stream and during a descriptor load, with a
  // packet as the first item after the release (R3).
  task automatic test_reset_short();
    item_t item;
    start();
    load(0, make_desc(9, 8, 0, 40));
    load(1, make_desc(8, 7, 1, 10));
    for (int i = 1; i <= 60; i++) begin
      item      = narrow_beat(1'(rand_below(2)));
      item.mark = i;
      push(item);
    end
    run_until_mark(24);
    plan_desc[1] = make_desc(10, 9, 0, 20);
    reset_swap.push_back(packet_item(1, plan_desc[1]));
    reset_swap.push_back(narrow_beat(1'b1));
    reset_swap.push_back(random_beat(1'b0));
    arm_reset(now + 1, 1, 1'b1);
    wait_reset_done(1'b1);
    run_for(30);
    stop_source();
    drain();

    // reset during a load discards it
    item      = packet_item(0, make_desc(9, 9, 2, 30));
    item.mark = 100;
    push(item);
    plan_desc[0] = '0;
    push(random_beat(1'b0));
    push(narrow_beat(1'b1));
    run_until_mark(100);
    arm_reset(now + 6, 1, 1'b0);
    wait_reset_done(1'b0);
    drain();
  endtask

  // Resets of one and two cycles at every step of a descriptor load, with a
  // beat of the other slot in flight. The first items after the release
  // read both slots, which must hold zeros in every word.
  task automatic test_reset_load();
    item_t item;
    start();
    for (int offset = 0; offset < 32; offset++) begin
      bit slot;
      slot            = 1'(offset);
      plan_desc[slot] = deep_desc();
      item            = packet_item(slot, plan_desc[slot]);
      item.mark       = 100 + offset;
      push(item);
      push(recipe_beat(RECIPE_LEVEL, !slot, offset));
      run_until_mark(100 + offset);
      plan_desc[0] = '0;
      plan_desc[1] = '0;
      reset_swap.push_back(recipe_beat(RECIPE_LEVEL, slot, offset + 1));
      reset_swap.push_back(recipe_beat(RECIPE_LEVEL, !slot, offset + 2));
      arm_reset(now + offset, 1 + offset % 2, 1'b0);
      wait_reset_done(1'b0);
      drain();
    end
  endtask

  // Footprints over several lines. A pair of beats from idle checks that
  // k requests leave in k cycles and that the next pixel follows at once.
  task automatic test_crossing();
    start();
    load(0, make_desc(7, 6, 4, 20));
    load(1, make_desc(6, 5, 6, 3));
    drain();
    for (int pair = 0; pair < 24; pair++) begin
      item_t item;
      bit    slot;
      slot = 1'(rand_below(2));
      push(lines_beat(slot, 1, 8));
      item        = lines_beat(slot, 1, 8);
      item.follow = 1'b1;
      push(item);
      drain();
    end
    for (int i = 0; i < 40; i++)
      push(lines_beat(1'(rand_below(2)), 2, 5));
    drain();
  endtask

  // A stream of two lines per pixel falls behind after three beats with an
  // extra line in lane 0 and a short stall of quad 0. Every beat accepted
  // 64 cycles after that must again meet the bound (R5).
  task automatic test_backlog();
    item_t item;
    int    checked_before;
    start();
    load(0, make_desc(10, 9, 0, 60));
    for (int i = 0; i < 40; i++)
      push(narrow_beat(1'b0));
    for (int i = 0; i < 3; i++) begin
      item = narrow_beat(1'b0);
      item.data[0 +: LANE_BITS] = lane_with_lines(plan_desc[0], 3);
      item.mark = 1 + i;
      push(item);
    end
    for (int i = 0; i < 150; i++)
      push(narrow_beat(1'b0));
    run_until_mark(3);
    stall(0, now + 8, 4);
    checked_before = beats_bounded;
    run_source();
    drain();
    $display("beats held to the bound after the disturbance: %0d, largest latency there %0d, overall %0d",
             beats_bounded - checked_before, latency_settled, latency_max);
    if (beats_bounded - checked_before < 60)
      fail($sformatf("only %0d beats settled after the disturbance", beats_bounded - checked_before));
  endtask

  // Random descriptors, specials in every field, packets among the beats
  // and random readiness.
  task automatic test_random();
    start();
    plan_desc[0] = '0;
    plan_desc[1] = '0;
    gap_percent   = 25;
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 500; i++) begin
      if (rand_below(8) == 0)
        load(1'(rand_below(2)), random_desc());
      else
        push(random_beat(1'(rand_below(2))));
    end
    run_source();
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int quad = 0; quad < QUADS; quad++) begin
      stall_from[quad] = 0;
      stall_to[quad]   = 0;
      last_low[quad]   = -100000;
    end
    for (int cycles = 0; cycles < 64; cycles++)
      latency_count[cycles] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_shown[lane] = 1'b0;
      last_leave[lane] = -100000;
    end
    desc_store[0] = '0;
    desc_store[1] = '0;
    plan_desc[0]  = '0;
    plan_desc[1]  = '0;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload":    test_workload();
      "seams":       test_seams();
      "reload":      test_reload();
      "stalls":      test_stalls();
      "reset_mid":   test_reset_mid();
      "reset_stall": test_reset_stall();
      "reset_short": test_reset_short();
      "reset_load":  test_reset_load();
      "crossing":    test_crossing();
      "backlog":     test_backlog();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
