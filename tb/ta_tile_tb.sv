// ============================================================================
// ta_tile_tb.sv : self-checking testbench of one lane tile
// ============================================================================

module ta_tile_tb;

  import ta_model_pkg::*;
  import ta_bench_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int REQ_BITS       = 80;
  localparam int INGRESS_DEPTH  = 2;

  // The stream bound is the block's 24 cycles less the two cycles of the
  // block's own port and quad registers.
  localparam int IDLE_LATENCY   = 20;
  localparam int STREAM_LATENCY = 22;
  localparam int SETTLE_CYCLES  = 64;

  // The first chain word for a slot is sampled at least four edges after
  // the last pixel of that slot, as the block spaces them.
  localparam int LOAD_GAP       = 3;

  localparam int MAX_PIXELS     = 8192;
  localparam int MAX_CYCLES     = 20000;
  localparam int SHOWN_ERRORS   = 25;

  localparam int ACCEPT_HIGH    = 0;
  localparam int ACCEPT_RANDOM  = 1;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  real   period_ns = 0.8889;
  int    seed      = 1;
  string test_name = "basic";
  bit    trace     = 1'b0;

  logic                  clk           = 1'b0;
  logic                  rst_n         = 1'b0;
  logic                  scan_en       = 1'b0;
  logic [7:0]            scan_in       = '0;
  wire  [7:0]            scan_out;
  logic                  pix_valid     = 1'b0;
  logic                  pix_slot      = 1'b0;
  logic [LANE_BITS-1:0]  pix_data      = '0;
  wire                   pix_credit;
  wire  [1:0]            slot_busy;
  wire                   req_valid;
  wire  [REQ_BITS-1:0]   req_data;
  logic                  req_accept    = 1'b0;
  logic                  cfg_in_valid  = 1'b0;
  logic                  cfg_in_slot   = 1'b0;
  logic [2:0]            cfg_in_word   = '0;
  logic [63:0]           cfg_in_data   = '0;
  wire                   cfg_out_valid;
  wire                   cfg_out_slot;
  wire  [2:0]            cfg_out_word;
  wire  [63:0]           cfg_out_data;

  ta_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_valid     (pix_valid),
    .pix_slot      (pix_slot),
    .pix_data      (pix_data),
    .pix_credit    (pix_credit),
    .slot_busy     (slot_busy),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_accept    (req_accept),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_slot   (cfg_in_slot),
    .cfg_in_word   (cfg_in_word),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_slot  (cfg_out_slot),
    .cfg_out_word  (cfg_out_word),
    .cfg_out_data  (cfg_out_data)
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
    int                  pixel;
    int                  index;
    int                  count;
    bit                  wide;
  } expect_t;

  // A work item is a pixel or a descriptor load, kept in one queue so that
  // a pixel sees exactly the loads queued before it.
  typedef struct {
    bit                   load;
    bit                   slot;
    logic [LANE_BITS-1:0] data;
    logic [DESC_BITS-1:0] desc;
    bit                   shuffle;
    bit                   follow;
    int                   mark;
  } work_t;

  int      now            = 0;
  int      errors         = 0;

  // sources and their controls
  work_t   work [$];
  work_t   reset_swap [$];
  int      spacing        = 2;
  int      gap_percent    = 0;
  int      cfg_gap_percent = 0;
  int      accept_mode    = ACCEPT_HIGH;
  int      accept_percent = 100;
  int      stall_from     = 0;
  int      stall_to       = 0;
  int      reset_hold     = 0;
  bit      reset_armed    = 1'b0;
  int      reset_after    = 0;
  int      reset_length   = 0;

  // values driven in the last cycle and outputs seen after the last edge
  bit                   drv_rst_n       = 1'b0;
  bit                   drv_rst_before  = 1'b1;
  bit                   drv_pix_valid   = 1'b0;
  work_t                drv_pixel;
  bit                   drv_accept      = 1'b0;
  bit                   drv_cfg_valid   = 1'b0;
  bit                   drv_cfg_slot    = 1'b0;
  logic [2:0]           drv_cfg_word    = '0;
  logic [63:0]          drv_cfg_data    = '0;
  bit                   seen_req_valid  = 1'b0;
  logic [REQ_BITS-1:0]  seen_req_data   = '0;

  // reset tracking
  bit      in_reset       = 1'b0;
  int      release_edge   = -1;
  int      resets_seen    = 0;
  int      discarded      = 0;

  // descriptor load in progress
  bit      loading        = 1'b0;
  bit      load_slot      = 1'b0;
  logic [DESC_BITS-1:0] load_desc = '0;
  int      load_words [$];
  int      load_done_edge [2];

  // scoreboard
  logic [DESC_BITS-1:0] desc_store [2];
  expect_t queue [$];
  bit      head_shown     = 1'b0;
  int      last_leave     = -100000;
  int      last_low       = -100000;
  int      last_send      = -100000;
  int      last_slot_send [2];
  int      credit_at [$];
  int      credit_delay   = 1;
  bit      paced          = 1'b0;
  int      pixels_since_reset = 0;
  int      pixel_total    = 0;
  int      wide_pending   = 0;
  int      last_disturb   = -100000;
  int      mark_edge [int];

  // pixel records
  int      pixel_sample [MAX_PIXELS];
  int      pixel_leave  [MAX_PIXELS];
  bit      pixel_slot   [MAX_PIXELS];
  bit      pixel_idle   [MAX_PIXELS];
  bit      pixel_settled [MAX_PIXELS];
  bit      pixel_ready  [MAX_PIXELS];
  bit      pixel_follow [MAX_PIXELS];
  int      live_pixels [$];

  // figures
  int      latency_max      = -1;
  int      latency_count [64];
  int      pixels_timed     = 0;
  int      pixels_from_idle = 0;
  int      pixels_bounded   = 0;
  int      requests_checked = 0;
  int      words_echoed     = 0;
  int      credits_total    = 0;

  // generator descriptors, as the tile will hold them when a pixel arrives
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
    $display("requests checked %0d, pixels timed %0d (from idle %0d, bounded %0d), words echoed %0d",
             requests_checked, pixels_timed, pixels_from_idle, pixels_bounded, words_echoed);
    $display("first-request latency (cycles:pixels)%s", spread);
    if (errors > 0)
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // ==========================================================================
  // Work items
  // ==========================================================================
  function automatic work_t pixel_work(bit slot, logic [LANE_BITS-1:0] data);
    work_t item;
    item      = '{default: 0};
    item.slot = slot;
    item.data = data;
    return item;
  endfunction

  function automatic void push_pixel(bit slot, logic [LANE_BITS-1:0] data);
    work.push_back(pixel_work(slot, data));
  endfunction

  function automatic void push_narrow(bit slot);
    push_pixel(slot, narrow_lane(plan_desc[slot]));
  endfunction

  function automatic void push_lines(bit slot, int lines);
    push_pixel(slot, lane_with_lines(plan_desc[slot], lines));
  endfunction

  function automatic void push_edge(bit slot, int kind);
    push_pixel(slot, edge_lane(plan_desc[slot], kind));
  endfunction

  function automatic void push_random(bit slot);
    case (rand_below(4))
      0:       push_pixel(slot, interior_lane(plan_desc[slot]));
      1:       push_pixel(slot, edge_lane(plan_desc[slot], rand_below(4)));
      default: push_pixel(slot, random_component_lane());
    endcase
  endfunction

  function automatic void load(bit slot, logic [DESC_BITS-1:0] desc, bit shuffle);
    work_t item;
    item         = '{default: 0};
    item.load    = 1'b1;
    item.slot    = slot;
    item.desc    = desc;
    item.shuffle = shuffle;
    plan_desc[slot] = desc;
    work.push_back(item);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void discard_state();
    discarded  = queue.size();
    queue.delete();
    head_shown = 1'b0;
    last_leave = -100000;
    desc_store[0] = '0;
    desc_store[1] = '0;
    pixels_since_reset = 0;
    wide_pending = 0;
    credit_at    = '{0, 0};
    live_pixels.delete();
    loading      = 1'b0;
    load_words.delete();
    for (int slot = 0; slot < 2; slot++) begin
      load_done_edge[slot] = -100000;
      last_slot_send[slot] = -100000;
    end
  endfunction

  function automatic void accept_pixel(work_t item);
    ta_model_result_t result;
    expect_t entry;
    int      pixel;
    bit      wide;

    if (pixel_total >= MAX_PIXELS) begin
      fail("more pixels than the bench can record");
      return;
    end
    if (item.mark != 0)
      mark_edge[item.mark] = now;
    if (!paced || now - last_send < 2)
      last_disturb = now;
    last_send = now;

    pixel = pixel_total;
    pixel_total++;
    pixel_sample[pixel]  = now;
    pixel_leave[pixel]   = -1;
    pixel_slot[pixel]    = item.slot;
    pixel_idle[pixel]    = queue.size() == 0;
    pixel_settled[pixel] = now - last_disturb >= SETTLE_CYCLES;
    pixel_ready[pixel]   = 1'b1;
    pixel_follow[pixel]  = item.follow;
    live_pixels.push_back(pixel);

    result = model_pixel(desc_store[item.slot], item.data, 4'(pixels_since_reset));
    pixels_since_reset++;
    wide = !is_narrow(result);
    if (wide)
      wide_pending++;
    for (int index = 0; index < int'(result.count); index++) begin
      entry.request = result.req[index];
      entry.pixel   = pixel;
      entry.index   = index;
      entry.count   = int'(result.count);
      entry.wide    = wide;
      queue.push_back(entry);
    end
  endfunction

  function automatic void retire();
    expect_t head;
    if (queue.size() == 0)
      return;
    head = queue.pop_front();
    requests_checked++;
    head_shown = 1'b0;
    last_leave = now;
    if (head.index == head.count - 1) begin
      pixel_leave[head.pixel] = now;
      if (head.wide)
        wide_pending--;
    end
  endfunction

  function automatic void first_showing(expect_t head);
    int pixel;
    int sample;
    int expected;
    int latency;

    // later requests of a pixel follow in the next cycle
    if (head.index > 0) begin
      if (now != last_leave)
        fail($sformatf("request %0d of pixel %0d shown %0d cycles after the previous one left",
                       head.index, head.pixel, now - last_leave));
      return;
    end

    // first request of a pixel
    pixel   = head.pixel;
    sample  = pixel_sample[pixel];
    latency = now - sample;
    pixels_timed++;
    latency_count[latency < 63 ? latency : 63]++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < IDLE_LATENCY)
      fail($sformatf("pixel %0d shown %0d cycles after its sampling edge, before %0d",
                     pixel, latency, IDLE_LATENCY));
    if (pixel_idle[pixel] && pixel_ready[pixel]) begin
      pixels_from_idle++;
      if (latency != IDLE_LATENCY)
        fail($sformatf("pixel %0d from idle shown %0d cycles after its sampling edge, not %0d",
                       pixel, latency, IDLE_LATENCY));
    end
    if (pixel_follow[pixel] && pixel_ready[pixel]) begin
      expected = sample + IDLE_LATENCY;
      if (last_leave > expected)
        expected = last_leave;
      if (now != expected)
        fail($sformatf("pixel %0d shown %0d cycles after its sampling edge, expected %0d behind the previous pixel",
                       pixel, latency, expected - sample));
    end
    if (pixel_settled[pixel] && pixel_ready[pixel]) begin
      pixels_bounded++;
      if (latency > STREAM_LATENCY)
        fail($sformatf("pixel %0d of a settled stream shown %0d cycles after its sampling edge",
                       pixel, latency));
    end
  endfunction

  function automatic logic [1:0] busy_expected();
    logic [1:0] busy;
    busy = 2'b00;
    for (int i = live_pixels.size() - 1; i >= 0; i--) begin
      int pixel;
      pixel = live_pixels[i];
      if (pixel_leave[pixel] >= 0 && pixel_leave[pixel] < now) begin
        live_pixels.delete(i);
        continue;
      end
      if (pixel_sample[pixel] + 1 <= now)
        busy[pixel_slot[pixel]] = 1'b1;
    end
    return busy;
  endfunction

  function automatic int live_in_slot(bit slot);
    int count;
    count = 0;
    foreach (live_pixels[i])
      if (pixel_slot[live_pixels[i]] == slot && pixel_leave[live_pixels[i]] < 0)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Monitor, run at the falling edge after edge "now"
  // ==========================================================================
  function automatic void monitor();
    bit sampled_rst;
    bit steady_rst;
    bit moved;

    // reset
    sampled_rst = drv_rst_n;
    steady_rst  = drv_rst_n && drv_rst_before;
    if (!sampled_rst) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        resets_seen++;
        discard_state();
      end
    end else if (in_reset) begin
      in_reset     = 1'b0;
      release_edge = now;
    end

    // inputs taken at this edge
    moved = sampled_rst && seen_req_valid && drv_accept;
    if (sampled_rst) begin
      if (!drv_accept) begin
        last_low     = now;
        last_disturb = now;
        foreach (live_pixels[i])
          pixel_ready[live_pixels[i]] = 1'b0;
      end
      // A pixel with more than one line per mip counts as a disturbance
      // until its last request leaves.
      if (wide_pending > 0)
        last_disturb = now;
      if (moved)
        retire();
      if (drv_cfg_valid)
        desc_store[drv_cfg_slot][64*drv_cfg_word +: 64] = drv_cfg_data;
      if (drv_pix_valid)
        accept_pixel(drv_pixel);
    end

    check_outputs(sampled_rst, steady_rst);

    if (trace)
      $display("edge %0d rst %0d pix %0d credit %0d busy %b | cfg %0d->%0d | req %0d%0d%s -> %0d",
               now, sampled_rst, drv_pix_valid, pix_credit, slot_busy, drv_cfg_valid, cfg_out_valid,
               seen_req_valid, drv_accept, moved ? " moved" : "", req_valid);

    seen_req_valid = req_valid;
    seen_req_data  = req_data;
  endfunction

  function automatic void check_outputs(bit sampled_rst, bit steady_rst);
    logic [1:0] busy;

    // Outputs are held low from the second edge of a reset, which allows
    // for a tile that registers rst_n once.
    if (!sampled_rst) begin
      if (!drv_rst_before) begin
        if (req_valid !== 1'b0)
          fail("req_valid high in reset");
        if (pix_credit !== 1'b0)
          fail("pix_credit high in reset");
        if (slot_busy !== 2'b00)
          fail($sformatf("slot_busy %b in reset", slot_busy));
        if (cfg_out_valid !== 1'b0)
          fail("cfg_out_valid high in reset");
      end
      return;
    end

    // credits
    if (pix_credit === 1'b1) begin
      credits_total++;
      credit_at.push_back(now + credit_delay);
      if (credit_at.size() > INGRESS_DEPTH) begin
        fail("pix_credit pulse with no ingress entry in use");
        void'(credit_at.pop_back());
      end
    end

    // descriptor chain
    if (steady_rst) begin
      if (cfg_out_valid !== drv_cfg_valid)
        fail($sformatf("cfg_out_valid %0d, but cfg_in_valid was %0d at this edge", cfg_out_valid, drv_cfg_valid));
      else if (drv_cfg_valid) begin
        words_echoed++;
        if ({cfg_out_slot, cfg_out_word, cfg_out_data} !== {drv_cfg_slot, drv_cfg_word, drv_cfg_data})
          fail($sformatf("chain word slot %0d word %0d data %h came out as slot %0d word %0d data %h",
                         drv_cfg_slot, drv_cfg_word, drv_cfg_data, cfg_out_slot, cfg_out_word, cfg_out_data));
      end
    end

    // slot busy
    busy = busy_expected();
    if (slot_busy !== busy)
      fail($sformatf("slot_busy %b, expected %b", slot_busy, busy));

    // held request
    if (seen_req_valid && !drv_accept) begin
      if (req_valid !== 1'b1)
        fail("req_valid fell without req_accept");
      else if (req_data !== seen_req_data)
        fail($sformatf("request changed while held: %s became %s",
                       show_request(seen_req_data), show_request(req_data)));
    end

    // request shown
    if (req_valid === 1'b1) begin
      expect_t head;
      if (queue.size() == 0) begin
        fail($sformatf("request shown where none is due: %s", show_request(req_data)));
      end else begin
        head = queue[0];
        if (req_data !== head.request)
          fail($sformatf("pixel %0d request %0d of %0d:\n    expected %s\n    shown    %s",
                         head.pixel, head.index, head.count,
                         show_request(head.request), show_request(req_data)));
        if (!head_shown) begin
          head_shown = 1'b1;
          first_showing(head);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus, applied at the falling edge for the next rising edge
  // ==========================================================================
  function automatic void update_reset();
    if (reset_armed && now >= reset_after) begin
      reset_hold  = reset_length;
      reset_armed = 1'b0;
    end
    rst_n = reset_hold == 0;
    if (reset_hold > 0)
      reset_hold--;
  endfunction

  // Inputs that are not valid carry random values, which the tile must
  // ignore.
  function automatic void update_pixels();
    int pick;
    pix_valid = 1'b0;
    pix_slot  = 1'($urandom);
    pix_data  = {12'($urandom), $urandom, $urandom, $urandom, $urandom};
    if (!rst_n || in_reset || credit_at.size() == 0 || credit_at[0] > now + 1 ||
        now + 1 - last_send < spacing)
      return;
    pick = -1;
    for (int i = 0; i < work.size() && pick < 0; i++) begin
      bit blocked;
      if (work[i].load)
        continue;
      blocked = loading && load_slot == work[i].slot;
      for (int j = 0; j < i; j++)
        if (work[j].load && work[j].slot == work[i].slot)
          blocked = 1'b1;
      if (now + 1 <= load_done_edge[work[i].slot])
        blocked = 1'b1;
      if (!blocked)
        pick = i;
      else
        break;
    end
    if (pick < 0)
      return;
    if (gap_percent > 0 && rand_below(100) < gap_percent)
      return;
    drv_pixel = work[pick];
    work.delete(pick);
    pix_valid = 1'b1;
    pix_slot  = drv_pixel.slot;
    pix_data  = drv_pixel.data;
    void'(credit_at.pop_front());
    last_slot_send[drv_pixel.slot] = now + 1;
  endfunction

  function automatic void update_cfg();
    int word;
    cfg_in_valid = 1'b0;
    cfg_in_slot  = 1'($urandom);
    cfg_in_word  = 3'($urandom);
    cfg_in_data  = {$urandom, $urandom};
    if (!rst_n || in_reset)
      return;

    // start the next load once its slot is empty
    if (!loading) begin
      for (int i = 0; i < work.size(); i++) begin
        bit ready;
        if (!work[i].load)
          continue;
        ready = live_in_slot(work[i].slot) == 0 && slot_busy[work[i].slot] == 1'b0 &&
                now + 1 - last_slot_send[work[i].slot] > LOAD_GAP;
        for (int j = 0; j < i; j++)
          if (work[j].slot == work[i].slot)
            ready = 1'b0;
        if (ready) begin
          loading   = 1'b1;
          load_slot = work[i].slot;
          load_desc = work[i].desc;
          for (int w = 0; w < 8; w++)
            load_words.push_back(w);
          if (work[i].shuffle)
            load_words.shuffle();
          work.delete(i);
        end
        break;
      end
    end

    // one word per cycle, with gaps if asked for
    if (!loading || (cfg_gap_percent > 0 && rand_below(100) < cfg_gap_percent))
      return;
    word         = load_words.pop_front();
    cfg_in_valid = 1'b1;
    cfg_in_slot  = load_slot;
    cfg_in_word  = 3'(word);
    cfg_in_data  = load_desc[64*word +: 64];
    if (load_words.size() == 0) begin
      loading = 1'b0;
      load_done_edge[load_slot] = now + 1;
    end
  endfunction

  function automatic void update_accept();
    bit accept;
    accept = (accept_mode == ACCEPT_HIGH) ? 1'b1 : (rand_below(100) < accept_percent);
    if (now >= stall_from && now < stall_to)
      accept = 1'b0;
    req_accept = accept;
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
    update_reset();
    update_pixels();
    update_cfg();
    update_accept();
    drv_rst_before = drv_rst_n;
    drv_rst_n      = rst_n;
    drv_pix_valid  = pix_valid;
    drv_accept     = req_accept;
    drv_cfg_valid  = cfg_in_valid;
    drv_cfg_slot   = cfg_in_slot;
    drv_cfg_word   = cfg_in_word;
    drv_cfg_data   = cfg_in_data;
    -> tick;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic run_for(int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic run_work();
    int waited;
    waited = 0;
    while ((work.size() > 0 || loading) && waited < 6000) begin
      @(tick);
      waited++;
    end
  endtask

  task automatic run_until_mark(int mark);
    while (!mark_edge.exists(mark))
      @(tick);
  endtask

  task automatic drain();
    int waited;
    accept_mode     = ACCEPT_HIGH;
    gap_percent     = 0;
    cfg_gap_percent = 0;
    stall_from      = 0;
    stall_to        = 0;
    waited = 0;
    while ((work.size() > 0 || loading || queue.size() > 0) && waited < 3000) begin
      @(tick);
      waited++;
    end
    if (work.size() > 0 || loading)
      fail($sformatf("%0d work items never sent", work.size()));
    if (queue.size() > 0) begin
      fail($sformatf("%0d requests never shown, next %s", queue.size(), show_request(queue[0].request)));
      queue.delete();
    end
    run_for(8);
    if (credit_at.size() != INGRESS_DEPTH)
      fail($sformatf("%0d of %0d ingress credits returned when idle", credit_at.size(), INGRESS_DEPTH));
  endtask

  task automatic start();
    reset_hold = 4;
    while (!(release_edge >= 0 && now >= release_edge + 1))
      @(tick);
  endtask

  function automatic void arm_reset(int after, int length);
    reset_armed  = 1'b1;
    reset_after  = after;
    reset_length = length;
  endfunction

  task automatic wait_reset_done(bit busy);
    int count;
    count = resets_seen;
    while (resets_seen == count || in_reset || now < release_edge + 1)
      @(tick);
    $display("reset at edge %0d discarded %0d requests", release_edge, discarded);
    if (busy && discarded == 0)
      fail("the reset found no request in flight");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Single pixels from idle, both slots before and after their first load,
  // chain words in order and shuffled, and pixels straight behind a load.
  task automatic test_basic();
    start();
    spacing = 32;
    push_random(1'b1);
    push_random(1'b0);
    load(0, make_desc(8, 7, 0, 30), 1'b0);
    load(1, make_desc(5, 4, 4, 6), 1'b1);
    for (int i = 0; i < 14; i++)
      push_lines(1'(rand_below(2)), 1 + i % 8);
    run_work();
    drain();

    spacing = 1;
    load(0, make_desc(9, 8, 1, 100), 1'b1);
    push_narrow(1'b0);
    load(1, make_desc(7, 7, 2, 12), 1'b0);
    for (int i = 0; i < 4; i++)
      push_narrow(1'b0);
    push_narrow(1'b1);
    push_narrow(1'b1);
    drain();
  endtask

  // Pixels paced as the block sends them, at most one every two cycles and
  // three cycles after a credit returns, with one line per mip and the
  // request always taken. A reload of the other slot runs underneath. Then
  // pixels as fast as the credits allow.
  task automatic test_stream();
    start();
    load(0, make_desc(10, 9, 0, 300), 1'b0);
    load(1, make_desc(9, 8, 1, 15), 1'b0);
    spacing      = 2;
    credit_delay = 3;
    paced        = 1'b1;
    for (int i = 0; i < 150; i++)
      push_narrow(1'b0);
    load(1, make_desc(8, 6, 0, 40), 1'b1);
    for (int i = 0; i < 150; i++)
      push_narrow(1'b0);
    for (int i = 0; i < 40; i++)
      push_narrow(1'b1);
    run_work();
    drain();
    if (pixels_bounded < 200)
      fail($sformatf("only %0d pixels were held to the stream bound", pixels_bounded));
    $display("largest first-request latency in the stream %0d", latency_max);

    spacing      = 1;
    credit_delay = 1;
    paced        = 1'b0;
    for (int i = 0; i < 100; i++)
      push_narrow(1'(i % 2));
    drain();
  endtask

  // Stalls of req_accept of 1, 2, 3 and 30 cycles, then random acceptance,
  // under pixels of one to four lines sent as fast as credits allow.
  task automatic test_stalls();
    int lengths [4] = '{1, 2, 3, 30};
    start();
    load(0, make_desc(9, 8, 1, 50), 1'b0);
    load(1, make_desc(5, 4, 4, 3), 1'b1);
    spacing = 1;
    for (int i = 0; i < 700; i++)
      push_lines(1'(i % 2), 1 + rand_below(4));
    run_for(40);
    for (int round = 0; round < 3; round++)
      foreach (lengths[i]) begin
        stall_from = now + 2 + rand_below(3);
        stall_to   = stall_from + lengths[i];
        run_for(lengths[i] + 12);
      end
    accept_mode    = ACCEPT_RANDOM;
    accept_percent = 60;
    run_for(300);
    accept_percent = 25;
    run_for(100);
    work.delete();
    drain();

    // queue of two behind a held request
    // The first pixel has a single request, which stays in the request
    // register, so the queue holds a head not yet started and one pixel
    // behind it. The next pixel must then wait in the ingress FIFO.
    load(0, make_desc(6, 0, 0, 3), 1'b0);
    drain();
    for (int round = 0; round < 3; round++) begin
      int credits_before;
      stall_from = now + 1;
      stall_to   = now + MAX_CYCLES;
      spacing    = 3 + round;
      push_lines(1'b0, 1);
      push_narrow(1'b0);
      push_narrow(1'b0);
      run_work();
      run_for(IDLE_LATENCY + 10);
      credits_before = credits_total;
      push_narrow(1'b0);
      run_work();
      run_for(IDLE_LATENCY + 10);
      if (credits_total != credits_before)
        fail("ingress entry freed while the queue held a pixel behind one not yet started");
      stall_to = now + 1;
      drain();
    end
  endtask

  // Edges and vertices of the cube, on faces of 1, 2 and many texels.
  task automatic test_seams();
    logic [DESC_BITS-1:0] shapes [4];
    shapes[0] = make_desc(10, 10, rand_below(5), 40);
    shapes[1] = make_desc(1, 1, rand_below(5), 3);
    shapes[2] = make_desc(0, 0, 4, 0);
    shapes[3] = make_desc(2, 2, 2, 9);
    start();
    spacing = 2;
    for (int shape = 0; shape < 4; shape++) begin
      load(1'(shape), shapes[shape], 1'(rand_below(2)));
      for (int i = 0; i < 100; i++)
        push_edge(1'(shape), i);
    end
    run_work();
    drain();
  endtask

  // Resets in mid-traffic, during a long stall, during a chain load and for
  // a single cycle. Afterwards both slots read as zeros and tags restart.
  task automatic test_reset();
    start();
    load(0, make_desc(9, 8, 0, 40), 1'b0);
    load(1, make_desc(8, 7, 2, 5), 1'b0);
    spacing = 2;
    for (int i = 0; i < 120; i++)
      push_narrow(1'(i % 2));
    arm_reset(now + 70, 3);
    wait_reset_done(1'b1);
    work.delete();
    plan_desc[0] = '0;
    plan_desc[1] = '0;
    push_random(1'b0);
    push_random(1'b1);
    drain();

    load(0, make_desc(10, 9, 1, 60), 1'b0);
    spacing = 1;
    for (int i = 0; i < 100; i++)
      push_narrow(1'b0);
    run_for(40);
    stall_from = now;
    stall_to   = now + 30;
    arm_reset(now + 24, 2);
    wait_reset_done(1'b1);
    work.delete();
    plan_desc[0] = '0;
    push_narrow(1'b0);
    push_narrow(1'b1);
    drain();

    cfg_gap_percent = 50;
    load(1, make_desc(7, 6, 0, 9), 1'b1);
    push_narrow(1'b1);
    while (!loading)
      @(tick);
    run_for(3);
    arm_reset(now, 1);
    wait_reset_done(1'b0);
    plan_desc[1] = '0;
    push_random(1'b1);
    drain();

    load(0, make_desc(8, 8, 0, 20), 1'b0);
    spacing = 2;
    for (int i = 0; i < 60; i++)
      push_narrow(1'b0);
    arm_reset(now + 60, 1);
    wait_reset_done(1'b1);
    work.delete();
    plan_desc[0] = '0;
    push_random(1'b0);
    drain();
  endtask

  // Footprints over several lines. A pair from idle checks that k requests
  // take k cycles and that the second pixel follows the first at once.
  task automatic test_crossing();
    start();
    load(0, make_desc(7, 6, 4, 20), 1'b0);
    load(1, make_desc(6, 5, 6, 3), 1'b1);
    drain();
    spacing = 1;
    for (int pair = 0; pair < 30; pair++) begin
      bit slot;
      slot = 1'(rand_below(2));
      push_lines(slot, 1 + rand_below(8));
      push_lines(slot, 1 + rand_below(8));
      work[work.size() - 1].follow = 1'b1;
      drain();
    end
    for (int i = 0; i < 80; i++)
      push_lines(1'(rand_below(2)), 2 + rand_below(4));
    drain();
  endtask

  // Random descriptors and loads, special values in every field, random
  // pacing and random acceptance.
  task automatic test_random();
    start();
    plan_desc[0]    = '0;
    plan_desc[1]    = '0;
    accept_mode     = ACCEPT_RANDOM;
    accept_percent  = 70;
    cfg_gap_percent = 20;
    gap_percent     = 20;
    for (int round = 0; round < 10; round++) begin
      spacing = 1 + rand_below(3);
      for (int i = 0; i < 60; i++) begin
        if (rand_below(12) == 0)
          load(1'(rand_below(2)), random_desc(), 1'(rand_below(2)));
        else
          push_random(1'(rand_below(2)));
      end
      run_work();
    end
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int cycles = 0; cycles < 64; cycles++)
      latency_count[cycles] = 0;
    for (int slot = 0; slot < 2; slot++) begin
      desc_store[slot]     = '0;
      plan_desc[slot]      = '0;
      load_done_edge[slot] = -100000;
      last_slot_send[slot] = -100000;
    end
    drv_pixel = '{default: 0};

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "basic":    test_basic();
      "stream":   test_stream();
      "stalls":   test_stalls();
      "seams":    test_seams();
      "reset":    test_reset();
      "crossing": test_crossing();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
