`timescale 1ns/1ps

module veery_pf_tb;

  // REGISTER MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TRAIN_FILTER = 12'h004;
  localparam logic [11:0] SPATIAL_DEGREE = 12'h008;
  localparam logic [11:0] STRIDE_DEGREE = 12'h00C;
  localparam logic [11:0] THROTTLE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  // COUNTERS
  localparam int TRAIN_EVENTS = 0;
  localparam int TRAIN_DROPPED = 1;
  localparam int REGION_ALLOCATIONS = 2;
  localparam int REGION_TRAINED = 3;
  localparam int REGION_UNTRAINABLE = 4;
  localparam int PHT_LOOKUPS = 5;
  localparam int PHT_HITS = 6;
  localparam int PHT_LOOKUPS_DROPPED = 7;
  localparam int PHT_UPDATES_DROPPED = 8;
  localparam int REPLAY_DROPPED = 9;
  localparam int STRIDE_CANDIDATES = 10;
  localparam int CANDIDATES_FILTERED = 11;
  localparam int CANDIDATES_DROPPED = 12;
  localparam int REQUESTS_ISSUED = 13;
  localparam int FEEDBACK_USED = 14;
  localparam int FEEDBACK_UNUSED = 15;

  // Must follow REGION_ENTRIES of the design, which the bench cannot read.
  localparam int ENTRIES = 48;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;

  localparam logic [15:0] LOAD = 16'h0001;
  localparam logic [15:0] STORE = 16'h0002;
  localparam logic [15:0] RFO = 16'h0004;

  // CLOCKS
  real core_period = 1.176;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset, so its edges walk across the core clock.
  initial begin
    #1.713;
    forever #2.0 fab_clk = ~fab_clk;
  end

  // DUT PINS
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        trn_valid = 1'b0;
  logic [47:0] trn_pc = '0;
  logic [45:0] trn_line = '0;
  logic [15:0] trn_type = '0;
  logic [1:0]  trn_status = '0;
  logic        req0_valid;
  logic        req0_ready = 1'b0;
  logic [47:0] req0_data;
  logic        req1_valid;
  logic        req1_ready = 1'b0;
  logic [47:0] req1_data;
  logic        fb_valid = 1'b0;
  logic [49:0] fb_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [19:0] scan_out;

  // BUS MODEL
  // The data phase decides whose ready reaches ahb_hready; the other slave has its own wait states.
  logic bus_data_ours = 1'b0;
  logic bus_other_ready = 1'b1;

  assign ahb_hready = bus_data_ours ? ahb_hreadyout : bus_other_ready;

  veery_pf dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .trn_valid     (trn_valid),
    .trn_pc        (trn_pc),
    .trn_line      (trn_line),
    .trn_type      (trn_type),
    .trn_status    (trn_status),
    .req0_valid    (req0_valid),
    .req0_ready    (req0_ready),
    .req0_data     (req0_data),
    .req1_valid    (req1_valid),
    .req1_ready    (req1_ready),
    .req1_data     (req1_data),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  bit checks_on = 1'b0;
  real watchdog_ns = 400000.0;
  event core_tick_done;
  event fab_tick_done;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s [%s, core cycle %0d, fabric cycle %0d, %0.3f ns]", message, test_name, core_cycle,
             fab_cycle, $realtime);
    if (errors >= 6) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(input string message);
    if (verbose) $display("%0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // KEYS AND ADDRESSES
  typedef struct {
    bit [27:0] t;
    bit [47:0] pc;
    bit [63:0] pattern;
  } key_t;

  bit key_taken [bit [22:0]];
  bit [39:0] fresh_next = '0;

  function automatic bit [21:0] pc_hash(input bit [47:0] pc);
    return pc[21:0] ^ pc[43:22] ^ {18'b0, pc[47:44]};
  endfunction

  function automatic bit [8:0] key_index(input bit [27:0] t);
    return t[8:0] ^ t[17:9] ^ t[26:18];
  endfunction

  function automatic bit [13:0] key_tag(input bit [27:0] t);
    return t[27:14] ^ t[13:0];
  endfunction

  function automatic bit [22:0] key_id(input bit [27:0] t);
    return {key_index(t), key_tag(t)};
  endfunction

  function automatic bit [47:0] pc_for_hash(input bit [21:0] hash);
    bit [47:0] pc;
    pc[47:22] = 26'($urandom);
    pc[21:0] = hash ^ pc[43:22] ^ {18'b0, pc[47:44]};
    return pc;
  endfunction

  function automatic bit [47:0] random_pc();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // The count keeps regions apart; the random upper bits make every line address bit toggle within a run.
  function automatic bit [39:0] fresh_region();
    fresh_next = fresh_next + 40'd3;
    return {fresh_next[39:36], fresh_next[35:20] ^ 16'($urandom), fresh_next[19:0]};
  endfunction

  function automatic bit [63:0] random_pattern(input bit [5:0] trigger, input int lines);
    bit [63:0] pattern;
    pattern = 64'd1 << trigger;
    while ($countones(pattern) < lines) begin
      pattern[$urandom_range(63)] = 1'b1;
    end
    return pattern;
  endfunction

  function automatic key_t key_from_t(input bit [27:0] t, input int lines);
    key_t key;
    key.t = t;
    key.pc = pc_for_hash(t[27:6]);
    key.pattern = random_pattern(t[5:0], lines);
    key_taken[key_id(t)] = 1'b1;
    return key;
  endfunction

  function automatic key_t new_key(input int lines);
    bit [27:0] t;
    do begin
      t = 28'($urandom);
    end while (key_taken.exists(key_id(t)));
    return key_from_t(t, lines);
  endfunction

  function automatic key_t key_in_set(input bit [8:0] index, input int lines);
    bit [27:0] t;
    do begin
      t = 28'($urandom);
      t[8:0] = index ^ t[17:9] ^ t[26:18];
    end while (key_taken.exists(key_id(t)));
    return key_from_t(t, lines);
  endfunction

  function automatic key_t key_in_bank(input bit bank, input int lines, input bit [8:0] avoid [$] = {});
    bit [8:0] index;
    bit clash;
    do begin
      index = {bank, 8'($urandom)};
      clash = 1'b0;
      foreach (avoid[i]) if (avoid[i] == index) clash = 1'b1;
    end while (clash);
    return key_in_set(index, lines);
  endfunction

  // SPATIAL REFERENCE
  bit rm_valid [ENTRIES];
  bit [39:0] rm_tag [ENTRIES];
  bit rm_used [ENTRIES];
  bit rm_trained [ENTRIES];
  bit [63:0] rm_bitmap [ENTRIES];
  bit [27:0] rm_trigger [ENTRIES];
  bit rm_untrainable [ENTRIES];
  int expected_replay_dropped = 0;
  int expected_untrainable = 0;
  int expected_updates_dropped = 0;
  bit [1:0] pm_conf [512][4];
  bit [13:0] pm_tag [512][4];
  bit [63:0] pm_pattern [512][4];
  int last_victim = -1;
  bit last_evicted_trained = 1'b0;

  bit [15:0] m_class_mask = 16'h0007;
  bit [3:0] m_status_mask = 4'h7;
  bit m_spatial_enable = 1'b1;
  int m_spatial_degree = 16;
  int m_replay_threshold = 1;
  longint mc_train = 0;
  longint mc_alloc = 0;
  longint mc_trained = 0;
  longint mc_lookups = 0;
  longint mc_hits = 0;

  function automatic void model_reset();
    for (int i = 0; i < ENTRIES; i++) begin
      rm_valid[i] = 1'b0;
      rm_used[i] = 1'b0;
      rm_trained[i] = 1'b0;
      rm_untrainable[i] = 1'b0;
    end
    expected_replay_dropped = 0;
    expected_untrainable = 0;
    expected_updates_dropped = 0;
    for (int s = 0; s < 512; s++) begin
      for (int w = 0; w < 4; w++) begin
        pm_conf[s][w] = 2'd0;
      end
    end
    mc_train = 0;
    mc_alloc = 0;
    mc_trained = 0;
    mc_lookups = 0;
    mc_hits = 0;
  endfunction

  function automatic int model_next_victim();
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rm_valid[i]) return i;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rm_used[i]) return i;
    end
    return -1;
  endfunction

  function automatic int model_entry_of(input bit [39:0] region);
    for (int i = 0; i < ENTRIES; i++) begin
      if (rm_valid[i] && rm_tag[i] == region) return i;
    end
    return -1;
  endfunction

  function automatic void pht_update(input bit [27:0] t, input bit [63:0] pattern);
    bit [8:0] set;
    bit [13:0] tag;
    int way;
    set = key_index(t);
    tag = key_tag(t);
    way = -1;
    for (int w = 0; w < 4; w++) begin
      if (way < 0 && pm_conf[set][w] != 0 && pm_tag[set][w] == tag) way = w;
    end
    if (way >= 0) begin
      if (pm_pattern[set][way] == pattern) begin
        if (pm_conf[set][way] != 2'd3) pm_conf[set][way] = pm_conf[set][way] + 2'd1;
      end else begin
        pm_pattern[set][way] = pattern;
        pm_conf[set][way] = 2'd1;
      end
      return;
    end
    for (int w = 0; w < 4; w++) begin
      if (way < 0 && pm_conf[set][w] == 0) way = w;
    end
    if (way < 0) begin
      way = 0;
      for (int w = 1; w < 4; w++) begin
        if (pm_conf[set][w] < pm_conf[set][way]) way = w;
      end
    end
    pm_tag[set][way] = tag;
    pm_conf[set][way] = 2'd1;
    pm_pattern[set][way] = pattern;
  endfunction

  // RECENT-ISSUE WINDOW
  // A ring of 32 slots with one write pointer, filled at the handshakes, channel 0 ahead of channel 1.
  // A slot cleared by evicted-unused feedback stays empty until the pointer reaches it.
  localparam int WINDOW = 32;
  bit [45:0] window_line [WINDOW];
  bit window_valid [WINDOW];
  longint window_cycle [WINDOW];        // core cycle of the slot's handshake
  int window_channel [WINDOW];
  int window_pointer = 0;
  bit window_live = 1'b0;
  bit window_in_reset = 1'b0;
  bit window_clear_due = 1'b0;
  bit [45:0] window_clear_line = '0;
  longint window_last [bit [45:0]];    // number of the line's last issue
  longint window_checked = 0;
  longint window_after_clear = 0;
  longint window_pairs = 0;
  longint window_repeats = 0;
  longint window_clears = 0;
  longint window_hits = 0;

  function automatic void window_empty();
    for (int i = 0; i < WINDOW; i++) window_valid[i] = 1'b0;
    window_pointer = 0;
    window_clear_due = 1'b0;
    window_last.delete();
  endfunction

  function automatic bit filter_holds(input bit [45:0] line);
    if (!window_live) return 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (window_valid[i] && window_line[i] == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void window_issue(input bit [45:0] line, input int channel);
    int slot;
    slot = -1;
    for (int i = 0; i < WINDOW; i++) begin
      if (window_valid[i] && window_line[i] == line) slot = i;
    end
    window_checked++;
    if (slot >= 0) begin
      window_hits++;
      fail($sformatf("line %012h issued on req%0d while its issue on req%0d at core cycle %0d is still in the recent-issue window (%0d issues between them)",
                     line, channel, window_channel[slot], window_cycle[slot], (window_pointer - slot + WINDOW - 1) % WINDOW));
    end else if (window_last.exists(line)) begin
      window_repeats++;
      if (window_checked - window_last[line] <= WINDOW) window_after_clear++;
    end
    window_last[line] = window_checked;
    window_line[window_pointer] = line;
    window_valid[window_pointer] = 1'b1;
    window_cycle[window_pointer] = core_cycle;
    window_channel[window_pointer] = channel;
    window_pointer = (window_pointer + 1) % WINDOW;
  endfunction

  // Feedback is registered at the pins, so a clear sampled at one edge acts at the next, on the lines held
  // before that edge's handshakes enter. Handshakes in the first cycles of a core reset, before it reaches
  // the queue, are still checked; the window empties once the reset pin is released.
  function automatic void window_monitor();
    if (!core_rst_n) begin
      window_in_reset = 1'b1;
    end else if (window_in_reset) begin
      window_empty();
      window_live = 1'b1;
      window_in_reset = 1'b0;
    end
    if (!window_live) return;

    if (window_clear_due) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (window_valid[i] && window_line[i] == window_clear_line) begin
          window_valid[i] = 1'b0;
          window_clears++;
        end
      end
    end

    if (req0_valid && req0_ready) window_issue(req0_data[45:0], 0);
    if (req1_valid && req1_ready) window_issue(req1_data[45:0], 1);
    if (req0_valid && req0_ready && req1_valid && req1_ready) window_pairs++;

    window_clear_due = fb_valid && !fb_data[48];
    window_clear_line = fb_data[45:0];
  endfunction

  function automatic void window_report();
    $display("recent-issue window: %0d issues checked, %0d in pairs of one cycle, %0d slots cleared by feedback",
             window_checked, 2 * window_pairs, window_clears);
    $display("recent-issue window: %0d lines issued again after leaving it, %0d of them within %0d issues after a clear",
             window_repeats, window_after_clear, WINDOW);
    if (window_hits != 0) $display("recent-issue window: %0d lines issued again inside it", window_hits);
    if (window_checked == 0) fail("recent-issue window: no issue was checked");
  endfunction

  // Expected replays skip lines that sit in the recent-issue filter at the trigger.
  bit sb_on = 1'b0;
  int unsigned expected_count [bit [47:0]];
  int unsigned observed_count [bit [47:0]];

  function automatic void expect_word(input bit [47:0] word);
    if (!sb_on) return;
    if (expected_count.exists(word)) expected_count[word]++;
    else expected_count[word] = 1;
  endfunction

  function automatic void expect_replay(input bit [39:0] region, input bit [5:0] trigger, input bit [63:0] pattern,
                                        input bit [1:0] conf);
    bit [63:0] lines;
    int kept;
    lines = pattern & ~(64'd1 << trigger);
    kept = 0;
    for (int o = 0; o < 64; o++) begin
      if (lines[o] && kept < m_spatial_degree) begin
        kept++;
        if (!filter_holds({region, 6'(o)})) expect_word({conf == 2'd3, 1'b0, region, 6'(o)});
      end
    end
  endfunction

  function automatic void model_event(input bit [47:0] pc, input bit [45:0] line, input bit [15:0] kind,
                                      input bit [1:0] status);
    bit [39:0] region;
    bit [5:0] offset;
    bit [27:0] t;
    int entry;
    int victim;
    bit all_used;
    bit evict;
    bit [27:0] evict_key;
    bit [63:0] evict_pattern;
    bit [8:0] set;
    if ((kind & m_class_mask) == 0 || !m_status_mask[status]) return;
    mc_train++;
    region = line[45:6];
    offset = line[5:0];
    t = {pc_hash(pc), offset};
    entry = model_entry_of(region);
    last_victim = -1;
    last_evicted_trained = 1'b0;
    if (entry >= 0) begin
      rm_used[entry] = 1'b1;
      rm_trained[entry] = !rm_untrainable[entry];
      rm_bitmap[entry][offset] = 1'b1;
    end else begin
      victim = model_next_victim();
      if (victim < 0) begin
        fail("bench model: no victim");
        return;
      end
      evict = rm_valid[victim] && rm_trained[victim];
      evict_key = rm_trigger[victim];
      evict_pattern = rm_bitmap[victim];
      last_victim = victim;
      last_evicted_trained = evict;
      entry = victim;
      rm_valid[entry] = 1'b1;
      rm_tag[entry] = region;
      rm_used[entry] = 1'b1;
      rm_trained[entry] = 1'b0;
      rm_untrainable[entry] = 1'b0;
      rm_bitmap[entry] = 64'd1 << offset;
      rm_trigger[entry] = t;
      mc_alloc++;
      if (m_spatial_enable) begin
        mc_lookups++;
        set = key_index(t);
        for (int w = 0; w < 4; w++) begin
          if (pm_conf[set][w] != 0 && pm_tag[set][w] == key_tag(t) && pm_conf[set][w] >= m_replay_threshold) begin
            mc_hits++;
            expect_replay(region, offset, pm_pattern[set][w], pm_conf[set][w]);
          end
        end
      end
      if (evict) begin
        mc_trained++;
        pht_update(evict_key, evict_pattern);
      end
    end
    all_used = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rm_valid[i] || !rm_used[i]) all_used = 1'b0;
    end
    if (all_used) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (i != entry) rm_used[i] = 1'b0;
      end
    end
  endfunction

  // EVENT QUEUE
  typedef struct {
    bit valid;
    bit [47:0] pc;
    bit [45:0] line;
    bit [15:0] kind;
    bit [1:0] status;
    bit model;
    bit reopen;
    bit measure;
    bit quiet;
    bit use_feedback;
    bit feedback_valid;
    bit [49:0] feedback;
  } event_t;

  event_t event_queue [$];
  longint events_sent = 0;

  // PAGES AND TRIGGERS
  // A page is recent while at most PAGE_WINDOW cycles with a ready channel have passed since its last event:
  // four replays of 63 lines, the 16 queue entries, both channels and the pipeline take less.
  localparam longint PAGE_WINDOW = 300;
  longint ready_cycles = 0;
  longint page_touch [bit [39:0]];
  longint page_age_largest = 0;
  bit [63:0] touched_lines [bit [39:0]];
  bit [5:0] open_line [bit [39:0]];
  bit reopened [bit [39:0]];

  function automatic void ev_push(input bit [47:0] pc, input bit [45:0] line, input bit [15:0] kind = LOAD,
                                  input bit [1:0] status = 2'd1, input bit model = 1'b1, input bit measure = 1'b0);
    event_t item;
    item = '{default: '0};
    item.valid = 1'b1;
    item.pc = pc;
    item.line = line;
    item.kind = kind;
    item.status = status;
    item.model = model;
    item.measure = measure;
    event_queue.push_back(item);
  endfunction

  function automatic void idle_push(input int cycles);
    event_t item;
    item = '{default: '0};
    for (int i = 0; i < cycles; i++) event_queue.push_back(item);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_tick_done);
  endtask

  task automatic ev_drain();
    while (event_queue.size() != 0) @(core_tick_done);
  endtask

  task automatic drain(input int cycles);
    ev_drain();
    wait_core(cycles);
  endtask

  // BACKGROUND TRAFFIC
  int bg_mode = 0;
  int ready_mode = 0;
  int feedback_mode = 0;
  int feedback_rate = 30;
  int feedback_used_pct = 75;
  bit [39:0] pool_region [96];
  bit [47:0] pool_pc [96];
  bit [5:0] pool_offset [96];
  bit [63:0] pool_footprint [96];
  bit [39:0] pool_recent [4];
  bit [47:0] stream_pc [3];
  bit [45:0] stream_line [3];
  int stream_stride [3];
  bit [15:0] bg_kind_force = 16'h0;

  function automatic void pool_setup();
    bit [39:0] base;
    base = {4'hB, 36'($urandom)};
    for (int i = 0; i < 96; i++) begin
      pool_region[i] = base + 40'(i * 5);
      pool_pc[i] = random_pc();
      pool_offset[i] = 6'($urandom);
      pool_footprint[i] = random_pattern(pool_offset[i], 4 + $urandom_range(20));
    end
    for (int i = 0; i < 4; i++) pool_recent[i] = pool_region[i];
    for (int i = 0; i < 3; i++) begin
      stream_pc[i] = random_pc();
      stream_line[i] = {fresh_region(), 6'd0};
      fresh_next = fresh_next + 40'd400;
    end
    stream_stride[0] = 1;
    stream_stride[1] = 3;
    stream_stride[2] = -2;
  endfunction

  function automatic bit [15:0] random_kind();
    int pick;
    pick = $urandom_range(99);
    if (bg_kind_force != 0) return bg_kind_force;
    if (pick < 55) return LOAD;
    if (pick < 75) return STORE;
    if (pick < 85) return RFO;
    return 16'd1 << $urandom_range(15);
  endfunction

  function automatic event_t bg_event();
    event_t item;
    int pick;
    int r;
    int o;
    item = '{default: '0};
    pick = $urandom_range(99);
    if (pick < 8) return item;
    item.valid = 1'b1;
    item.kind = random_kind();
    item.status = 2'($urandom_range(3));
    item.reopen = 1'b1;
    if (pick < 28) begin
      r = $urandom_range(95);
      item.pc = pool_pc[r];
      item.line = {pool_region[r], pool_offset[r]};
      pool_recent[$urandom_range(3)] = pool_region[r];
    end else if (pick < 70) begin
      r = $urandom_range(3);
      for (int i = 0; i < 96; i++) begin
        if (pool_region[i] == pool_recent[r]) begin
          do o = $urandom_range(63); while (!pool_footprint[i][o] && $urandom_range(9) != 0);
        end
      end
      item.pc = random_pc();
      item.line = {pool_recent[r], 6'(o)};
    end else if (pick < 94) begin
      r = $urandom_range(2);
      stream_line[r] = stream_line[r] + 46'(stream_stride[r]);
      item.pc = stream_pc[r];
      item.line = stream_line[r];
    end else begin
      item.pc = random_pc();
      item.line = {fresh_region(), 6'($urandom)};
    end
    return item;
  endfunction

  // CORE SIDE MONITOR
  longint core_low_edges = 0;
  longint core_high_edges = 0;
  bit core_seen_reset = 1'b0;
  bit previous0_valid = 1'b0;
  bit previous0_ready = 1'b0;
  bit [47:0] previous0_data = '0;
  bit previous1_valid = 1'b0;
  bit previous1_ready = 1'b0;
  bit [47:0] previous1_data = '0;
  longint handshakes = 0;
  longint handshakes_since_reset = 0;
  bit [47:0] issued_history [$];
  bit latency_armed = 1'b0;
  longint latency_start = 0;
  int latency_last = -1;
  longint feedback_used_sent = 0;
  longint feedback_unused_sent = 0;
  bit trace_requests = 1'b0;

  // Tables since the last core reset. The first event of a region opens it unless the region can be opened
  // again (random traffic, model vectors) or the event may not train (reset, init sweep, filtered class or status).
  function automatic void touch(input bit [45:0] line, input bit [15:0] kind, input bit [1:0] status,
                                input bit reopen);
    bit [39:0] region;
    region = line[45:6];
    page_touch[region] = ready_cycles;
    if (touched_lines.exists(region)) touched_lines[region][line[5:0]] = 1'b1;
    else touched_lines[region] = 64'd1 << line[5:0];
    if (reopen || !core_rst_n || core_high_edges < 300 || (kind & m_class_mask) == 0 || !m_status_mask[status])
      reopened[region] = 1'b1;
    else if (!open_line.exists(region)) open_line[region] = line[5:0];
  endfunction

  function automatic void forget_regions();
    if (touched_lines.num() == 0) return;
    touched_lines.delete();
    open_line.delete();
    reopened.delete();
  endfunction

  function automatic void take_handshake(input bit [47:0] word, input int channel);
    bit [39:0] region;
    longint age;
    region = word[45:6];
    handshakes++;
    handshakes_since_reset++;
    if (trace_requests) $display("request ch%0d %012h at core cycle %0d", channel, word, core_cycle);
    age = page_touch.exists(region) ? ready_cycles - page_touch[region] : -1;
    if (age < 0) fail($sformatf("request %012h leaves the pages of the training events", word));
    if (age > PAGE_WINDOW) fail($sformatf("request %012h in a page last trained %0d ready cycles ago", word, age));
    if (age > page_age_largest) page_age_largest = age;
    if (!word[46] && touched_lines.exists(region) && touched_lines[region] == 64'd1 << word[5:0])
      fail($sformatf("spatial request %012h in a region trained only at that line", word));
    else if (!word[46] && open_line.exists(region) && !reopened.exists(region) && open_line[region] == word[5:0])
      fail($sformatf("spatial request %012h carries the trigger line of its own replay", word));
    if (observed_count.exists(word)) observed_count[word]++;
    else observed_count[word] = 1;
    if (sb_on && observed_count[word] > (expected_count.exists(word) ? expected_count[word] : 0))
      fail($sformatf("request %012h is not predicted by the reference", word));
    issued_history.push_back(word);
    if (issued_history.size() > 64) void'(issued_history.pop_front());
  endfunction

  function automatic void core_monitor();
    bit quiet;
    bit settled;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_seen_reset = 1'b1;
      forget_regions();
      handshakes_since_reset = 0;
      feedback_used_sent = 0;
      feedback_unused_sent = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (req0_ready || req1_ready) ready_cycles++;
    quiet = core_seen_reset && ((!core_rst_n && core_low_edges >= 5) || (core_rst_n && core_high_edges <= 255));
    if (quiet && (req0_valid || req1_valid))
      fail("request valid while the core is in reset or its init sweep");
    settled = checks_on && core_rst_n && core_high_edges >= 8;
    if (settled) begin
      if (previous0_valid && !previous0_ready && (!req0_valid || req0_data != previous0_data))
        fail($sformatf("req0 changed before its handshake (was %012h)", previous0_data));
      if (previous1_valid && !previous1_ready && (!req1_valid || req1_data != previous1_data))
        fail($sformatf("req1 changed before its handshake (was %012h)", previous1_data));
      if (req0_valid && req1_valid && req0_data[45:0] == req1_data[45:0])
        fail($sformatf("both channels hold line %012h", req0_data[45:0]));
      if (latency_armed && (req0_valid || req1_valid)) begin
        latency_last = int'(core_cycle - latency_start - 1);
        latency_armed = 1'b0;
      end
      if (req0_valid && req0_ready) take_handshake(req0_data, 0);
      if (req1_valid && req1_ready) take_handshake(req1_data, 1);
    end
    previous0_valid = req0_valid;
    previous0_ready = req0_ready;
    previous0_data = req0_data;
    previous1_valid = req1_valid;
    previous1_ready = req1_ready;
    previous1_data = req1_data;
  endfunction

  // CORE SIDE DRIVERS
  function automatic void drive_idle();
    trn_valid <= 1'b0;
    trn_pc <= random_pc();
    trn_line <= {14'($urandom), 32'($urandom)};
    trn_type <= 16'($urandom);
    trn_status <= 2'($urandom);
  endfunction

  function automatic void drive_event(input event_t item);
    if (!item.valid) begin
      drive_idle();
      return;
    end
    trn_valid <= 1'b1;
    trn_pc <= item.pc;
    trn_line <= item.line;
    trn_type <= item.kind;
    trn_status <= item.status;
    touch(item.line, item.kind, item.status, item.reopen);
    events_sent++;
    if (item.model) begin
      bit expecting;
      if (!core_rst_n || core_high_edges < 300) fail("bench: modelled event inside a core reset or init sweep");
      expecting = sb_on;
      if (item.quiet) sb_on = 1'b0;
      model_event(item.pc, item.line, item.kind, item.status);
      sb_on = expecting;
    end
    if (item.measure) begin
      latency_start = core_cycle;
      latency_armed = 1'b1;
    end
  endfunction

  bit [49:0] feedback_queue [$];

  function automatic void drive_feedback(input bit valid, input bit [49:0] word);
    fb_valid <= valid;
    if (!valid) begin
      fb_data <= {18'($urandom), 32'($urandom)};
      return;
    end
    fb_data <= word;
    if (word[48]) feedback_used_sent++;
    else feedback_unused_sent++;
  endfunction

  function automatic void core_drive();
    event_t item;
    bit [47:0] word;
    bit used;
    if (event_queue.size() != 0) begin
      item = event_queue.pop_front();
      drive_event(item);
    end else if (bg_mode != 0) begin
      item = bg_event();
      drive_event(item);
    end else begin
      item = '{default: '0};
      drive_idle();
    end
    if (item.use_feedback) begin
      drive_feedback(item.feedback_valid, item.feedback);
    end else if (feedback_queue.size() != 0) begin
      drive_feedback(1'b1, feedback_queue.pop_front());
    end else if (feedback_mode != 0 && issued_history.size() != 0 && $urandom_range(99) < feedback_rate) begin
      word = issued_history[$urandom_range(issued_history.size() - 1)];
      used = $urandom_range(99) < feedback_used_pct;
      drive_feedback(1'b1, {used && $urandom_range(3) == 0, used, word});
    end else begin
      drive_feedback(1'b0, '0);
    end
    case (ready_mode)
      0: begin
        req0_ready <= 1'b1;
        req1_ready <= 1'b1;
      end
      1: begin
        req0_ready <= 1'($urandom);
        req1_ready <= 1'($urandom);
      end
      3: begin
        req0_ready <= 1'b0;
        req1_ready <= 1'b0;
      end
      default: begin
        req0_ready <= $urandom_range(9) < 8;
        req1_ready <= $urandom_range(9) < 7;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    window_monitor();
    core_monitor();
    core_drive();
    -> core_tick_done;
  end

  // AHB MASTER
  typedef struct {
    int id;
    bit ours;
    bit [11:0] addr;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit [31:0] wdata;
  } transfer_t;

  typedef struct {
    bit done;
    bit error;
    bit aborted;
    bit [31:0] data;
    bit ready_at_accept;
    longint accept_cycle;
    longint end_cycle;
    real end_time;
  } result_t;

  transfer_t ahb_queue [$];
  result_t ahb_result [int];
  int ahb_next_id = 0;
  transfer_t address_phase;
  bit address_on = 1'b0;
  transfer_t data_phase;
  bit data_on = 1'b0;
  int other_wait = 0;
  longint fab_low_edges = 0;
  longint fab_high_edges = 0;
  bit fab_seen_reset = 1'b0;
  bit error_first_seen = 1'b0;

  function automatic void drive_address_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
  endfunction

  function automatic void drive_address(input transfer_t item);
    ahb_hsel <= item.ours;
    ahb_htrans <= item.trans;
    ahb_haddr <= item.addr;
    ahb_hwrite <= item.write;
    ahb_hsize <= item.size;
  endfunction

  function automatic void abort_transfer(input int id);
    ahb_result[id].aborted = 1'b1;
  endfunction

  function automatic void fab_monitor();
    bit settled;
    if (!fab_rst_n) begin
      fab_low_edges++;
      fab_high_edges = 0;
      fab_seen_reset = 1'b1;
    end else begin
      fab_low_edges = 0;
      fab_high_edges++;
    end
    settled = checks_on && fab_rst_n && fab_high_edges >= 6;
    if (settled) begin
      if (error_first_seen && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      if (bus_data_ours && ahb_hresp && ahb_hreadyout && !error_first_seen)
        fail("ERROR response without its first cycle");
      if (!bus_data_ours && !ahb_hreadyout)
        fail("ahb_hreadyout low with no data phase of this slave");
      if (bus_data_ours && data_on && !data_phase.trans[1] && !(ahb_hreadyout && !ahb_hresp))
        fail("IDLE or BUSY data phase without a zero-wait OKAY");
    end
    error_first_seen = settled && bus_data_ours && ahb_hresp && !ahb_hreadyout;
  endfunction

  function automatic void ahb_engine();
    if (!fab_rst_n) begin
      if (address_on) abort_transfer(address_phase.id);
      if (data_on) abort_transfer(data_phase.id);
      foreach (ahb_queue[i]) abort_transfer(ahb_queue[i].id);
      ahb_queue.delete();
      address_on = 1'b0;
      data_on = 1'b0;
      drive_address_idle();
      ahb_hwdata <= 32'($urandom);
      bus_data_ours <= 1'b0;
      bus_other_ready <= 1'b1;
      return;
    end
    if (ahb_hready) begin
      if (data_on) begin
        ahb_result[data_phase.id].done = 1'b1;
        ahb_result[data_phase.id].error = data_phase.ours && ahb_hresp;
        ahb_result[data_phase.id].data = ahb_hrdata;
        ahb_result[data_phase.id].end_cycle = fab_cycle;
        ahb_result[data_phase.id].end_time = $realtime;
      end
      data_on = address_on;
      data_phase = address_phase;
      if (address_on) begin
        ahb_result[address_phase.id].ready_at_accept = ahb_hreadyout;
        ahb_result[address_phase.id].accept_cycle = fab_cycle;
      end
      bus_data_ours <= address_on && address_phase.ours;
      if (address_on && !address_phase.ours && address_phase.trans[1]) begin
        other_wait = $urandom_range(2);
        bus_other_ready <= other_wait == 0;
      end else begin
        bus_other_ready <= 1'b1;
      end
      if (address_on && address_phase.write && address_phase.trans[1]) ahb_hwdata <= address_phase.wdata;
      else ahb_hwdata <= 32'($urandom);
      if (ahb_queue.size() != 0) begin
        address_phase = ahb_queue.pop_front();
        address_on = 1'b1;
        drive_address(address_phase);
      end else begin
        address_on = 1'b0;
        drive_address_idle();
      end
    end else if (data_on && !data_phase.ours) begin
      if (other_wait > 0) other_wait--;
      bus_other_ready <= other_wait == 0;
    end
  endfunction

  always @(posedge fab_clk) begin
    fab_cycle++;
    fab_monitor();
    ahb_engine();
    -> fab_tick_done;
  end

  function automatic int ahb_push(input bit ours, input bit [11:0] addr, input bit write, input bit [31:0] wdata,
                                  input bit [2:0] size = 3'd2, input bit [1:0] trans = NONSEQ);
    transfer_t item;
    int id;
    id = ahb_next_id;
    ahb_next_id++;
    item.id = id;
    item.ours = ours;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.trans = trans;
    item.wdata = wdata;
    ahb_result[id] = '{default: '0};
    ahb_queue.push_back(item);
    return id;
  endfunction

  // Puts an address phase on the pins at once, between clock edges; used at a reset release.
  function automatic int ahb_launch_now(input bit [11:0] addr, input bit write, input bit [31:0] wdata);
    int id;
    id = ahb_push(1'b1, addr, write, wdata);
    address_phase = ahb_queue.pop_back();
    address_on = 1'b1;
    drive_address(address_phase);
    return id;
  endfunction

  task automatic ahb_wait(input int id, output result_t result);
    int cycles;
    cycles = 0;
    while (!ahb_result[id].done && !ahb_result[id].aborted) begin
      @(fab_tick_done);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("AHB transfer %0d did not complete", id));
        break;
      end
    end
    result = ahb_result[id];
  endtask

  // REGISTER ACCESS
  bit [31:0] shadow [5];

  function automatic bit [31:0] reset_value(input int index);
    case (index)
      0: return 32'h0000_0003;
      1: return 32'h0007_0007;
      2: return 32'h0010_2002;
      3: return 32'h0004_0801;
      default: return 32'h0201_0100;
    endcase
  endfunction

  function automatic bit [31:0] write_mask(input int index);
    case (index)
      0: return 32'h0000_0003;
      1: return 32'h000F_FFFF;
      2: return 32'h003F_3F3F;
      3: return 32'h000F_0F0F;
      default: return 32'h0303_03FF;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 5; i++) shadow[i] = reset_value(i);
  endfunction

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    result_t result;
    int id;
    id = ahb_push(1'b1, addr, 1'b1, data);
    ahb_wait(id, result);
    if (result.error || result.aborted) fail($sformatf("write of %03h ended with ERROR or was aborted", addr));
    if (addr < 12'h014 && addr[1:0] == 0) shadow[addr[4:2]] = data & write_mask(addr[4:2]);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    result_t result;
    int id;
    id = ahb_push(1'b1, addr, 1'b0, 32'($urandom));
    ahb_wait(id, result);
    if (result.error || result.aborted) fail($sformatf("read of %03h ended with ERROR or was aborted", addr));
    data = result.data;
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic counter_read(input int number, output bit [31:0] value);
    reg_read(COUNTER_BASE + 12'(4 * number), value);
  endtask

  task automatic counter_expect(input int number, input longint value, input string what);
    bit [31:0] data;
    counter_read(number, data);
    if (data !== 32'(value)) fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, number, data, value));
  endtask

  task automatic settle();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[2:0] != 0 && polls < 200);
    if (status[2:0] != 0) fail($sformatf("configuration never settled (STATUS %08h)", status));
    wait_core(4);
    m_spatial_enable = shadow[0][0];
    m_class_mask = shadow[1][15:0];
    m_status_mask = shadow[1][19:16];
    m_spatial_degree = shadow[2][21:16];
    m_replay_threshold = shadow[4][17:16] == 0 ? 1 : int'(shadow[4][17:16]);
  endtask

  task automatic configure(input bit [11:0] addr, input bit [31:0] data);
    reg_write(addr, data);
    settle();
  endtask

  // SCOREBOARD
  function automatic void sb_clear();
    expected_count.delete();
    observed_count.delete();
  endfunction

  task automatic sb_check(input string what);
    int shown;
    shown = 0;
    note($sformatf("%s: %0d distinct requests expected, %0d seen", what, expected_count.num(), observed_count.num()));
    foreach (expected_count[word]) begin
      int unsigned seen;
      seen = observed_count.exists(word) ? observed_count[word] : 0;
      if (seen != expected_count[word] && shown < 6) begin
        fail($sformatf("%s: request %012h seen %0d times, expected %0d", what, word, seen, expected_count[word]));
        shown++;
      end
    end
    foreach (observed_count[word]) begin
      if (!expected_count.exists(word) && shown < 6) begin
        fail($sformatf("%s: unexpected request %012h (%0d times)", what, word, observed_count[word]));
        shown++;
      end
    end
    sb_clear();
  endtask

  task automatic check_model_counters(input string what);
    counter_expect(TRAIN_EVENTS, mc_train, what);
    counter_expect(REGION_ALLOCATIONS, mc_alloc, what);
    counter_expect(REGION_TRAINED, mc_trained, what);
    counter_expect(REGION_UNTRAINABLE, expected_untrainable, what);
    counter_expect(PHT_LOOKUPS, mc_lookups, what);
    counter_expect(PHT_HITS, mc_hits, what);
    counter_expect(PHT_UPDATES_DROPPED, expected_updates_dropped, what);
    counter_expect(REPLAY_DROPPED, expected_replay_dropped, what);
    counter_expect(REQUESTS_ISSUED, handshakes_since_reset, what);
  endtask

  task automatic dump_counters(input string what);
    bit [31:0] value;
    if (!verbose) return;
    for (int n = 0; n < 16; n++) begin
      counter_read(n, value);
      note($sformatf("%s: counter %0d = %0d", what, n, value));
    end
  endtask

  // DIRECTED SEQUENCES
  function automatic void train_region(input key_t key, input int gap = 0, input bit [15:0] kind = LOAD);
    bit [39:0] region;
    int order [$];
    region = fresh_region();
    ev_push(key.pc, {region, key.t[5:0]}, kind);
    idle_push(gap);
    for (int o = 0; o < 64; o++) begin
      if (key.pattern[o] && o != int'(key.t[5:0])) order.push_back(o);
    end
    order.shuffle();
    foreach (order[i]) begin
      ev_push(random_pc(), {region, 6'(order[i])}, kind);
      idle_push(gap);
    end
  endfunction

  function automatic void trigger_key(input key_t key, input bit measure = 1'b0, input bit [15:0] kind = LOAD,
                                      input bit quiet = 1'b0);
    ev_push(key.pc, {fresh_region(), key.t[5:0]}, kind, 2'd1, 1'b1, measure);
    event_queue[event_queue.size() - 1].quiet = quiet;
  endfunction

  // Four cycles a filler keep trained evictions and lookups on one bank below its port rate.
  function automatic void fill(input int count, input int gap = 3, input bit [15:0] kind = LOAD);
    key_t filler;
    for (int i = 0; i < count; i++) begin
      filler = new_key(1);
      ev_push(filler.pc, {fresh_region(), filler.t[5:0]}, kind);
      idle_push(gap);
    end
  endfunction

  // Sends each trigger alone and lets its replay finish before the next one.
  task automatic replay_each(input key_t keys [$], input string what, input int spacing = 40,
                             input bit [15:0] kind = LOAD);
    int worst;
    worst = -1;
    foreach (keys[i]) begin
      latency_last = -1;
      trigger_key(keys[i], 1'b1, kind);
      drain(spacing);
      if (latency_last > worst) worst = latency_last;
    end
    sb_check(what);
    latency_last = worst;
  endtask

  // RESETS
  task automatic core_reset(input real length_ns, input real phase_ns = -1.0);
    @(core_tick_done);
    #(phase_ns < 0.0 ? $urandom_range(999) * core_period / 1000.0 : phase_ns);
    core_rst_n = 1'b0;
    model_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input real length_ns, input real phase_ns = -1.0);
    @(fab_tick_done);
    #(phase_ns < 0.0 ? $urandom_range(999) * 4.0 / 1000.0 : phase_ns);
    fab_rst_n = 1'b0;
    #(length_ns);
    fab_rst_n = 1'b1;
    shadow_reset();
  endtask

  // both resets at their minimum length: 0 core alone, 1 fabric alone, 2 together at a random offset
  task automatic minimum_resets(int kind);
    if (kind == 0) begin
      core_rst_n = 1'b0;
      #20.0;
      core_rst_n = 1'b1;
    end else if (kind == 1) begin
      fab_rst_n = 1'b0;
      #16.0;
      fab_rst_n = 1'b1;
      shadow_reset();
    end else begin
      fork
        begin
          core_rst_n = 1'b0;
          #20.0;
          core_rst_n = 1'b1;
        end
        begin
          #(real'($urandom_range(12000)) / 1000.0);
          fab_rst_n = 1'b0;
          #16.0;
          fab_rst_n = 1'b1;
        end
      join
      shadow_reset();
    end
  endtask

  task automatic wait_sweep();
    while (!core_rst_n || core_high_edges < 300) @(core_tick_done);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #60.0;
    @(fab_tick_done);
    #1.1;
    fab_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    shadow_reset();
    model_reset();
    wait_sweep();
    checks_on = 1'b1;
    settle();
  endtask

  function automatic bit [31:0] random_config(input int index);
    int low;
    int high;
    case (index)
      0: return 32'($urandom_range(3));
      1: return {12'b0, 4'($urandom), 16'($urandom) | 16'(1 << $urandom_range(2))};
      2: begin
        low = $urandom_range(6);
        high = low + $urandom_range(32 - low);
        return {10'b0, 6'($urandom_range(high, low)), 2'b0, 6'(high), 2'b0, 6'(low)};
      end
      3: begin
        low = $urandom_range(3);
        high = low + $urandom_range(15 - low);
        return {12'b0, 4'($urandom_range(high, low)), 4'b0, 4'(high), 4'b0, 4'(low)};
      end
      default: return {6'b0, 2'($urandom), 6'b0, 2'($urandom), 6'b0, 10'($urandom)};
    endcase
  endfunction

  task automatic random_traffic(input int cycles, input int ready = 1);
    ready_mode = ready;
    feedback_mode = 1;
    bg_mode = 1;
    wait_core(cycles);
    bg_mode = 0;
    feedback_mode = 0;
  endtask

  // Counts how many of a fixed set of events train under the class and status masks.
  function automatic int filter_expectation(input bit [15:0] class_mask, input bit [3:0] status_mask);
    int count;
    count = 0;
    for (int c = 0; c < 6; c++) begin
      if (class_mask[c] && status_mask[1]) count++;
    end
    for (int s = 0; s < 4; s++) begin
      if (class_mask[0] && status_mask[s]) count++;
    end
    return count;
  endfunction

  function automatic void filter_events();
    for (int c = 0; c < 6; c++) ev_push(random_pc(), {fresh_region(), 6'($urandom)}, 16'(1 << c), 2'd1, 1'b0);
    for (int s = 0; s < 4; s++) ev_push(random_pc(), {fresh_region(), 6'($urandom)}, LOAD, 2'(s), 1'b0);
  endfunction

  // Four far jumps leave a stride entry at confidence 0 and stride 0 whatever it held.
  function automatic void stride_preamble(input bit [47:0] pc, input bit [15:0] kind, input bit [1:0] status);
    for (int i = 0; i < 4; i++) begin
      ev_push(pc, {fresh_region(), 6'd0} + 46'(i * 4099), kind, status, 1'b0);
      fresh_next = fresh_next + 40'd70;
    end
  endfunction

  // Events at a fixed stride from any line, across pages; returns the candidates expected at the threshold.
  function automatic int stride_run(input bit [47:0] pc, input bit [45:0] base, input int stride, input int events,
                                    input int degree, input int threshold, input bit expect_requests,
                                    input bit [15:0] kind = LOAD, input bit [1:0] status = 2'd1);
    int count;
    int confidence;
    bit [45:0] line;
    bit [45:0] target;
    count = 0;
    confidence = 0;
    if (threshold == 0) threshold = 1;
    note($sformatf("stride run from %012h, stride %0d, degree %0d", base, stride, degree));
    for (int i = 0; i < events; i++) begin
      line = base + 46'(longint'(i) * stride);
      ev_push(pc, line, kind, status, 1'b0);
      if (i >= 2) begin
        if (confidence < 3) confidence++;
        target = line + 46'(longint'(degree) * stride);
        if (confidence >= threshold && degree > 0 && target[45:6] == line[45:6]) begin
          count++;
          if (expect_requests) expect_word({confidence == 3, 1'b1, target});
        end
      end
    end
    return count;
  endfunction

  // Six events at a fixed stride from a fresh page; returns the candidates expected at the threshold.
  function automatic int stride_events(input bit [47:0] pc, input bit [39:0] page, input int start, input int stride,
                                       input int degree, input int threshold, input bit expect_requests,
                                       input bit [15:0] kind = LOAD, input bit [1:0] status = 2'd1);
    int count;
    int confidence;
    int line;
    int target;
    count = 0;
    confidence = 0;
    if (threshold == 0) threshold = 1;
    note($sformatf("stride sequence from %012h, stride %0d", {page, 6'(start)}, stride));
    for (int i = 0; i < 6; i++) begin
      line = start + i * stride;
      ev_push(pc, {page, 6'(line)}, kind, status, 1'b0);
      if (i >= 2) begin
        if (confidence < 3) confidence++;
        target = line + degree * stride;
        if (confidence >= threshold && degree > 0 && target >= 0 && target < 64) begin
          count++;
          if (expect_requests) expect_word({confidence == 3, 1'b1, page, 6'(target)});
        end
      end
    end
    return count;
  endfunction

  // CONFIGURATION AGREEMENT
  // Reads the tuning registers and shows that the core filters, looks up and strides as they say.
  task automatic check_core_follows(input string what, input bit [31:0] expected [5]);
    bit [31:0] value [5];
    bit [31:0] prior [16];
    bit [31:0] later [16];
    int trained;
    int strides;
    bit [15:0] kind;
    bit [1:0] status;
    int threshold;
    bit scoring;
    note({"configuration agreement: ", what});
    scoring = sb_on;
    sb_on = 1'b0;
    for (int i = 0; i < 5; i++) begin
      reg_read(12'(4 * i), value[i]);
      if (value[i] !== expected[i])
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, 4 * i, value[i], expected[i]));
    end
    counter_read(TRAIN_EVENTS, prior[TRAIN_EVENTS]);
    counter_read(PHT_LOOKUPS, prior[PHT_LOOKUPS]);
    counter_read(STRIDE_CANDIDATES, prior[STRIDE_CANDIDATES]);
    filter_events();
    trained = filter_expectation(value[1][15:0], value[1][19:16]);
    kind = 0;
    status = 0;
    strides = 0;
    for (int c = 15; c >= 0; c--) if (value[1][c]) kind = 16'(1 << c);
    for (int s = 3; s >= 0; s--) if (value[1][16 + s]) status = 2'(s);
    threshold = value[4][25:24];
    if (kind != 0 && value[1][16 + status]) begin
      bit [47:0] pc;
      pc = random_pc();
      stride_preamble(pc, kind, status);
      strides = stride_events(pc, fresh_region(), 2, 1, value[3][19:16], threshold, 1'b0, kind, status);
      trained = trained + 10;
      if (!value[0][1]) strides = 0;
    end
    drain(60);
    counter_read(TRAIN_EVENTS, later[TRAIN_EVENTS]);
    counter_read(PHT_LOOKUPS, later[PHT_LOOKUPS]);
    counter_read(STRIDE_CANDIDATES, later[STRIDE_CANDIDATES]);
    if (later[TRAIN_EVENTS] - prior[TRAIN_EVENTS] != 32'(trained))
      fail($sformatf("%s: %0d events trained under TRAIN_FILTER %08h, expected %0d", what,
                     later[TRAIN_EVENTS] - prior[TRAIN_EVENTS], value[1], trained));
    if (!value[0][0] && later[PHT_LOOKUPS] != prior[PHT_LOOKUPS])
      fail($sformatf("%s: PHT lookups with the spatial side disabled", what));
    if (value[0][0] && later[PHT_LOOKUPS] == prior[PHT_LOOKUPS] && trained != 0)
      fail($sformatf("%s: no PHT lookups with the spatial side enabled", what));
    if (later[STRIDE_CANDIDATES] - prior[STRIDE_CANDIDATES] != 32'(strides))
      fail($sformatf("%s: %0d stride candidates, expected %0d (CONTROL %08h, THROTTLE %08h)", what,
                     later[STRIDE_CANDIDATES] - prior[STRIDE_CANDIDATES], strides, value[0], value[4]));
    sb_on = scoring;
  endtask

  function automatic void defaults(output bit [31:0] value [5]);
    for (int i = 0; i < 5; i++) value[i] = reset_value(i);
  endfunction

  task automatic write_random_config();
    for (int i = 0; i < 5; i++) reg_write(12'(4 * i), random_config(i));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    key_t walker [$];
    bit [47:0] demand_pc [8];
    bit [39:0] region;
    longint start_cycle;
    longint window_start;
    longint window_handshakes;
    longint offered;
    longint cycles;
    bit [31:0] value;
    int next_key;
    int step;
    watchdog_ns = 60000.0;
    for (int i = 0; i < 24; i++) walker.push_back(new_key(20 + $urandom_range(16)));
    for (int i = 0; i < 8; i++) demand_pc[i] = random_pc();
    pool_setup();
    feedback_rate = 35;
    feedback_used_pct = 85;
    ready_mode = 0;
    sb_on = 1'b0;
    start_cycle = core_cycle + 1;
    offered = 0;

    // training phase: whole footprints, with single-line visits that keep the region table turning over
    for (int round = 0; round < 2; round++) begin
      foreach (walker[k]) begin
        int order [$];
        region = fresh_region();
        ev_push(walker[k].pc, {region, walker[k].t[5:0]}, LOAD, 2'd1, 1'b0);
        offered++;
        for (int o = 0; o < 64; o++) begin
          if (walker[k].pattern[o] && o != int'(walker[k].t[5:0])) order.push_back(o);
        end
        order.shuffle();
        foreach (order[i]) begin
          ev_push(demand_pc[$urandom_range(7)], {region, 6'(order[i])}, (i % 3 == 0) ? STORE : LOAD, 2'd1, 1'b0);
          offered++;
          if (i % 2 == 1) begin
            key_t filler;
            filler = new_key(1);
            ev_push(filler.pc, {fresh_region(), filler.t[5:0]}, LOAD, 2'd2, 1'b0);
            offered++;
          end
        end
      end
      ev_drain();
    end
    feedback_mode = 1;

    // steady phase: a trained trigger every fourth cycle between three stride streams
    for (int i = 0; i < 3; i++) begin
      stream_pc[i] = random_pc();
      stream_line[i] = {fresh_region(), 6'd32};
      fresh_next = fresh_next + 40'd200;
    end
    stream_stride[0] = 1;
    stream_stride[1] = 2;
    stream_stride[2] = -1;
    next_key = 0;
    step = 0;
    for (int cycle = 0; cycle < 3200; cycle++) begin
      if (cycle % 4 == 0) begin
        ev_push(walker[next_key].pc, {fresh_region(), walker[next_key].t[5:0]}, LOAD, 2'd1, 1'b0);
        next_key = (next_key + 1 + $urandom_range(2)) % walker.size();
      end else begin
        stream_line[step] = stream_line[step] + 46'(stream_stride[step]);
        ev_push(stream_pc[step], stream_line[step], (cycle % 7 == 0) ? STORE : LOAD, 2'($urandom_range(2)), 1'b0);
        step = (step + 1) % 3;
      end
      offered++;
      if (cycle == 400) begin
        ev_drain();
        window_start = core_cycle;
        window_handshakes = handshakes;
      end
    end
    ev_drain();
    window_handshakes = handshakes - window_handshakes;
    cycles = core_cycle - window_start;
    feedback_mode = 0;
    drain(200);
    $display("FIGURE issue_per_cycle %0.3f", real'(window_handshakes) / real'(cycles));
    counter_read(TRAIN_EVENTS, value);
    $display("FIGURE train_per_cycle %0.3f", real'(value) / real'(offered));
    $display("FIGURE cycles %0d", offered);
    if (longint'(value) != offered)
      fail($sformatf("workload: %0d of %0d offered events trained", value, offered));
    counter_expect(TRAIN_DROPPED, 0, "workload");
    counter_expect(REQUESTS_ISSUED, handshakes_since_reset, "workload");
    counter_expect(FEEDBACK_USED, feedback_used_sent, "workload");
    counter_expect(FEEDBACK_UNUSED, feedback_unused_sent, "workload");
    for (int n = 0; n < 16; n++) begin
      counter_read(n, value);
      $display("workload counter %0d: %0d", n, value);
    end
    if (window_handshakes < cycles)
      $display("workload: issue rate below two a cycle over the steady window");
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    key_t keys [$];
    int worst;
    watchdog_ns = 40000.0;
    configure(CONTROL, 32'h1);
    for (int i = 0; i < 8; i++) keys.push_back(new_key(3 + $urandom_range(30)));
    sb_on = 1'b1;
    foreach (keys[i]) train_region(keys[i]);
    fill(140);
    drain(100);
    sb_check("latency training");
    check_model_counters("latency training");
    worst = -1;
    foreach (keys[i]) begin
      latency_last = -1;
      trigger_key(keys[i], 1'b1);
      drain(40);
      $display("latency: trigger %0d reached the pins after %0d cycles", i, latency_last);
      if (latency_last < 0) fail("latency: trigger hit gave no request");
      if (latency_last > worst) worst = latency_last;
    end
    sb_check("latency replays");
    check_model_counters("latency replays");
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9) fail($sformatf("hit latency %0d cycles exceeds 9", worst));
  endtask

  // Core reset, then every entry of the table trained, alternating the pattern banks.
  task automatic trained_table(input int settle);
    core_reset(20.0);
    wait_sweep();
    configure(CONTROL, 32'h0);
    sb_clear();
    for (int i = 0; i < ENTRIES; i++) begin
      train_region(key_in_bank(1'(i % 2), 2));
      idle_push(3);
    end
    drain(settle);
  endtask

  // Bursts of five trained victims from a given entry; the first allocation of each burst is discarded.
  task automatic discard_round(input int align);
    bit [39:0] regions [$];
    int discards [$];
    key_t keys [$];
    bit [31:0] dropped;
    trained_table(40);
    fill(align, 0);
    idle_push(40);
    for (int entry = align; entry + 5 <= ENTRIES - 1; entry += 5) begin
      for (int i = 0; i < 5; i++) begin
        key_t key;
        key = new_key(1);
        regions.push_back(fresh_region());
        if (i == 0) discards.push_back(regions.size() - 1);
        ev_push(key.pc, {regions[regions.size() - 1], key.t[5:0]});
      end
      idle_push(40);
    end
    drain(40);
    foreach (discards[i]) rm_untrainable[model_entry_of(regions[discards[i]])] = 1'b1;
    expected_untrainable = discards.size();
    counter_read(PHT_UPDATES_DROPPED, dropped);
    expected_updates_dropped = dropped;
    for (int i = 0; i < ENTRIES; i++) begin
      key_t key;
      key.t = rm_trigger[i];
      key.pc = pc_for_hash(rm_trigger[i][27:6]);
      keys.push_back(key);
      ev_push(random_pc(), {rm_tag[i], rm_trigger[i][5:0] ^ 6'h21});
      idle_push(1);
    end
    drain(20);
    fill(140);
    drain(80);
    configure(CONTROL, 32'h1);
    replay_each(keys, $sformatf("discards from entry %0d", align), 14);
    check_model_counters($sformatf("discards from entry %0d", align));
  endtask

  // TEST: REGION TABLE
  task automatic test_region();
    key_t fillers [$];
    key_t dirty [$];
    key_t fresh [$];
    key_t chosen [$];
    bit [39:0] regions [$];
    bit [31:0] prior;
    bit [31:0] later;
    key_t first;
    key_t second;
    bit [39:0] first_region;
    int burst;
    watchdog_ns = 80000.0;
    configure(CONTROL, 32'h1);
    sb_on = 1'b1;

    // next victim after a wrap of the used bits is never the entry allocated in that cycle
    for (int i = 0; i < ENTRIES; i++) begin
      fillers.push_back(new_key(1));
      regions.push_back(fresh_region());
      ev_push(fillers[i].pc, {regions[i], fillers[i].t[5:0]});
    end
    for (int i = 1; i < ENTRIES - 1; i++) ev_push(random_pc(), {regions[i], 6'($urandom)});
    drain(20);
    counter_read(REGION_ALLOCATIONS, prior);
    first = new_key(1);
    second = new_key(1);
    first_region = fresh_region();
    ev_push(first.pc, {first_region, first.t[5:0]});
    ev_push(second.pc, {fresh_region(), second.t[5:0]});
    ev_push(random_pc(), {first_region, first.t[5:0] + 6'd1});
    drain(20);
    counter_read(REGION_ALLOCATIONS, later);
    if (later - prior != 2)
      fail($sformatf("region allocated in one cycle was evicted in the next (%0d allocations, expected 2)",
                     later - prior));
    for (int i = 0; i < 60; i++) begin
      key_t a;
      key_t b;
      bit [39:0] region_a;
      a = new_key(1);
      b = new_key(1);
      region_a = fresh_region();
      ev_push(a.pc, {region_a, a.t[5:0]});
      ev_push(b.pc, {fresh_region(), b.t[5:0]});
      ev_push(random_pc(), {region_a, a.t[5:0] ^ 6'h3F});
      idle_push(4);
    end
    drain(40);
    check_model_counters("allocation bursts");

    // dirty rows, then new regions in the same entries train only their own lines
    for (int i = 0; i < ENTRIES; i++) begin
      dirty.push_back(new_key(24 + $urandom_range(20)));
      train_region(dirty[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      fresh.push_back(new_key(2 + $urandom_range(2)));
      train_region(fresh[i]);
      idle_push(2);
    end
    drain(60);

    // back-to-back allocations evict trained regions in consecutive cycles
    configure(CONTROL, 32'h0);
    burst = 2;
    for (int done = 0; done < 150; done += burst) begin
      fill(burst, 0);
      idle_push(24);
      burst = burst == 4 ? 2 : burst + 1;
    end
    drain(100);
    check_model_counters("back-to-back evictions");
    configure(CONTROL, 32'h1);
    replay_each(fresh, "patterns of re-used entries", 16);
    for (int i = 0; i < 16; i++) chosen.push_back(dirty[i]);
    replay_each(chosen, "patterns of dirty entries", 30);
    check_model_counters("region replays");

    // triggers in consecutive cycles under random ready; the second picker moves on to the next pattern
    chosen.delete();
    for (int i = 0; i < 12; i++) begin
      chosen.push_back(new_key(2 + 2 * $urandom_range(3)));
      train_region(chosen[i]);
      idle_push(3);
    end
    fill(140);
    drain(60);
    sb_check("training for consecutive triggers");
    ready_mode = 1;
    for (int group = 0; group < 3; group++) begin
      for (int i = 0; i < 4; i++) trigger_key(chosen[4 * group + i]);
      drain(80);
    end
    ready_mode = 0;
    drain(20);
    sb_check("triggers in consecutive cycles");
    check_model_counters("triggers in consecutive cycles");

    // patterns longer than an odd degree
    // Each group holds two long patterns and a two-line one. The first ends on one line, so the second gives its
    // first line to the other picker, and the next group finds the second pattern one buffer place further on.
    configure(SPATIAL_DEGREE, 32'h0003_2002);
    chosen.delete();
    for (int i = 0; i < 12; i++) begin
      chosen.push_back(new_key(i % 3 == 2 ? 3 : 6 + $urandom_range(6)));
      train_region(chosen[i]);
      idle_push(3);
    end
    fill(140);
    drain(60);
    sb_check("training for patterns over the degree");
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 3; i++) trigger_key(chosen[3 * group + i]);
      idle_push(2);
    end
    drain(60);
    sb_check("patterns over an odd degree");
    check_model_counters("patterns over an odd degree");
    configure(SPATIAL_DEGREE, reset_value(2));

    // the next entry leaves the buffer with the line that the second picker takes from it
    // Both channels stall while a 29-line pattern heads the buffer at the default degree of 16, so two more
    // hits queue behind it. Each pair ends the same way: the first gives its only line (at a degree of
    // one, its only line of the degree) and the second picker takes the lowest line of the second, which
    // must then leave. At the default degree the second holds one line; at a degree of one it holds three
    // to five, of which only the lowest is replayed. No pattern touches offset 0, so an emptied entry that
    // stayed would be seen as a request for offset 0 of its region.
    chosen.delete();
    for (int i = 0; i < 6; i++) begin
      key_t key;
      do begin
        key = new_key(i % 3 == 0 ? 30 : i < 3 ? 2 : 4 + $urandom_range(2));
      end while (key.pattern[0]);
      chosen.push_back(key);
      train_region(chosen[i]);
      idle_push(3);
    end
    fill(140);
    drain(60);
    sb_check("training for next-entry picks");
    counter_read(CANDIDATES_DROPPED, prior);
    ready_mode = 3;
    for (int i = 0; i < 3; i++) trigger_key(chosen[i]);
    wait_core(40);
    ready_mode = 0;
    drain(60);
    sb_check("one-line pattern picked as the next entry");
    ready_mode = 3;
    trigger_key(chosen[3]);
    wait_core(20);
    configure(SPATIAL_DEGREE, 32'h0001_2001);
    trigger_key(chosen[4]);
    trigger_key(chosen[5]);
    wait_core(40);
    ready_mode = 0;
    drain(60);
    sb_check("next entry at the end of a degree of one");
    check_model_counters("next-entry picks");
    counter_expect(CANDIDATES_DROPPED, prior, "next-entry picks");
    configure(SPATIAL_DEGREE, reset_value(2));

    // bursts of five and six trained victims overflow the allocation write buffer
    trained_table(60);
    counter_read(REGION_TRAINED, prior);
    if (prior != 0) fail("write buffer: evictions before the bursts");
    regions.delete();
    for (int i = 0; i < 11; i++) begin
      key_t key;
      key = new_key(1);
      regions.push_back(fresh_region());
      ev_push(key.pc, {regions[i], key.t[5:0]});
      if (i == 4) idle_push(40);
    end
    drain(60);
    expected_untrainable = 3;
    counter_expect(REGION_UNTRAINABLE, 3, "write buffer discards after bursts of 5 and 6");
    counter_expect(REGION_TRAINED, 11, "trained evictions in bursts of 5 and 6");

    // The burst offers six updates in six cycles, more than the queue promises to take, so drops are carried.
    counter_read(PHT_UPDATES_DROPPED, later);
    expected_updates_dropped = later;
    note($sformatf("updates dropped in the bursts: %0d", later));

    // the oldest allocation of each burst lost its writes and never trains, even when hit
    rm_untrainable[model_entry_of(regions[0])] = 1'b1;
    rm_untrainable[model_entry_of(regions[5])] = 1'b1;
    rm_untrainable[model_entry_of(regions[6])] = 1'b1;
    fresh.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      key_t key;
      key.t = rm_trigger[i];
      key.pc = pc_for_hash(rm_trigger[i][27:6]);
      fresh.push_back(key);
      ev_push(random_pc(), {rm_tag[i], rm_trigger[i][5:0] ^ 6'h21});
      idle_push(1);
    end
    drain(20);
    fill(140);
    drain(80);
    configure(CONTROL, 32'h1);
    replay_each(fresh, "regions after write buffer discards", 14);
    check_model_counters("regions after write buffer discards");
    for (int align = 0; align < 5; align++) discard_round(align);

    // hits right after a burst merge into rows still in the write buffer
    // Every victim is trained, so each allocation of a burst reads the trigger macro and the buffer fills from its
    // first entry. The last region of a burst is hit first, while its row is still buffered.
    trained_table(60);
    chosen.delete();
    for (int round = 0; round < 2; round++) begin
      for (burst = 1; burst <= 4; burst++) begin
        key_t group [$];
        regions.delete();
        for (int i = 0; i < burst; i++) begin
          group.push_back(new_key(4 + $urandom_range(3)));
          regions.push_back(fresh_region());
          ev_push(group[i].pc, {regions[i], group[i].t[5:0]});
        end
        for (int i = burst - 1; i >= 0; i--) begin
          for (int o = 0; o < 64; o++) begin
            if (group[i].pattern[o] && o != int'(group[i].t[5:0])) ev_push(random_pc(), {regions[i], 6'(o)});
          end
          chosen.push_back(group[i]);
        end
        idle_push(24);
      end
    end
    drain(40);
    if (mc_trained != 20) fail("bench: a burst allocation found a victim that was not trained");
    fill(ENTRIES + 20);
    drain(60);
    configure(CONTROL, 32'h1);
    replay_each(chosen, "rows merged in the write buffer", 16);
    check_model_counters("rows merged in the write buffer");
  endtask

  // TEST: PATTERN TABLE
  task automatic test_pht();
    key_t hinted;
    key_t same_set [$];
    key_t one [$];
    key_t loop_key;
    key_t forced [$];
    bit [8:0] avoid [$];
    bit [31:0] prior;
    bit [31:0] later;
    bit [8:0] index;
    bit [63:0] first_pattern;
    bit [39:0] region;
    int gaps [8][2];
    watchdog_ns = 120000.0;
    configure(CONTROL, 32'h1);
    sb_on = 1'b1;

    // confidence rises on equal patterns and restarts on a new one
    hinted = new_key(6 + $urandom_range(8));
    for (int round = 0; round < 3; round++) begin
      train_region(hinted);
      fill(ENTRIES + 70);
      drain(40);
    end
    one.delete();
    one.push_back(hinted);
    replay_each(one, "replay at confidence 3");
    hinted.pattern = random_pattern(hinted.t[5:0], 5);
    train_region(hinted);
    fill(ENTRIES + 70);
    drain(40);
    replay_each(one, "replay of a replaced pattern");
    one.delete();
    hinted.pattern = random_pattern(hinted.t[5:0], 5);

    // five keys in one set: the lowest-numbered way of least confidence is replaced
    index = 9'($urandom);
    for (int i = 0; i < 5; i++) same_set.push_back(key_in_set(index, 3 + $urandom_range(6)));
    for (int i = 0; i < 4; i++) train_region(same_set[i]);
    fill(ENTRIES + 70);
    drain(40);
    train_region(same_set[0]);
    train_region(same_set[1]);
    fill(ENTRIES + 70);
    drain(40);
    train_region(same_set[4]);
    fill(ENTRIES + 70);
    drain(40);
    replay_each(same_set, "set replacement");
    check_model_counters("set replacement");

    // two updates to one set with a lookup of that set between them
    gaps = '{'{0, 0}, '{1, 0}, '{0, 1}, '{2, 2}, '{3, 1}, '{1, 3}, '{5, 0}, '{0, 5}};
    for (int iteration = 0; iteration < 10; iteration++) begin
      key_t a;
      key_t b;
      key_t c;
      key_t x;
      key_t d;
      key_t pair [$];
      bit direct;
      direct = iteration >= 8;
      core_reset(20.0);
      wait_sweep();
      settle();
      sb_clear();
      index = 9'($urandom);
      a = key_in_set(index, 3 + $urandom_range(8));
      b = key_in_set(index, 3 + $urandom_range(8));
      c = key_in_set(index, 1);
      x = new_key(1);
      d = new_key(1);
      train_region(a);
      fill(1, 0);
      train_region(b);
      fill(ENTRIES - 3, 0);
      drain(30);
      if (model_next_victim() != 0) fail("bench: stale-read set-up lost its victim order");
      if (direct) begin
        ev_push(c.pc, {fresh_region(), c.t[5:0]});
        idle_push(iteration == 8 ? 0 : 2);
        ev_push(x.pc, {fresh_region(), x.t[5:0]});
        ev_push(d.pc, {fresh_region(), d.t[5:0]});
      end else begin
        ev_push(x.pc, {fresh_region(), x.t[5:0]});
        idle_push(gaps[iteration][0]);
        ev_push(c.pc, {fresh_region(), c.t[5:0]});
        idle_push(gaps[iteration][1]);
        ev_push(d.pc, {fresh_region(), d.t[5:0]});
      end
      drain(80);
      if (mc_trained != 2) fail("bench: stale-read set-up did not evict both trained regions");
      pair.push_back(a);
      pair.push_back(b);
      replay_each(pair, $sformatf("stale read, iteration %0d", iteration));
      check_model_counters($sformatf("stale read, iteration %0d", iteration));
    end

    // updates forced after sixteen cycles under a lookup on their bank every cycle
    core_reset(20.0);
    wait_sweep();
    settle();
    sb_clear();
    avoid.delete();
    forced.delete();
    for (int i = 0; i < 3; i++) begin
      forced.push_back(key_in_bank(1'b0, 3 + $urandom_range(6), avoid));
      avoid.push_back(key_index(forced[i].t));
    end
    foreach (forced[i]) train_region(forced[i]);
    fill(ENTRIES - 3, 0);
    drain(30);
    if (model_next_victim() != 0) fail("bench: forced-update set-up lost its victim order");
    counter_read(PHT_LOOKUPS_DROPPED, prior);
    for (int j = 0; j < 60; j++) begin
      if (j == 40 || j == 43 || j == 46) begin
        trigger_key(forced[(j - 40) / 3]);
      end else begin
        key_t stream;
        stream = key_in_bank(1'b0, 1, avoid);
        ev_push(stream.pc, {fresh_region(), stream.t[5:0]});
      end
    end
    drain(60);
    sb_check("updates forced under a lookup stream");
    counter_read(PHT_LOOKUPS_DROPPED, later);
    note($sformatf("lookups dropped by forced updates: %0d", later - prior));
    if (later == prior || later - prior > 6)
      fail($sformatf("%0d lookups dropped for three forced updates", later - prior));
    counter_expect(PHT_HITS, mc_hits, "updates forced under a lookup stream");

    // one trigger key at full rate; merged updates must not overflow the queue
    core_reset(20.0);
    wait_sweep();
    settle();
    sb_clear();
    sb_on = 1'b0;
    loop_key = new_key(2);
    for (int i = 0; i < 2 * ENTRIES; i++) begin
      region = fresh_region();
      ev_push(loop_key.pc, {region, loop_key.t[5:0]});
      for (int o = 0; o < 64; o++) begin
        if (loop_key.pattern[o] && o != int'(loop_key.t[5:0])) ev_push(random_pc(), {region, 6'(o)});
      end
    end
    drain(120);
    counter_expect(PHT_UPDATES_DROPPED, 0, "one key at full rate");
    counter_expect(REGION_TRAINED, mc_trained, "one key at full rate");
    counter_expect(REGION_UNTRAINABLE, 0, "one key at full rate");

    // Lookups of the loop key meet its own queued updates, so its hit count depends on timing.
    counter_read(PHT_HITS, later);
    if (longint'(later) > mc_hits) fail("one key at full rate: more hits than the key could give");
    mc_hits = later;
    sb_clear();
    sb_on = 1'b1;
    one.push_back(loop_key);
    replay_each(one, "one key at full rate");

    // six hits in consecutive cycles with both channels stalled: the fifth and sixth find the replay buffer full
    configure(SPATIAL_DEGREE, 32'h0020_2002);
    forced.delete();
    for (int i = 0; i < 6; i++) begin
      forced.push_back(new_key(40));
      train_region(forced[i]);
      idle_push(3);
    end
    fill(140);
    drain(80);
    sb_check("training for a full replay buffer");
    dump_counters("before the full replay buffer");
    note($sformatf("model hits %0d lookups %0d", mc_hits, mc_lookups));
    counter_read(CANDIDATES_DROPPED, prior);
    ready_mode = 3;
    for (int i = 0; i < 6; i++) trigger_key(forced[i], 1'b0, LOAD, i >= 4);
    wait_core(80);
    ready_mode = 0;
    drain(150);
    expected_replay_dropped = 2;
    dump_counters("after the full replay buffer");
    note($sformatf("model hits %0d lookups %0d", mc_hits, mc_lookups));
    sb_check("full replay buffer");
    check_model_counters("full replay buffer");
    counter_expect(CANDIDATES_DROPPED, prior, "full replay buffer");
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_reset_core();
    key_t keys [$];
    bit [31:0] value;
    result_t result;
    int id;
    int sent;
    bit [31:0] dropped;
    bit [31:0] trained;
    bit [31:0] allocations;
    real fall_time;
    watchdog_ns = 60000.0;
    pool_setup();

    // short reset in mid-traffic, then counters and training
    random_traffic(600, 1);
    if (handshakes_since_reset == 0) fail("core reset: traffic gave no requests before the reset");
    bg_mode = 1;
    feedback_mode = 1;
    ready_mode = 3;
    wait_core(150);
    fork
      core_reset(20.0);
      begin
        wait_core(12);
      end
    join
    bg_mode = 0;
    feedback_mode = 0;
    ev_drain();
    id = ahb_launch_now(COUNTER_BASE + 4 * REGION_ALLOCATIONS, 1'b0, 0);
    ahb_wait(id, result);
    if (!result.error && result.data != 0)
      fail($sformatf("core reset: counter read at release gave %0d with OKAY", result.data));
    ready_mode = 0;
    wait_sweep();
    for (int n = 0; n < 16; n++) counter_expect(n, 0, "counters after a core reset");
    if (handshakes_since_reset != 0) fail("requests after a core reset with no events");
    configure(CONTROL, 32'h1);
    sb_clear();
    sb_on = 1'b1;
    for (int i = 0; i < 6; i++) keys.push_back(new_key(3 + $urandom_range(12)));
    foreach (keys[i]) train_region(keys[i]);
    fill(140);
    drain(80);
    replay_each(keys, "training after a core reset");
    check_model_counters("training after a core reset");
    sb_on = 1'b0;

    // long reset with AHB accesses inside it, and events from the first cycle after it
    configure(CONTROL, 32'h3);
    random_traffic(300, 2);
    bg_mode = 1;
    feedback_mode = 1;
    @(core_tick_done);
    #0.3;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    model_reset();
    wait_core(30);
    reg_read(STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %08h does not show the core in reset", value));
    id = ahb_push(1'b1, COUNTER_BASE + 4 * TRAIN_EVENTS, 1'b0, 0);
    ahb_wait(id, result);
    if (!result.error) fail("counter read during a core reset did not end with ERROR");
    reg_write(TRAIN_FILTER, 32'h000F_0002);
    bg_mode = 0;
    feedback_mode = 0;
    ready_mode = 0;
    wait_core(8);
    while ($realtime - fall_time < 100.0) @(core_tick_done);
    #0.4;
    core_rst_n = 1'b1;
    trn_valid = 1'b1;
    trn_pc = random_pc();
    trn_line = {fresh_region(), 6'd5};
    trn_type = STORE;
    trn_status = 2'd1;
    touch(trn_line, trn_type, trn_status, 1'b0);
    id = ahb_launch_now(COUNTER_BASE + 4 * REGION_ALLOCATIONS, 1'b0, 0);
    sent = 1;
    for (int i = 1; i < 330; i++) begin
      ev_push(random_pc(), {fresh_region(), 6'($urandom)}, STORE, 2'd1, 1'b0);
      sent++;
    end
    ahb_wait(id, result);
    if (!result.error && result.data != 0)
      fail($sformatf("counter read in the first cycle after a core reset gave %0d with OKAY", result.data));
    drain(40);
    settle();
    counter_read(TRAIN_DROPPED, dropped);
    counter_read(TRAIN_EVENTS, trained);
    counter_read(REGION_ALLOCATIONS, allocations);
    $display("core reset: %0d events sent from release, %0d dropped in the sweep, %0d trained", sent, dropped,
             trained);
    if (dropped < 250 || dropped > 262) fail($sformatf("core reset: %0d events dropped by the init sweep", dropped));
    if (dropped + trained < sent - 4 || dropped + trained > sent - 2)
      fail($sformatf("core reset: %0d of %0d events counted after release", dropped + trained, sent));
    if (allocations != trained) fail("core reset: allocations differ from trained events");
    for (int i = 0; i < 4; i++) ev_push(random_pc(), {fresh_region(), 6'($urandom)}, LOAD, 2'd1, 1'b0);
    drain(20);
    counter_expect(TRAIN_EVENTS, trained, "write during a core reset filters loads");
    configure(TRAIN_FILTER, reset_value(1));
  endtask

  // TEST: FABRIC RESET ALONE
  task automatic test_reset_fabric();
    key_t keys [$];
    key_t wide;
    key_t one [$];
    bit [31:0] expected [5];
    bit [31:0] value;
    longint prior;
    int id;
    result_t result;
    bit [31:0] trained_before;
    watchdog_ns = 60000.0;

    // non-default configuration in force
    reg_write(CONTROL, 32'h1);
    reg_write(TRAIN_FILTER, 32'h0006_0002);
    reg_write(SPATIAL_DEGREE, 32'h0005_2005);
    reg_write(STRIDE_DEGREE, 32'h0002_0F01);
    settle();
    sb_on = 1'b1;
    for (int i = 0; i < 10; i++) keys.push_back(new_key(3 + $urandom_range(10)));
    wide = new_key(30);
    foreach (keys[i]) train_region(keys[i], 0, STORE);
    train_region(wide, 0, STORE);
    fill(140, 3, STORE);
    drain(80);
    one.push_back(wide);
    replay_each(one, "degree 5 before the fabric reset", 40, STORE);
    counter_read(TRAIN_EVENTS, trained_before);
    for (int i = 0; i < 4; i++) ev_push(random_pc(), {fresh_region(), 6'($urandom)}, LOAD, 2'd1);
    drain(20);
    counter_expect(TRAIN_EVENTS, trained_before, "loads filtered before the fabric reset");

    // fabric reset in mid-traffic: the core keeps prefetching, and a write at release is kept
    prior = handshakes;
    @(fab_tick_done);
    #1.3;
    fab_rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      trigger_key(keys[i], 1'b0, STORE);
      idle_push(14);
    end
    wait_core(150);
    if (handshakes == prior) fail("fabric reset: the core stopped prefetching");
    @(fab_tick_done);
    #0.9;
    fab_rst_n = 1'b1;
    shadow_reset();
    id = ahb_launch_now(THROTTLE, 1'b1, 32'h0301_0040);
    ahb_wait(id, result);
    if (result.error || result.aborted) fail("write in the first cycle after a fabric reset failed");
    if (result.ready_at_accept) fail("ahb_hreadyout high in the first cycle after a fabric reset");
    shadow[4] = 32'h0301_0040;
    drain(40);
    sb_check("replays during the fabric reset");
    reg_expect(THROTTLE, 32'h0301_0040, "write in the first cycle after a fabric reset");
    settle();
    defaults(expected);
    expected[4] = 32'h0301_0040;
    check_core_follows("after a fabric reset in mid-traffic", expected);
    sb_clear();
    replay_each(one, "default degree after the fabric reset");

    // second fabric reset after a non-default configuration, of minimum length and with no traffic
    reg_write(CONTROL, 32'h0);
    reg_write(TRAIN_FILTER, 32'h0001_0008);
    reg_write(SPATIAL_DEGREE, 32'h0003_0803);
    reg_write(STRIDE_DEGREE, 32'h0001_0301);
    reg_write(THROTTLE, 32'h0000_0010);
    settle();
    fab_reset(16.0);
    defaults(expected);
    settle();
    check_core_follows("after a minimum fabric reset", expected);
    sb_clear();
    one.delete();
    one.push_back(keys[9]);
    one.push_back(wide);
    replay_each(one, "default degree after a minimum fabric reset");
  endtask

  // TEST: MINIMUM RESETS ACROSS A CONFIGURATION TRANSFER
  task automatic test_reset_config();
    bit [31:0] expected [5];
    bit [31:0] filter_value;
    result_t result;
    int id;
    real offset;
    string what;
    watchdog_ns = 400000.0;
    pool_setup();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 14; step++) begin
        what = $sformatf("%s reset %0d core cycles into a configuration transfer",
                         kind == 0 ? "core" : kind == 1 ? "fabric" : "core and fabric", 2 * step);
        write_random_config();
        random_traffic(100 + $urandom_range(60), 1);
        ready_mode = 0;
        drain(20);
        filter_value = {12'b0, 4'hF, 14'b0, $urandom_range(1) == 0 ? 2'b01 : 2'b10};
        id = ahb_push(1'b1, TRAIN_FILTER, 1'b1, filter_value);
        ahb_wait(id, result);
        shadow[1] = filter_value;
        @(core_tick_done);
        offset = real'(2 * step) * core_period + real'($urandom_range(999)) * core_period / 1000.0;
        #(offset);
        minimum_resets(kind);
        if (kind != 1) begin
          wait_sweep();
          for (int n = 0; n < 16; n += (step % 4 == 0) ? 1 : 5)
            counter_expect(n, 0, {what, ": counters"});
        end
        settle();
        for (int i = 0; i < 5; i++) expected[i] = shadow[i];
        check_core_follows(what, expected);
      end
    end
  endtask

  // TEST: MINIMUM RESETS ACROSS A COUNTER READ
  task automatic test_reset_read();
    bit [31:0] value;
    bit [31:0] prior;
    result_t result;
    int id;
    real offset;
    string what;
    watchdog_ns = 400000.0;
    pool_setup();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 13; step++) begin
        what = $sformatf("%s reset %0d core cycles into a counter read",
                         kind == 0 ? "core" : kind == 1 ? "fabric" : "core and fabric", 2 * step);
        random_traffic(80 + $urandom_range(60), 1);
        ready_mode = 0;
        drain(30);
        counter_read(TRAIN_EVENTS, prior);
        @(fab_tick_done);
        id = ahb_push(1'b1, COUNTER_BASE + 4 * TRAIN_EVENTS, 1'b0, 0);
        @(fab_tick_done);
        offset = real'(2 * step) * core_period + real'($urandom_range(999)) * core_period / 1000.0;
        #(offset);
        minimum_resets(kind);
        ahb_wait(id, result);
        if (result.done && !result.error && result.data != prior)
          fail($sformatf("%s: read gave %0d with OKAY, expected %0d", what, result.data, prior));
        if (kind == 0 && result.aborted) fail($sformatf("%s: read aborted without a fabric reset", what));
        if (kind != 1) wait_sweep();
        settle();
        counter_expect(TRAIN_EVENTS, kind == 1 ? longint'(prior) : 0, what);
        counter_expect(TRAIN_EVENTS, kind == 1 ? longint'(prior) : 0, what);
        reg_expect(STATUS, 0, what);
      end
    end
  endtask

  // TEST: PROTOCOL
  task automatic ahb_error_case(input bit [11:0] addr, input bit write, input bit [2:0] size, input string what);
    result_t result;
    int id;
    id = ahb_push(1'b1, addr, write, 32'hFFFF_FFFF, size);
    ahb_wait(id, result);
    if (!result.error) fail($sformatf("%s did not end with ERROR", what));
  endtask

  task automatic test_protocol();
    bit [31:0] value;
    bit [31:0] prior [16];
    result_t result;
    int ids [$];
    key_t wide;
    key_t one [$];
    bit [39:0] region;
    bit [47:0] pc;
    bit [47:0] cleared;
    bit [47:0] kept;
    int count;
    watchdog_ns = 120000.0;

    // register reset values, writable bits, read-only and unmapped offsets
    for (int i = 0; i < 5; i++) reg_expect(12'(4 * i), reset_value(i), "reset value");
    reg_expect(STATUS, 0, "STATUS after start-up");
    for (int i = 0; i < 5; i++) begin
      reg_write(12'(4 * i), 32'hFFFF_FFFF);
      reg_expect(12'(4 * i), write_mask(i), "writable bits");
      reg_write(12'(4 * i), 32'h0);
      reg_expect(12'(4 * i), 32'h0, "cleared bits");
    end
    for (int i = 0; i < 5; i++) reg_write(12'(4 * i), reset_value(i));
    settle();
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 0, "write to STATUS");
    counter_read(TRAIN_EVENTS, value);
    reg_write(COUNTER_BASE, 32'h1234_5678);
    counter_expect(TRAIN_EVENTS, value, "write to a counter");
    for (int i = 0; i < 5; i++) begin
      bit [11:0] offset;
      case (i)
        0: offset = 12'h018;
        1: offset = 12'h0FC;
        2: offset = 12'h140;
        3: offset = 12'h800;
        default: offset = 12'hFFC;
      endcase
      reg_write(offset, 32'hFFFF_FFFF);
      reg_expect(offset, 0, "unmapped offset");
    end
    for (int i = 0; i < 5; i++) reg_expect(12'(4 * i), reset_value(i), "after unmapped writes");

    // ERROR responses leave the registers alone
    ahb_error_case(CONTROL, 1'b1, 3'd1, "halfword write");
    ahb_error_case(CONTROL, 1'b0, 3'd0, "byte read");
    ahb_error_case(TRAIN_FILTER + 12'd2, 1'b1, 3'd2, "misaligned write");
    ahb_error_case(COUNTER_BASE + 12'd1, 1'b0, 3'd2, "misaligned counter read");
    ahb_error_case(SPATIAL_DEGREE, 1'b1, 3'd3, "doubleword write");
    for (int i = 0; i < 5; i++) reg_expect(12'(4 * i), reset_value(i), "after ERROR responses");

    // IDLE and BUSY with the slave selected, and pipelined transfers
    ids.push_back(ahb_push(1'b1, CONTROL, 1'b1, 32'h0, 3'd2, IDLE));
    ids.push_back(ahb_push(1'b1, TRAIN_FILTER, 1'b1, 32'h0, 3'd2, BUSY));
    ids.push_back(ahb_push(1'b1, THROTTLE, 1'b1, 32'h0201_0177));
    ids.push_back(ahb_push(1'b1, THROTTLE, 1'b0, 32'h0));
    ids.push_back(ahb_push(1'b0, THROTTLE, 1'b1, 32'h0));
    ids.push_back(ahb_push(1'b1, THROTTLE, 1'b0, 32'h0));
    ids.push_back(ahb_push(1'b0, CONTROL, 1'b1, 32'h0));
    ids.push_back(ahb_push(1'b1, STRIDE_DEGREE, 1'b1, 32'h0004_0802));
    ids.push_back(ahb_push(1'b0, CONTROL, 1'b0, 32'h0));
    ids.push_back(ahb_push(1'b1, COUNTER_BASE + 4 * TRAIN_EVENTS, 1'b0, 32'h0));
    ids.push_back(ahb_push(1'b1, STRIDE_DEGREE, 1'b0, 32'h0));
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      if (result.error || result.aborted) fail($sformatf("pipelined transfer %0d failed", i));
      if (i == 3 && result.data != 32'h0201_0177) fail("read right after a write missed the new value");
      if (i == 5 && result.data != 32'h0201_0177) fail("write to another slave reached this one");
      if (i == 10 && result.data != 32'h0004_0802) fail("write behind another slave's wait states was lost");
    end
    reg_expect(CONTROL, reset_value(0), "IDLE with the slave selected");
    reg_expect(TRAIN_FILTER, reset_value(1), "BUSY with the slave selected");
    shadow[4] = 32'h0201_0177;
    shadow[3] = 32'h0004_0802;

    // a second tuning write while the first transfer runs
    reg_write(CONTROL, 32'h2);
    reg_write(TRAIN_FILTER, 32'h0002_0004);
    settle();
    check_core_follows("two writes in one transfer", shadow);
    for (int i = 0; i < 5; i++) reg_write(12'(4 * i), reset_value(i));
    settle();

    // random traffic with random ready on both channels
    pool_setup();
    random_traffic(2500, 1);
    random_traffic(1500, 2);
    reg_write(CONTROL, 32'h1);
    random_traffic(400, 1);
    reg_write(CONTROL, 32'h3);
    random_traffic(600, 1);
    ready_mode = 0;
    drain(100);
    counter_expect(REQUESTS_ISSUED, handshakes_since_reset, "random ready");
    counter_expect(FEEDBACK_USED, feedback_used_sent, "random ready");
    counter_expect(FEEDBACK_UNUSED, feedback_unused_sent, "random ready");

    // throttle steps of the spatial degree
    core_reset(20.0);
    wait_sweep();
    reg_write(CONTROL, 32'h1);
    reg_write(SPATIAL_DEGREE, 32'h0004_2002);
    reg_write(THROTTLE, 32'h0001_0008);
    settle();
    sb_clear();
    sb_on = 1'b1;
    wide = new_key(40);
    train_region(wide);
    fill(140);
    drain(60);
    one.push_back(wide);
    replay_each(one, "degree 4");
    count = 0;
    for (int step = 0; step < 5; step++) begin
      int pattern;
      pattern = step;
      for (int i = 0; i < 8; i++) begin
        bit [49:0] word;
        word = {2'b00, 2'b00, fresh_region(), 6'($urandom)};
        case (pattern)
          0: word[48] = 1'b1;
          1: word[48] = 1'b0;
          2: begin
            word[48] = i < 4;
            word[49] = i < 2;
          end
          3: begin
            word[48] = i < 4;
            word[49] = i < 1;
          end
          default: begin
            word[46] = 1'b1;
            word[48] = 1'b0;
          end
        endcase
        feedback_queue.push_back(word);
      end
      while (feedback_queue.size() != 0) @(core_tick_done);
      wait_core(20);
      case (pattern)
        0: m_spatial_degree = m_spatial_degree + 1;
        1: m_spatial_degree = m_spatial_degree - 1;
        2: m_spatial_degree = m_spatial_degree + 1;
        default: ;
      endcase
      replay_each(one, $sformatf("degree after feedback step %0d", step));
    end
    counter_expect(FEEDBACK_USED, feedback_used_sent, "throttle");
    counter_expect(FEEDBACK_UNUSED, feedback_unused_sent, "throttle");

    // evicted-unused feedback clears the recent-issue filter, used feedback leaves it
    region = fresh_region();
    trace_requests = 1'b1;
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(40);
    trace_requests = 1'b0;
    count = 0;
    foreach (observed_count[word]) begin
      if (count == 0) cleared = word;
      if (count == 1) kept = word;
      count++;
    end
    sb_check("first replay into one region");
    if (count < 2) fail("filter case: replay too short");
    fill(140);
    drain(60);
    counter_read(CANDIDATES_FILTERED, prior[CANDIDATES_FILTERED]);
    feedback_queue.push_back({2'b00, cleared});
    feedback_queue.push_back({2'b01, kept});
    while (feedback_queue.size() != 0) @(core_tick_done);
    wait_core(10);
    sb_clear();
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(40);
    if (!expected_count.exists(cleared) || expected_count.num() != 1) fail("bench: filter case expects the wrong line");
    sb_check("second replay into one region");
    counter_read(CANDIDATES_FILTERED, value);
    if (value - prior[CANDIDATES_FILTERED] != 32'(m_spatial_degree - 1))
      fail($sformatf("filter case: %0d candidates filtered, expected %0d", value - prior[CANDIDATES_FILTERED],
                     m_spatial_degree - 1));

    // a full ring of 32 lines filters every candidate of a second replay into the same region
    configure(SPATIAL_DEGREE, 32'h0020_2002);
    region = fresh_region();
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(60);
    if (expected_count.num() != 32) fail("bench: ring case expects the wrong count");
    sb_check("replay of 32 lines");
    fill(140);
    drain(60);
    counter_read(CANDIDATES_FILTERED, prior[CANDIDATES_FILTERED]);
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(60);
    sb_check("second replay of 32 lines into one region");
    counter_read(CANDIDATES_FILTERED, value);
    if (value - prior[CANDIDATES_FILTERED] != 32)
      fail($sformatf("ring case: %0d candidates filtered, expected 32", value - prior[CANDIDATES_FILTERED]));

    // the same with the ring shifted by one line, so each slot meets the other picker
    one.delete();
    one.push_back(new_key(2));
    train_region(one[0]);
    fill(140);
    drain(60);
    replay_each(one, "one line ahead of the shifted ring");
    region = fresh_region();
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(60);
    sb_check("replay of 32 lines into a shifted ring");
    fill(140);
    drain(60);
    counter_read(CANDIDATES_FILTERED, prior[CANDIDATES_FILTERED]);
    ev_push(wide.pc, {region, wide.t[5:0]});
    drain(60);
    sb_check("second replay into a shifted ring");
    counter_read(CANDIDATES_FILTERED, value);
    if (value - prior[CANDIDATES_FILTERED] != 32)
      fail($sformatf("shifted ring: %0d candidates filtered, expected 32", value - prior[CANDIDATES_FILTERED]));

    // stride detector: threshold, page limit, negative stride, degree
    reg_write(THROTTLE, reset_value(4));
    configure(CONTROL, 32'h2);
    sb_clear();
    counter_read(STRIDE_CANDIDATES, prior[STRIDE_CANDIDATES]);
    count = 0;
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_events(pc, fresh_region(), 0, 3, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_events(pc, fresh_region(), 20, 5, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_events(pc, fresh_region(), 40, -2, 4, 2, 1'b1);
    drain(40);
    sb_check("stride candidates");
    configure(STRIDE_DEGREE, 32'h0002_0801);
    configure(THROTTLE, 32'h0001_0100);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    for (int i = 0; i < 3; i++) idle_push(1);
    count += stride_events(pc, fresh_region(), 10, 7, 2, 0, 1'b1);
    configure(THROTTLE, 32'h0301_0100);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_events(pc, fresh_region(), 63, -4, 2, 3, 1'b1);
    drain(40);
    sb_check("stride degree and threshold");

    // strides across page ends, with long carries and borrows in the line address
    configure(STRIDE_DEGREE, 32'h0004_0801);
    configure(THROTTLE, reset_value(4));
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {4'h7, 16'($urandom), 20'hFFFFF, 6'd56}, 2, 8, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {4'h6, 16'($urandom), 20'h00000, 6'd7}, -3, 8, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {4'h5, 36'hF_FFFF_FFFF, 6'd61}, 1, 7, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {10'($urandom), 24'hFF_FFFF, 12'hFFE}, 3, 8, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {10'($urandom), 24'h00_0000, 12'h002}, -3, 8, 4, 2, 1'b1);

    // the stride is learnt on a crossing whose carry or borrow runs up to line bit 45
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {1'b0, 33'h1_FFFF_FFFF, 12'hFFE}, 3, 8, 4, 2, 1'b1);
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {1'b1, 33'h0_0000_0000, 12'h001}, -3, 8, 4, 2, 1'b1);
    drain(40);
    sb_check("strides across page ends");

    // stride degree steps above seven and clamps at its maximum
    configure(STRIDE_DEGREE, 32'h0007_0F01);
    configure(THROTTLE, 32'h0201_0008);
    for (int step = 0; step < 4; step++) begin
      int degree;
      if (step == 2) configure(STRIDE_DEGREE, 32'h000E_0F01);
      for (int interval = 0; interval < (step >= 2 ? 2 : 1); interval++) begin
        for (int i = 0; i < 8; i++) feedback_queue.push_back({2'b00, 1'b0, 1'b1, fresh_region(), 6'($urandom)});
        for (int i = 0; i < 8; i++) feedback_queue[feedback_queue.size() - 8 + i][48] = step != 1;
      end
      while (feedback_queue.size() != 0) @(core_tick_done);
      wait_core(20);
      degree = step == 0 ? 8 : step == 1 ? 7 : 15;
      if (step == 3) degree = 15;
      pc = random_pc();
      stride_preamble(pc, LOAD, 2'd1);
      count += stride_run(pc, {fresh_region(), 6'd0}, step == 3 ? 2 : 1, 8, degree, 2, 1'b1);
      drain(40);
      sb_check($sformatf("stride degree %0d after feedback", degree));
    end
    counter_expect(STRIDE_CANDIDATES, longint'(prior[STRIDE_CANDIDATES]) + count, "stride candidates");

    // one line from two stride streams, met in the queue, a channel and the filter
    meet_in_flight(0);
    meet_in_flight(2);
  endtask

  // Two stride streams predict the same line, the second 1 to 8 cycles after the first. The second candidate
  // then meets the line in the queue, in a channel register, or in the recent-issue filter right after its
  // handshake, and must be filtered in every case.
  task automatic meet_in_flight(input int ready);
    bit [47:0] first_pc;
    bit [47:0] second_pc;
    bit [21:0] first_hash;
    bit [21:0] second_hash;
    bit [45:0] line;
    bit [31:0] prior;
    bit [31:0] value;
    configure(CONTROL, 32'h2);
    configure(STRIDE_DEGREE, 32'h0004_0801);
    configure(THROTTLE, reset_value(4));
    counter_read(CANDIDATES_FILTERED, prior);
    sb_clear();
    sb_on = 1'b1;
    ready_mode = ready;
    for (int gap = 1; gap <= 8; gap++) begin
      first_pc = random_pc();
      first_hash = pc_hash(first_pc);
      do begin
        second_pc = random_pc();
        second_hash = pc_hash(second_pc);
      end while (second_hash[7:0] == first_hash[7:0]);
      stride_preamble(first_pc, LOAD, 2'd1);
      stride_preamble(second_pc, LOAD, 2'd1);
      line = {fresh_region(), 6'd8};
      for (int i = 0; i < 3; i++) begin
        ev_push(first_pc, line + 46'(i), LOAD, 2'd1, 1'b0);
        ev_push(second_pc, line + 46'(i), LOAD, 2'd1, 1'b0);
      end
      ev_push(first_pc, line + 46'd3, LOAD, 2'd1, 1'b0);
      idle_push(gap - 1);
      ev_push(second_pc, line + 46'd3, LOAD, 2'd1, 1'b0);
      expect_word({2'b01, line + 46'd7});
      drain(30);
    end
    ready_mode = 0;
    drain(20);
    sb_check($sformatf("one stride target met in flight, ready mode %0d", ready));
    counter_read(CANDIDATES_FILTERED, value);
    if (value - prior != 8)
      fail($sformatf("stride target met in flight: %0d candidates filtered, expected 8", value - prior));
  endtask

  // TEST: STRIDE ACROSS THE ENDS OF THE LINE SPACE
  // The delta is the exact difference of two 46-bit lines (Implementation plan, Stride detector): a step across
  // the top or bottom of the line space is neither a repeat of a short stride nor learnt as one.
  task automatic wrap_events(input bit [45:0] lines [$]);
    bit [47:0] pc;
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    foreach (lines[i]) begin
      ev_push(pc, lines[i], LOAD, 2'd1, 1'b0);
      idle_push(2);
    end
  endtask

  task automatic test_stride_wrap();
    bit [31:0] prior;
    configure(CONTROL, 32'h2);
    configure(THROTTLE, 32'h0101_0100);
    sb_clear();
    sb_on = 1'b1;
    counter_read(STRIDE_CANDIDATES, prior);
    // stride 2 learnt below the top, repeated once (its candidate leaves the page), then a step to line 0
    wrap_events('{46'h3FFF_FFFF_FFFA, 46'h3FFF_FFFF_FFFC, 46'h3FFF_FFFF_FFFE, 46'h0000_0000_0000});
    drain(40);
    sb_check("stride 2 across the top of the line space");
    // stride -2 learnt above line 0, repeated once (its candidate leaves the page), then a step to the top
    wrap_events('{46'h0000_0000_0004, 46'h0000_0000_0002, 46'h0000_0000_0000, 46'h3FFF_FFFF_FFFE});
    wrap_events('{46'h0000_0000_0004, 46'h0000_0000_0002, 46'h0000_0000_0000, 46'h3FFF_FFFF_FFFF});
    drain(40);
    sb_check("stride -2 across the bottom of the line space");
    // a step across the top is out of range, so stride 3 is learnt on the third event and repeated on the fourth
    wrap_events('{46'h3FFF_FFFF_FFFE, 46'h0000_0000_0001, 46'h0000_0000_0004, 46'h0000_0000_0007});
    expect_word({1'b0, 1'b1, 46'h0000_0000_0013});
    drain(40);
    sb_check("stride 3 learnt after a step across the top");
    // the same downwards: stride -3 learnt on the third event
    wrap_events('{46'h0000_0000_0001, 46'h3FFF_FFFF_FFFE, 46'h3FFF_FFFF_FFFB, 46'h3FFF_FFFF_FFF8});
    expect_word({1'b0, 1'b1, 46'h3FFF_FFFF_FFEC});
    drain(40);
    sb_check("stride -3 learnt after a step across the bottom");
    counter_expect(STRIDE_CANDIDATES, longint'(prior) + 2, "stride candidates across the ends of the line space");
  endtask

  // TEST: DEGREE LIMITS WITH THE MINIMUM ABOVE THE MAXIMUM
  // At an interval end the stepped degree is clamped to the maximum and then to the minimum, so the minimum wins
  // when it is set above the maximum (Implementation plan, Throttle).
  task automatic clamp_feedback(input bit stride, input int used, input int late, input int total);
    for (int i = 0; i < total; i++) begin
      bit [49:0] word;
      word = {2'b00, 1'b0, stride, fresh_region(), 6'($urandom)};
      word[48] = i < used;
      word[49] = i < late;
      feedback_queue.push_back(word);
    end
    while (feedback_queue.size() != 0) @(core_tick_done);
    wait_core(20);
  endtask

  task automatic test_degree_clamp();
    key_t wide;
    key_t one [$];
    bit [47:0] pc;
    int count;
    bit [31:0] prior;
    // spatial degree: minimum 13, maximum 7, initial 9 (the initial degree stands until the first interval end)
    reg_write(CONTROL, 32'h1);
    reg_write(SPATIAL_DEGREE, 32'h0009_070D);
    reg_write(THROTTLE, 32'h0001_0008);
    settle();
    if (m_spatial_degree != 9) fail("bench: initial spatial degree is not 9");
    sb_clear();
    sb_on = 1'b1;
    wide = new_key(40);
    train_region(wide);
    fill(140);
    drain(60);
    one.push_back(wide);
    replay_each(one, "initial spatial degree 9");
    clamp_feedback(1'b0, 8, 0, 8);
    m_spatial_degree = 13;
    replay_each(one, "spatial degree 13 after a rising interval");
    clamp_feedback(1'b0, 5, 2, 8);
    replay_each(one, "spatial degree 13 after a steady interval");
    clamp_feedback(1'b0, 0, 0, 8);
    replay_each(one, "spatial degree 13 after a falling interval");
    // stride degree: minimum 6, maximum 2, initial 3
    configure(CONTROL, 32'h2);
    configure(STRIDE_DEGREE, 32'h0003_0206);
    configure(THROTTLE, 32'h0201_0008);
    sb_clear();
    counter_read(STRIDE_CANDIDATES, prior);
    count = 0;
    pc = random_pc();
    stride_preamble(pc, LOAD, 2'd1);
    count += stride_run(pc, {fresh_region(), 6'd0}, 1, 8, 3, 2, 1'b1);
    drain(40);
    sb_check("initial stride degree 3");
    for (int step = 0; step < 3; step++) begin
      if (step == 0) clamp_feedback(1'b1, 8, 0, 8);
      if (step == 1) clamp_feedback(1'b1, 5, 2, 8);
      if (step == 2) clamp_feedback(1'b1, 0, 0, 8);
      pc = random_pc();
      stride_preamble(pc, LOAD, 2'd1);
      count += stride_run(pc, {fresh_region(), 6'd0}, 1, 8, 6, 2, 1'b1);
      drain(40);
      sb_check($sformatf("stride degree 6 after interval %0d", step));
    end
    counter_expect(STRIDE_CANDIDATES, longint'(prior) + count, "stride candidates at the clamped degree");
  endtask

  // TEST: MODEL VECTORS
  logic [167:0] stimulus [0:65535];

  task automatic test_model();
    string list;
    string name;
    int first;
    watchdog_ns = 400000.0;
    if (!$value$plusargs("case=%s", list)) begin
      fail("model run without +case");
      return;
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(first, i - 1);
        first = i + 1;
        if (name.len() == 0) continue;
        if (core_cycle > 2000) begin
          core_reset(20.0);
          wait_sweep();
          settle();
        end
        run_model_case(name);
      end
    end
  endtask

  task automatic run_model_case(input string name);
    string path;
    int file;
    int count;
    int lines;
    bit [47:0] word;
    bit [31:0] counter_value;
    bit [31:0] expected_counter [16];
    event_t item;
    path = {"tests/cases/", name, "_stim.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("model case file %s is missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 65536; i++) stimulus[i] = {4'hF, 164'd0};
    $readmemh(path, stimulus);
    lines = 0;
    while (lines < 65536 && stimulus[lines][167:164] == 4'h0) lines++;
    if (lines == 0) begin
      fail($sformatf("model case %s has no stimulus", name));
      return;
    end
    sb_clear();
    sb_on = 1'b1;
    path = {"tests/cases/", name, "_req.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("model case file %s is missing", path));
      return;
    end
    if ($fscanf(file, "%h", count) != 1) fail($sformatf("%s has no count", path));
    for (int i = 0; i < count; i++) begin
      if ($fscanf(file, "%h", word) != 1) begin
        fail($sformatf("%s ends after %0d of %0d requests", path, i, count));
        break;
      end
      expect_word(word);
    end
    $fclose(file);
    path = {"tests/cases/", name, "_cnt.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("model case file %s is missing", path));
      return;
    end
    for (int n = 0; n < 16; n++) begin
      if ($fscanf(file, "%h", expected_counter[n]) != 1) fail($sformatf("%s ends at counter %0d", path, n));
    end
    $fclose(file);
    ready_mode = 0;
    for (int i = 0; i < lines; i++) begin
      item = '{default: '0};
      item.valid = stimulus[i][163];
      item.pc = stimulus[i][162:115];
      item.line = stimulus[i][114:69];
      item.kind = stimulus[i][68:53];
      item.status = stimulus[i][52:51];
      item.use_feedback = 1'b1;
      item.reopen = 1'b1;
      item.feedback_valid = stimulus[i][50];
      item.feedback = stimulus[i][49:0];
      event_queue.push_back(item);
    end
    drain(400);
    sb_check($sformatf("model case %s", name));
    for (int n = 0; n < 16; n++) begin
      counter_read(n, counter_value);
      if (counter_value != expected_counter[n])
        fail($sformatf("model case %s: counter %0d reads %0d, model %0d", name, n, counter_value,
                       expected_counter[n]));
    end
  endtask

  // RUN
  initial begin
    int seed;
    fresh_next = {4'h4, 28'($urandom), 8'h00};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    fresh_next = {4'h4, 28'($urandom), 8'h00};
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "region": test_region();
      "pht": test_pht();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_config": test_reset_config();
      "reset_read": test_reset_read();
      "protocol": test_protocol();
      "model": test_model();
      "wrap_clamp": begin
        test_stride_wrap();
        test_degree_clamp();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(20);
    note($sformatf("oldest page of a request: %0d ready cycles", page_age_largest));
    window_report();
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
