// ---------------------------------------------------------------------------
// calpe_tb.sv  Self-checking top-level testbench of calpe_adm
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module calpe_tb;
  import adm_pkg::REL_DEPTH;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int    LATENCY       = 8;
  localparam int    SLOT_OFFSET   = 3;
  localparam int    CHECK_LAG     = 10;
  localparam int    POOL_LAG      = 17;
  localparam int    FOLD_LAG      = 24;
  localparam int    SWEEP_MIN     = 32;
  localparam int    READY_MAX     = 48;
  localparam int    STARVE_CYCLES = 32;
  localparam int    SLOT_OPEN     = 32'h7fff_ffff;
  localparam int    RELEASE_ROOM  = 2;
  localparam int    FILL_WAIT_MAX = 40;
  localparam int    RATE_WINDOW   = 100;
  localparam int    TAKEN_WINDOW  = 800;
  localparam int    TAKEN_PERIOD  = 8;
  localparam real   FABRIC_HALF   = 1.25;
  localparam int    AHB_WAIT_MAX  = 400;
  localparam int    STATUS_STEPS  = 25;

  // An access just after a fabric reset may wait for the access that the
  // reset cut to finish in the core, about 20 core cycles beyond its own 22.
  localparam int    CUT_WAIT_MAX  = 48;

  // The longest scan chain holds 2,782 flops, so the shift run opens its
  // power window only once every chain carries the random stream.
  localparam int    SHIFT_FILL    = 2800;
  localparam int    SHIFT_WINDOW  = 500;

  localparam int    K_COPY    = 0;
  localparam int    K_RELEASE = 1;
  localparam int    K_MINIMUM = 2;

  localparam logic [15:0] A_CTRL    = 16'h4000;
  localparam logic [15:0] A_POOL    = 16'h4004;
  localparam logic [15:0] A_SPLIT   = 16'h4008;
  localparam logic [15:0] A_HAIRPIN = 16'h400C;
  localparam logic [15:0] A_SHARED  = 16'h4010;
  localparam logic [15:0] A_PEAK    = 16'h4014;
  localparam logic [15:0] A_STATUS  = 16'h4018;

  // =========================================================================
  // Ports of the design
  // =========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        dec_valid;
  logic [47:0] dec_data;
  logic [7:0]  rel_valid;
  logic [19:0] rel_data [8];
  logic [7:0]  rel_ready;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        shift_clk_out;

  calpe_adm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .rel0_valid    (rel_valid[0]),
    .rel0_data     (rel_data[0]),
    .rel0_ready    (rel_ready[0]),
    .rel1_valid    (rel_valid[1]),
    .rel1_data     (rel_data[1]),
    .rel1_ready    (rel_ready[1]),
    .rel2_valid    (rel_valid[2]),
    .rel2_data     (rel_data[2]),
    .rel2_ready    (rel_ready[2]),
    .rel3_valid    (rel_valid[3]),
    .rel3_data     (rel_data[3]),
    .rel3_ready    (rel_ready[3]),
    .rel4_valid    (rel_valid[4]),
    .rel4_data     (rel_data[4]),
    .rel4_ready    (rel_ready[4]),
    .rel5_valid    (rel_valid[5]),
    .rel5_data     (rel_data[5]),
    .rel5_ready    (rel_ready[5]),
    .rel6_valid    (rel_valid[6]),
    .rel6_data     (rel_data[6]),
    .rel6_ready    (rel_ready[6]),
    .rel7_valid    (rel_valid[7]),
    .rel7_data     (rel_data[7]),
    .rel7_ready    (rel_ready[7]),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_clk_out (shift_clk_out)
  );

  // =========================================================================
  // Clocks and run control
  // =========================================================================

  real   core_period = 0.8;
  string test_name   = "workload";
  int    seed        = 1;
  int    error_count = 0;
  int    edge_count  = 0;
  bit    checks_on   = 0;
  bit    finished    = 0;
  bit    links_held  = 0;
  bit    scan_noise  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_edge=%d", trace_edge)) trace_edge = -1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
    verbose = $test$plusargs("verbose");
  end

  initial begin
    core_clk = 1'b0;
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 0.37 ns late, so its edges never meet core edges.
  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // Shift clock edges, kept only while test_mode is 1
  real shift_rises [$];
  real shift_falls [$];

  always @(posedge shift_clk_out) if (test_mode) shift_rises.push_back($realtime);
  always @(negedge shift_clk_out) if (test_mode) shift_falls.push_back($realtime);

  // Ready rises, kept only while test_mode is 1
  real release_ready_rises [8][$];
  real desc_ready_rises [$];

  for (genvar quad = 0; quad < 8; quad++) begin : g_ready_watch
    always @(posedge rel_ready[quad]) if (test_mode) release_ready_rises[quad].push_back($realtime);
  end

  always @(posedge desc_ready) if (test_mode) desc_ready_rises.push_back($realtime);

  // No run needs more than about 25 us, so a hung design stops early.
  initial begin
    #30000;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR %0t ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    finished = 1;
    $display("SUMMARY descriptors %0d, copies admitted %0d, dropped %0d, checked exactly %0d, within bounds %0d, releases %0d, bubbles %0d",
             accepted_total, copies_admitted, copies_dropped, copies_exact, copies_open, releases_accepted, bubble_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Random numbers. The bench keeps its own generator, so that runs repeat
  // exactly when gate-level runs reseed $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int popcount(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) count += value[i];
    return count;
  endfunction

  function automatic longint max0(longint value);
    return (value < 0) ? 0 : value;
  endfunction

  function automatic int max_int(int first, int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int min_int(int first, int second);
    return (first < second) ? first : second;
  endfunction

  // =========================================================================
  // Reference model state
  // =========================================================================

  typedef struct packed {
    int kind;
    int slot_lo;
    int slot_hi;
    int amount;
    int full;
    int survived;
    int resolved;
    int new_min;
    int id;
  } event_t;

  typedef struct packed {
    int          accept_edge;
    logic [14:0] tag;
    logic [4:0]  cls;
    int          size;
    logic [31:0] reduced;
    logic [31:0] must;
    logic [31:0] may;
  } decision_t;

  typedef struct packed {
    int accepted;
    int queue_id;
    int charge;
    int id;
  } fifo_entry_t;

  typedef struct packed {
    int id;
    int queue_id;
    int budget;
  } open_release_t;

  typedef struct packed {
    int slot;
    int admitted;
    int dropped;
  } history_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [4:0]  queue;
    logic [12:0] charge;
    int          due;
  } egress_t;

  // Counters and profiles
  longint        base_depth  [1024];
  longint        base_min    [1024];
  logic [45:0]   profile        [1024];
  logic [45:0]   profile_next    [1024];
  bit            profile_known  [1024];
  bit            profile_open[1024];
  int            profile_mark   [1024];
  event_t        events      [1024][$];
  bit            is_active   [1024];
  int            active_list [$];
  int            last_touch  [1024];
  longint        shared_base;
  int            events_created;

  // Statistics and read positions
  int            total_admitted     [1024];
  int            total_dropped    [1024];
  history_t      history     [1024][$];
  int            history_admitted [1024];
  int            history_dropped[1024];
  int            read_admitted_low  [1024];
  int            read_admitted_high  [1024];
  int            read_dropped_low [1024];
  int            read_dropped_high [1024];
  int            read_sum_admitted [1024];
  int            read_sum_dropped[1024];
  bit            saturated   [1024];
  bit            was_read    [1024];

  // Slots and releases
  logic [31:0]   copy_ring   [16];
  int            copy_ring_slot[16];
  fifo_entry_t   fifo        [32][$];
  open_release_t open_release[32][$];
  int            cfg_outstanding[32];
  int            cfg_debt    [32];
  int            release_id;
  int            held_low    [32][2];
  int            held_high   [32][2];
  int            releases_accepted;
  int            port_releases [32];

  // Bounds recorded while a read is outstanding
  typedef struct packed {
    int     x;
    longint low;
    longint high;
  } sample_t;

  int            watch_queue;
  bit            watch_shared;
  sample_t       depth_samples [$];
  sample_t       shared_samples[$];

  // Decisions
  decision_t     pending_dec [$];
  int            worst_latency;
  int            copies_exact;
  int            copies_open;
  int            copies_admitted;
  int            copies_dropped;
  int            trace_edge = -1;
  int            error_limit = 30;
  bit            trace_shared = 0;
  bit            verbose = 0;
  int            accepted_total;
  int            cycles_total;

  // Top registers
  logic          model_adm_en;
  logic [19:0]   model_pool;
  logic [31:0]   model_split;
  logic [31:0]   model_hairpin;
  longint        model_peak;
  bit            model_underflow;
  bit            model_size_zero;

  // Configuration accesses seen from the core side
  int            cfg_accesses_open;
  int            bubble_allow;
  int            bubble_count;
  int            last_core_start;
  bit            last_ready_low;
  int            last_bubble_slot;

  // Under saturation every copy-free slot is the one that a bubble frees, so
  // the slots of a configuration access are known exactly.
  bit            starve_exact;
  int            exact_write_id;
  int            exact_write_bubbles;
  logic [45:0]   exact_write_word;

  // Reset tracking
  bit            core_reset_active;
  int            core_release_edge;
  bit            desc_ready_seen;
  bit            core_reset_request;

  function automatic int queue_id_of(int port, int queue);
    return port * 32 + queue;
  endfunction

  function automatic logic [45:0] make_profile(int minimum, int limit, int alpha, int spare);
    logic [45:0] word;
    word[15:0]  = minimum[15:0];
    word[31:16] = limit[15:0];
    word[35:32] = alpha[3:0];
    word[45:36] = spare[9:0];
    return word;
  endfunction

  function automatic void activate(int queue_id);
    if (!is_active[queue_id]) begin
      is_active[queue_id] = 1;
      active_list.push_back(queue_id);
    end
  endfunction

  function automatic void push_event(int queue_id, event_t item);
    events[queue_id].push_back(item);
    events_created++;
    activate(queue_id);
  endfunction

  // Core reset, profiles kept
  function automatic void model_core_reset();
    for (int queue_id = 0; queue_id < 1024; queue_id++) begin
      base_depth[queue_id]     = 0;
      events[queue_id].delete();
      is_active[queue_id]      = 0;
      last_touch[queue_id]     = 0;
      total_admitted[queue_id] = 0;
      total_dropped[queue_id]  = 0;
      history[queue_id].delete();
      history_admitted[queue_id]   = 0;
      history_dropped[queue_id]    = 0;
      read_admitted_low[queue_id]  = 0;
      read_admitted_high[queue_id] = 0;
      read_dropped_low[queue_id]   = 0;
      read_dropped_high[queue_id]  = 0;
      read_sum_admitted[queue_id]  = 0;
      read_sum_dropped[queue_id]   = 0;
      saturated[queue_id]          = 0;
      was_read[queue_id]           = 0;
      if (profile_known[queue_id]) base_min[queue_id] = 64 * longint'(profile[queue_id][15:0]);
    end
    active_list.delete();
    shared_base = 0;
    for (int i = 0; i < 16; i++) begin
      copy_ring[i]      = '0;
      copy_ring_slot[i] = -1;
    end
    for (int p = 0; p < 32; p++) begin
      fifo[p].delete();
      open_release[p].delete();
      cfg_outstanding[p] = 0;
      cfg_debt[p]        = 0;
      for (int j = 0; j < 2; j++) begin
        held_low[p][j]  = 0;
        held_high[p][j] = 0;
      end
    end
    pending_dec.delete();
    model_adm_en      = 0;
    model_pool        = '0;
    model_split       = '0;
    model_hairpin     = '0;
    model_peak        = 0;
    model_underflow   = 0;
    model_size_zero   = 0;
    cfg_accesses_open = 0;
    bubble_allow      = 0;
  endfunction

  function automatic void model_power_up();
    for (int queue_id = 0; queue_id < 1024; queue_id++) begin
      profile[queue_id]       = '0;
      profile_next[queue_id]  = '0;
      profile_known[queue_id] = 0;
      profile_open[queue_id]  = 0;
      profile_mark[queue_id]  = 0;
      base_min[queue_id]      = 0;
    end
    events_created    = 0;
    release_id        = 0;
    worst_latency     = 0;
    copies_exact      = 0;
    copies_open       = 0;
    copies_admitted   = 0;
    copies_dropped    = 0;
    accepted_total    = 0;
    cycles_total      = 0;
    releases_accepted = 0;
    bubble_count      = 0;
    for (int p = 0; p < 32; p++) port_releases[p] = 0;
    last_core_start   = -1000;
    model_core_reset();
  endfunction

  // =========================================================================
  // Model queries
  // =========================================================================

  // Depth bounds after slot x
  function automatic void depth_bounds(int queue_id, int x, output longint low, output longint high);
    low  = base_depth[queue_id];
    high = base_depth[queue_id];
    foreach (events[queue_id][i]) begin
      event_t item = events[queue_id][i];
      if (item.kind == K_COPY && item.slot_lo <= x) begin
        if (item.resolved != 0) begin
          low  += item.amount;
          high += item.amount;
        end else if (item.survived != 0) begin
          high += item.full;
        end
      end else if (item.kind == K_RELEASE) begin
        if (item.slot_hi <= x) begin
          low  -= item.amount;
          high -= item.amount;
        end else if (item.slot_lo <= x) begin
          low  -= item.amount;
        end
      end
    end
    low  = max0(low);
    high = max0(high);
  endfunction

  // Minimum bounds at slot x
  function automatic void minimum_bounds(int queue_id, int x, output longint low, output longint high);
    low  = base_min[queue_id];
    high = base_min[queue_id];
    foreach (events[queue_id][i]) begin
      event_t item = events[queue_id][i];
      if (item.kind == K_MINIMUM) begin
        if (item.slot_hi <= x) begin
          low  = item.new_min;
          high = item.new_min;
        end else if (item.slot_lo <= x) begin
          if (item.new_min < low)  low  = item.new_min;
          if (item.new_min > high) high = item.new_min;
        end
      end
    end
    if (profile_open[queue_id] && x >= profile_mark[queue_id]) begin
      longint pending_min = 64 * longint'(profile_next[queue_id][15:0]);
      if (pending_min < low)  low  = pending_min;
      if (pending_min > high) high = pending_min;
    end
  endfunction

  // SHARED_USED bounds after slot x
  function automatic void shared_bounds(int x, output longint low, output longint high);
    low  = shared_base;
    high = shared_base;
    foreach (active_list[i]) begin
      int     queue_id = active_list[i];
      longint depth_lo, depth_hi, min_lo, min_hi, base_share;
      base_share = max0(base_depth[queue_id] - base_min[queue_id]);
      depth_bounds(queue_id, x, depth_lo, depth_hi);
      minimum_bounds(queue_id, x, min_lo, min_hi);
      low  += max0(depth_lo - min_hi) - base_share;
      high += max0(depth_hi - min_lo) - base_share;
      if (trace_shared)
        $display("TRACE shared at %0d: port %0d queue %0d depth %0d..%0d minimum %0d..%0d base %0d/%0d",
                 x, queue_id / 32, queue_id % 32, depth_lo, depth_hi, min_lo, min_hi, base_depth[queue_id], base_min[queue_id]);
    end
  endfunction

  function automatic bit survives(longint depth, longint full, logic [45:0] word, longint free);
    longint n, minimum, limit, dynamic;
    n       = depth + full;
    minimum   =  64 * longint'(word[15:0]);
    limit     =  64 * longint'(word[31:16]);
    dynamic   =  (free << word[35:32]) >> 7;
    return (n <= minimum) || ((n <= limit) && (n - minimum <= dynamic));
  endfunction

  // =========================================================================
  // Model steps
  // =========================================================================

  // While configuration slots or a profile write make slot timing unknown,
  // a copy is checked against bounds rather than exactly. It must survive if
  // it survives at the highest depth and the lowest free pool, and it must be
  // dropped if it is dropped at the lowest depth and the highest free pool.
  function automatic void model_accept(int a, logic [63:0] word);
    decision_t   item;
    logic [31:0] reduced;
    logic [4:0]  cls;
    logic [4:0]  ingress;
    int          size;
    longint      shared_low, shared_high, free_lo, free_hi;

    reduced = word[31:0];
    size    = int'(word[38:32]);
    cls     = word[43:39];
    ingress = word[48:44];
    if (!model_hairpin[ingress]) reduced[ingress] = 1'b0;
    if (!model_adm_en) reduced = '0;
    if (size == 0) begin
      reduced         = '0;
      model_size_zero = 1;
    end

    item.accept_edge = a;
    item.tag         = word[63:49];
    item.cls         = cls;
    item.size        = size;
    item.reduced     = reduced;
    item.must        = '0;
    item.may         = '0;

    if (reduced != 0) begin
      trace_shared = (a == trace_edge);
      shared_bounds(a + SLOT_OFFSET - POOL_LAG, shared_low, shared_high);
      trace_shared = 0;
      if (a == trace_edge) $display("TRACE shared base %0d bounds %0d..%0d", shared_base, shared_low, shared_high);
      free_hi = max0(64 * longint'(model_pool) - shared_low);
      free_lo = max0(64 * longint'(model_pool) - shared_high);
      for (int p = 0; p < 32; p++) begin
        if (reduced[p]) begin
          int     queue_id = queue_id_of(p, int'(cls));
          longint depth_lo, depth_hi, flight_lo, flight_hi, full;
          if (!profile_known[queue_id]) begin
            $display("BENCH FAIL bench sent a copy to port %0d queue %0d before writing its profile", p, cls);
            $finish;
          end
          depth_bounds(queue_id, a + SLOT_OFFSET - CHECK_LAG, depth_lo, depth_hi);
          flight_lo = 0;
          flight_hi = 0;
          foreach (events[queue_id][i]) begin
            event_t copy = events[queue_id][i];
            if (copy.kind == K_COPY && copy.slot_lo >= a + SLOT_OFFSET - 9 && copy.slot_lo <= a + SLOT_OFFSET - 1) begin
              if (copy.survived == 1) begin
                flight_lo += copy.full;
                flight_hi += copy.full;
              end else if (copy.survived == 2) begin
                flight_hi += copy.full;
              end
            end
          end
          full         = 64 * longint'(size);
          item.must[p] = survives(depth_hi + flight_hi, full, profile[queue_id], free_lo);
          item.may[p]  = survives(depth_lo + flight_lo, full, profile[queue_id], free_hi);
          if (profile_open[queue_id]) begin
            item.must[p] = item.must[p] && survives(depth_hi + flight_hi, full, profile_next[queue_id], free_lo);
            item.may[p]  = item.may[p]  || survives(depth_lo + flight_lo, full, profile_next[queue_id], free_hi);
          end
          if (a == trace_edge)
            $display("TRACE edge %0d port %0d queue %0d: depth %0d..%0d flight %0d..%0d full %0d free %0d..%0d profile %h pending %b new %h must %b may %b events %0d",
                     a, p, cls, depth_lo, depth_hi, flight_lo, flight_hi, full, free_lo, free_hi, profile[queue_id], profile_open[queue_id],
                     profile_next[queue_id], item.must[p], item.may[p], events[queue_id].size());
        end
      end
      for (int p = 0; p < 32; p++) begin
        if (reduced[p]) begin
          event_t copy;
          if (item.must[p] == item.may[p]) copies_exact++;
          else copies_open++;
          copy.kind     = K_COPY;
          copy.slot_lo  = a + SLOT_OFFSET;
          copy.slot_hi  = a + SLOT_OFFSET;
          copy.amount   = 0;
          copy.full     = 64 * size;
          copy.survived = item.must[p] ? 1 : (item.may[p] ? 2 : 0);
          copy.resolved = 0;
          copy.new_min  = 0;
          copy.id       = a;
          push_event(queue_id_of(p, int'(cls)), copy);
        end
      end
    end

    copy_ring[(a + SLOT_OFFSET) % 16]      = reduced;
    copy_ring_slot[(a + SLOT_OFFSET) % 16] = a + SLOT_OFFSET;
    pending_dec.push_back(item);
    accepted_total++;
  endfunction

  function automatic void model_no_accept(int a);
    copy_ring[(a + SLOT_OFFSET) % 16]      = '0;
    copy_ring_slot[(a + SLOT_OFFSET) % 16] = a + SLOT_OFFSET;
  endfunction

  function automatic void model_release_accept(int r, int quad, logic [19:0] word);
    fifo_entry_t entry;
    int          port;
    port           = quad * 4 + int'(word[1:0]);
    entry.accepted = r;
    entry.queue_id = queue_id_of(port, int'(word[6:2]));
    entry.charge   = int'(word[19:7]);
    entry.id       = ++release_id;
    fifo[port].push_back(entry);
    releases_accepted++;
    port_releases[port]++;
  endfunction

  function automatic void close_release(int queue_id, int id, int slot);
    foreach (events[queue_id][i]) begin
      if (events[queue_id][i].kind == K_RELEASE && events[queue_id][i].id == id) events[queue_id][i].slot_hi = slot;
    end
  endfunction

  // Slot s of every port: a copy, else the release FIFO head in the schedule
  // without configuration slots. Open releases count the copy-free slots that
  // configuration accesses may still take ahead of them.
  function automatic void model_slot(int s);
    logic [31:0] copies;
    copies = (copy_ring_slot[s % 16] == s) ? copy_ring[s % 16] : '0;
    for (int p = 0; p < 32; p++) begin
      if (!copies[p]) begin
        for (int i = open_release[p].size() - 1; i >= 0; i--) begin
          open_release[p][i].budget--;
          if (open_release[p][i].budget <= 0) begin
            close_release(open_release[p][i].queue_id, open_release[p][i].id, s);
            open_release[p].delete(i);
          end
        end
        if (fifo[p].size() > 0 && fifo[p][0].accepted + 2 <= s) begin
          fifo_entry_t   entry;
          event_t        item;
          int            budget;
          entry         = fifo[p].pop_front();
          budget        = cfg_outstanding[p] + cfg_debt[p];
          item.kind     = K_RELEASE;
          item.slot_lo  = s;
          item.slot_hi  = (budget == 0) ? s : SLOT_OPEN;
          item.amount   = entry.charge;
          item.full     = 0;
          item.survived = 0;
          item.resolved = 1;
          item.new_min  = 0;
          item.id       = entry.id;
          push_event(entry.queue_id, item);
          if (budget > 0) begin
            open_release_t open;
            open.id       = entry.id;
            open.queue_id = entry.queue_id;
            open.budget   = budget;
            open_release[p].push_back(open);
          end
        end else if (cfg_debt[p] > 0) begin
          cfg_debt[p]--;
        end
      end
    end
    for (int p = 0; p < 32; p++) begin
      held_low[p][0]  = held_low[p][1];
      held_low[p][1]  = fifo[p].size();
      held_high[p][0] = held_high[p][1];
      held_high[p][1] = fifo[p].size() + open_release[p].size();
      if (fifo[p].size() > REL_DEPTH)
        fail($sformatf("port %0d holds %0d releases without a slot, more than its FIFO of %0d", p, fifo[p].size(), REL_DEPTH));
    end
  endfunction

  // Fold certain events into the base
  function automatic void model_fold(int h);
    int keep [$];
    foreach (active_list[i]) begin
      int     queue_id = active_list[i];
      longint share_before;
      event_t ready_events [$];
      event_t rest [$];
      share_before = max0(base_depth[queue_id] - base_min[queue_id]);
      foreach (events[queue_id][j]) begin
        event_t item = events[queue_id][j];
        bit     due;
        case (item.kind)
          K_COPY:    due = (item.slot_lo <= h) && (item.resolved != 0);
          default:   due = (item.slot_hi <= h);
        endcase
        if (due) ready_events.push_back(item);
        else rest.push_back(item);
      end
      if (ready_events.size() > 0) begin
        for (int j = 1; j < ready_events.size(); j++) begin
          event_t moving = ready_events[j];
          int     place  = j;
          while (place > 0 && ready_events[place - 1].slot_lo > moving.slot_lo) begin
            ready_events[place] = ready_events[place - 1];
            place--;
          end
          ready_events[place] = moving;
        end
        foreach (ready_events[j]) begin
          event_t item = ready_events[j];
          case (item.kind)
            K_COPY: base_depth[queue_id] += item.amount;
            K_RELEASE: begin
              if (item.amount > base_depth[queue_id]) begin
                base_depth[queue_id] = 0;
                model_underflow      = 1;
              end else begin
                base_depth[queue_id] -= item.amount;
              end
            end
            default: base_min[queue_id] = item.new_min;
          endcase
          if (item.slot_hi != SLOT_OPEN && item.slot_hi > last_touch[queue_id]) last_touch[queue_id] = item.slot_hi;
        end
        shared_base += max0(base_depth[queue_id] - base_min[queue_id]) - share_before;
        events[queue_id] = rest;
      end
      if (events[queue_id].size() > 0) keep.push_back(queue_id);
      else is_active[queue_id] = 0;
    end
    active_list = keep;
    if (shared_base > model_peak) model_peak = shared_base;
  endfunction

  function automatic int total_before(int queue_id, int x, bit dropped);
    for (int i = history[queue_id].size() - 1; i >= 0; i--) begin
      if (history[queue_id][i].slot < x) return dropped ? history[queue_id][i].dropped : history[queue_id][i].admitted;
    end
    return dropped ? history_dropped[queue_id] : history_admitted[queue_id];
  endfunction

  // Slots up to x - 1 are all resolved here, so x is the newest slot whose
  // depth and shared usage the model can bound.
  function automatic void record_samples(int x);
    sample_t sample;
    sample.x = x;
    if (watch_queue >= 0) begin
      depth_bounds(watch_queue, x, sample.low, sample.high);
      depth_samples.push_back(sample);
    end
    if (watch_shared) begin
      shared_bounds(x, sample.low, sample.high);
      shared_samples.push_back(sample);
    end
  endfunction

  function automatic void sample_range(sample_t samples[$], int first, int last, output longint low, output longint high);
    low  = 64'h7fff_ffff_ffff_ffff;
    high = -1;
    foreach (samples[i]) begin
      if (samples[i].x >= first && samples[i].x <= last) begin
        if (samples[i].low < low) low = samples[i].low;
        if (samples[i].high > high) high = samples[i].high;
      end
    end
  endfunction

  // =========================================================================
  // Release sender (egress side)
  // =========================================================================

  egress_t egress_queue [8][$];
  bit    release_enable;
  bit    [7:0] release_quads;
  bit    release_gap;
  bit    release_discard;
  int    release_delay_min;
  int    release_delay_max;

  function automatic void egress_push(int port, int queue, int charge, int now);
    egress_t item;
    if (release_discard) return;
    item.port   = port[1:0];
    item.queue  = queue[4:0];
    item.charge = charge[12:0];
    item.due    = now + random_range(release_delay_min, release_delay_max);
    egress_queue[port / 4].push_back(item);
  endfunction

  function automatic bit sender_empty();
    for (int q = 0; q < 8; q++) if (egress_queue[q].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit fifos_empty();
    for (int p = 0; p < 32; p++) if (fifo[p].size() > 0 || open_release[p].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit model_quiet();
    return (active_list.size() == 0) && fifos_empty() && (pending_dec.size() == 0);
  endfunction

  // =========================================================================
  // Decision check
  // =========================================================================

  function automatic void resolve_decision(decision_t item, logic [47:0] word, int now);
    logic [31:0] mask;
    int          survivors, charge, full;
    bit          split;

    mask = word[31:0];
    if ($isunknown(word)) begin
      fail($sformatf("decision of edge %0d has unknown bits %h", item.accept_edge, word));
      mask = item.must;
    end
    if ((mask & ~item.may) != 0)
      fail($sformatf("decision of edge %0d (class %0d size %0d): mask %h admits %h, which the checks drop",
                     item.accept_edge, item.cls, item.size, mask, mask & ~item.may));
    if ((item.must & ~mask) != 0)
      fail($sformatf("decision of edge %0d (class %0d size %0d): mask %h drops %h, which the checks admit",
                     item.accept_edge, item.cls, item.size, mask, item.must & ~mask));
    if (word[46:32] !== item.tag)
      fail($sformatf("decision of edge %0d: tag %h, expected %h", item.accept_edge, word[46:32], item.tag));

    survivors = popcount(mask);
    full      = 64 * item.size;
    split     = model_split[item.cls] && (survivors > 0);
    charge    = split ? (full + survivors - 1) / survivors : full;
    if (word[47] !== split)
      fail($sformatf("decision of edge %0d: split %b, expected %b", item.accept_edge, word[47], split));

    for (int p = 0; p < 32; p++) begin
      if (item.reduced[p]) begin
        int queue_id = queue_id_of(p, int'(item.cls));
        history_t entry;
        foreach (events[queue_id][i]) begin
          if (events[queue_id][i].kind == K_COPY && events[queue_id][i].slot_lo == item.accept_edge + SLOT_OFFSET) begin
            events[queue_id][i].survived = mask[p];
            events[queue_id][i].amount   = mask[p] ? charge : 0;
            events[queue_id][i].resolved = 1;
          end
        end
        if (mask[p]) begin
          total_admitted[queue_id]++;
          copies_admitted++;
        end else begin
          total_dropped[queue_id]++;
          copies_dropped++;
        end
        entry.slot     = item.accept_edge + SLOT_OFFSET;
        entry.admitted = total_admitted[queue_id];
        entry.dropped  = total_dropped[queue_id];
        history[queue_id].push_back(entry);
        if (mask[p]) egress_push(p, int'(item.cls), charge, now);
      end
    end
  endfunction

  // =========================================================================
  // Descriptor generator
  // =========================================================================

  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_ALL    = 2;

  int          traffic_mode;
  int          traffic_valid_percent;
  logic [31:0] traffic_ports;
  int          traffic_density;
  int          traffic_classes [$];
  int          traffic_size_min;
  int          traffic_size_max;
  int          traffic_zero_percent;
  int          traffic_ingress;
  logic [14:0] traffic_tag;
  int          traffic_period;
  bit          traffic_holding;
  logic [63:0] traffic_word;

  function automatic logic [63:0] next_descriptor(int now);
    logic [63:0] word;
    logic [31:0] bitmap;
    int          cls, size, ingress;
    if (traffic_mode == TRAFFIC_ALL) begin
      bitmap  = 32'hFFFF_FFFF;
      size    = traffic_size_min;
      cls     = traffic_classes[now % traffic_classes.size()];
      ingress = (traffic_ingress >= 0) ? traffic_ingress : (now % 32);
    end else begin
      bitmap = '0;
      for (int p = 0; p < 32; p++) if (traffic_ports[p] && chance(traffic_density)) bitmap[p] = 1'b1;
      size    = random_range(traffic_size_min, traffic_size_max);
      if (chance(traffic_zero_percent)) size = 0;
      cls     = traffic_classes[random_word() % traffic_classes.size()];
      ingress = (traffic_ingress >= 0) ? traffic_ingress : random_range(0, 31);
    end
    traffic_tag++;
    word[31:0]  = bitmap;
    word[38:32] = size[6:0];
    word[43:39] = cls[4:0];
    word[48:44] = ingress[4:0];
    word[63:49] = traffic_tag;
    return word;
  endfunction

  // =========================================================================
  // Core-side cycle: check outputs, drive inputs, advance the model
  // =========================================================================

  function automatic void check_ready_outputs(int k);
    bit in_reset_window;
    in_reset_window = core_reset_active || (k - core_release_edge <= SWEEP_MIN);

    if (in_reset_window) begin
      if (desc_ready !== 1'b0) fail("desc_ready high during core reset or within 32 cycles of its release");
      if (rel_ready !== 8'h00) fail($sformatf("relQ_ready %b high during core reset or sweep", rel_ready));
      if (dec_valid !== 1'b0) fail("dec_valid high during core reset");
      last_ready_low = 1;
      return;
    end

    if (!desc_ready_seen) begin
      if (desc_ready === 1'b1) desc_ready_seen = 1;
      else if (k - core_release_edge > READY_MAX)
        fail($sformatf("desc_ready still low %0d cycles after the core reset release", k - core_release_edge));
    end else if (desc_ready !== 1'b1) begin
      if (desc_ready !== 1'b0) fail("desc_ready unknown");
      else if (last_ready_low) fail("desc_ready low for two cycles in a row outside reset");
      else if (bubble_allow <= 0) fail("desc_ready low with no configuration access waiting for a slot");
      else if (k < last_core_start + STARVE_CYCLES) fail($sformatf("desc_ready bubble %0d cycles after the access began, before 32", k - last_core_start));
      bubble_allow--;
      bubble_count++;
      last_bubble_slot = k + 1 + SLOT_OFFSET;
      if (exact_write_id >= 0) begin
        exact_write_bubbles++;
        if (exact_write_bubbles == 2) settle_exact_write(last_bubble_slot);
      end
    end
    last_ready_low = (desc_ready !== 1'b1);

    // Release ready against FIFO occupancy
    // The ready seen now was registered from the occupancy after the
    // previous edge, counting the release accepted at that edge. Open
    // configuration slots leave that count between two bounds.
    for (int quad = 0; quad < 8; quad++) begin
      bit must_low  = 0;
      bit must_high = 1;
      for (int i = 0; i < 4; i++) begin
        int p = quad * 4 + i;
        if (held_low[p][0] > REL_DEPTH - RELEASE_ROOM) must_low = 1;
        if (held_high[p][0] > REL_DEPTH - RELEASE_ROOM) must_high = 0;
      end
      if (k - core_release_edge <= READY_MAX) must_high = 0;
      if (must_low && rel_ready[quad] !== 1'b0)
        fail($sformatf("rel%0d_ready high while a FIFO of the quad has fewer than two free entries", quad));
      if (must_high && rel_ready[quad] !== 1'b1)
        fail($sformatf("rel%0d_ready low while every FIFO of the quad has two free entries", quad));
    end
  endfunction

  function automatic void check_decision_output(int k);
    if (pending_dec.size() > 0 && pending_dec[0].accept_edge + LATENCY == k) begin
      decision_t item = pending_dec.pop_front();
      if (dec_valid !== 1'b1) begin
        fail($sformatf("no decision at edge %0d for the descriptor accepted at edge %0d", k, item.accept_edge));
        resolve_decision(item, {model_split[item.cls] && (item.must != 0), item.tag, item.must}, k);
      end else begin
        if (k - item.accept_edge > worst_latency) worst_latency = k - item.accept_edge;
        resolve_decision(item, dec_data, k);
      end
    end else if (dec_valid !== 1'b0) begin
      fail("dec_valid high with no decision due");
      if (pending_dec.size() > 0 && k - pending_dec[0].accept_edge > worst_latency) worst_latency = k - pending_dec[0].accept_edge;
    end
  endfunction

  // The ready outputs fall without a clock edge. This block holds the only
  // delay of the core-side checks, so the per-cycle block below stays free of
  // timing controls and compiles as plain functions.
  always @(negedge core_rst_n) begin
    #0.05;
    if (checks_on) begin
      if (desc_ready !== 1'b0) fail("desc_ready did not fall without a clock edge at core reset");
      if (rel_ready !== 8'h00) fail("relQ_ready did not fall without a clock edge at core reset");
      if (dec_valid !== 1'b0) fail("dec_valid did not fall without a clock edge at core reset");
    end
  end

  always @(negedge core_clk) begin
    int k;
    k = edge_count;

    if (core_reset_request) begin
      core_reset_request = 0;
      core_rst_n         = 1'b0;
      core_reset_active  = 1;
      model_core_reset();
    end else if (checks_on) begin
      if (shift_clk_out !== 1'b0) fail("shift_clk_out not low with test_mode at 0");
      check_ready_outputs(k);
      if (!core_reset_active) check_decision_output(k);
    end

    // Descriptor for edge k + 1
    if (traffic_mode != TRAFFIC_OFF && !traffic_holding && (k + 1) % traffic_period == 0) begin
      if (chance(traffic_valid_percent) || traffic_mode == TRAFFIC_ALL) begin
        traffic_word    = next_descriptor(k + 1);
        traffic_holding = 1;
      end
    end
    desc_valid = traffic_holding;
    if (traffic_holding) desc_data = traffic_word;
    else desc_data = links_held ? '0 : {random_word(), random_word()};

    if (!core_reset_active && checks_on) begin
      cycles_total++;
      if (traffic_holding && desc_ready === 1'b1) begin
        model_accept(k + 1, traffic_word);
        traffic_holding = 0;
      end else begin
        model_no_accept(k + 1);
      end
    end

    // Scan inputs toggling in functional mode
    // They follow a hash of the edge count, so the traffic's random stream
    // stays as it was.
    if (scan_noise && !test_mode) begin
      logic [31:0] mix;
      mix     = 32'(k) * 32'h9E37_79B1;
      scan_en = mix[29];
      scan_in = mix[31:16];
    end

    // Releases for edge k + 1
    for (int quad = 0; quad < 8; quad++) begin
      bit offer;
      offer = release_enable && release_quads[quad] && egress_queue[quad].size() > 0 && egress_queue[quad][0].due <= k + 1;
      if (release_gap && rel_valid[quad]) offer = 0;
      rel_valid[quad] = offer;
      if (offer) rel_data[quad] = {egress_queue[quad][0].charge, egress_queue[quad][0].queue, egress_queue[quad][0].port};
      else rel_data[quad] = links_held ? '0 : (random_word() & 20'hFFFFF);
      if (offer && rel_ready[quad] === 1'b1 && !core_reset_active && checks_on) begin
        model_release_accept(k + 1, quad, rel_data[quad]);
        void'(egress_queue[quad].pop_front());
      end
    end

    if (!core_reset_active && checks_on) begin
      model_slot(k + 1);
      model_fold(k + 1 - FOLD_LAG);
      record_samples(k + 1 - 9);
    end
  end

  // =========================================================================
  // AHB-Lite master
  // =========================================================================

  bit ahb_data_phase;
  int ahb_address_edge;
  int ahb_done_edge;
  bit ahb_error_expected;
  bit fabric_checks;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(negedge fabric_clk) begin
    if (fabric_checks && fabric_rst_n && !ahb_data_phase) begin
      if (ahb_hresp !== 1'b0) fail("ahb_hresp high outside an erroneous transfer");
    end
    if (checks_on && shift_clk_out !== 1'b0) fail("shift_clk_out not low with test_mode at 0");
  end

  function automatic bit takes_slot(bit write, logic [15:0] addr);
    if (addr[15:14] != 2'b00 || addr[1:0] != 2'b00) return 0;
    case (addr[3:2])
      2'd0:    return !write;
      2'd2:    return !write;
      2'd3:    return write;
      default: return 0;
    endcase
  endfunction

  // One transfer, started just after a falling fabric edge
  task automatic ahb_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         input logic [2:0] size, output logic [31:0] rdata, output bit error,
                         output bit aborted);
    int waits  = 0;
    error      = 0;
    aborted    = 0;
    rdata      = '0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge fabric_clk);
    ahb_address_edge = edge_count;
    ahb_data_phase = 1;
    if (takes_slot(write, addr)) last_core_start = ahb_address_edge;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = random_word() & 16'hFFFF;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : random_word();
    forever begin
      if (!fabric_rst_n) begin
        aborted        = 1;
        ahb_data_phase = 0;
        return;
      end
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b0) fail("ERROR response without its first cycle (hreadyout low)");
        @(negedge fabric_clk);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) fail("ERROR response second cycle wrong");
        error = 1;
        @(posedge fabric_clk);
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        @(posedge fabric_clk);
        break;
      end
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout unknown");
      waits++;
      if (waits > AHB_WAIT_MAX) begin
        $display("BENCH FAIL AHB transfer to %h not completed after %0d wait states", addr, waits);
        $finish;
      end
      @(negedge fabric_clk);
    end
    ahb_data_phase = 0;
    ahb_done_edge  = edge_count;
    if (verbose)
      $display("AHB %s %h data %h size %0d: %s, edges %0d to %0d", write ? "write" : "read ", addr,
               write ? wdata : rdata, size, error ? "ERROR" : "OKAY", ahb_address_edge, ahb_done_edge);
    @(negedge fabric_clk);
  endtask

  // One master process runs every transfer, so that the transfer code
  // exists once in the compiled model instead of at every call.
  bit          request_valid = 0;
  bit          request_done  = 0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [31:0] request_rdata;
  bit          request_error;
  bit          request_aborted;

  initial begin
    forever begin
      @(negedge fabric_clk);
      if (request_valid) begin
        ahb_now(request_write, request_addr, request_wdata, request_size, request_rdata, request_error, request_aborted);
        request_valid = 0;
        request_done  = 1;
      end
    end
  end

  task automatic ahb_raw(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         input logic [2:0] size, input bit expect_error, output logic [31:0] rdata);
    bit error, aborted;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_size  = size;
    request_done  = 0;
    request_valid = 1;
    wait (request_done);
    rdata   = request_rdata;
    error   = request_error;
    aborted = request_aborted;
    if (aborted) fail($sformatf("AHB transfer to %h aborted by a fabric reset", addr));
    else if (error != expect_error)
      fail($sformatf("AHB %s %h: response %s, expected %s", write ? "write" : "read", addr,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_raw(1'b1, addr, data, 3'd2, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_raw(1'b0, addr, '0, 3'd2, 1'b0, data);
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] unused;
    ahb_raw(write, addr, 32'hA5A5_5A5A, size, 1'b1, unused);
  endtask

  // IDLE and BUSY probe
  task automatic ahb_idle_probe(input logic [1:0] trans);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = A_CTRL;
    ahb_htrans = trans;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("htrans %0d not answered with a zero-wait OKAY", trans));
  endtask

  // One transfer cut by a fabric reset
  // The reset is asserted cut_delay after the fabric edge cut_cycle cycles
  // past the address phase, and held over the given number of fabric edges
  // (none: released before the next edge). The master and the interconnect
  // share that reset, so from its assertion the master drives IDLE and
  // inverted write data and ahb_hready is high. A transfer whose data phase
  // ended before the assertion is reported as completed.
  task automatic cut_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input int cut_cycle, input real cut_delay, input int edges,
                            output bit completed, output bit error, output logic [31:0] rdata);
    bit cut   = 0;
    completed = 0;
    error     = 0;
    rdata     = '0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(posedge fabric_clk);
    ahb_data_phase = 1;
    fork
      begin
        @(negedge fabric_clk);
        if (!cut) begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          ahb_hwdata = write ? wdata : random_word();
        end
        while (!cut && !completed) begin
          if (ahb_hreadyout === 1'b1) begin
            rdata = ahb_hrdata;
            error = (ahb_hresp === 1'b1);
            @(posedge fabric_clk);
            if (!cut) begin
              completed      = 1;
              ahb_data_phase = 0;
            end
          end else begin
            @(negedge fabric_clk);
          end
        end
      end
      begin
        repeat (cut_cycle) @(posedge fabric_clk);
        #(cut_delay);
        cut            = 1;
        fabric_checks  = 0;
        fabric_rst_n   = 1'b0;
        ahb_data_phase = 0;
        ahb_hsel       = 1'b0;
        ahb_htrans     = 2'b00;
        ahb_hwrite     = 1'b0;
        ahb_hwdata     = ~wdata;
        if (edges == 0) begin
          #(2.0 * FABRIC_HALF - cut_delay - 0.3);
        end else begin
          repeat (edges) @(posedge fabric_clk);
          #0.9;
        end
        fabric_rst_n  = 1'b1;
        fabric_checks = 1;
      end
    join
  endtask

  // =========================================================================
  // Register and queue accesses with their model updates
  // =========================================================================

  function automatic logic [15:0] queue_addr(int port, int queue, int word);
    return 16'(port * 512 + queue * 16 + word * 4);
  endfunction

  function automatic void cfg_begin(int port, int slots);
    cfg_outstanding[port] += slots;
    foreach (open_release[port][i]) open_release[port][i].budget += slots;
    cfg_accesses_open++;
    bubble_allow += slots;
  endfunction

  function automatic void cfg_end(int port, int slots);
    cfg_outstanding[port] -= slots;
    cfg_debt[port]        += slots;
    cfg_accesses_open--;
    if (cfg_accesses_open == 0) bubble_allow = 0;
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_write(addr, data);
    case (addr)
      A_CTRL:    model_adm_en  = data[0];
      A_POOL:    model_pool    = data[19:0];
      A_SPLIT:   model_split   = data;
      A_HAIRPIN: model_hairpin = data;
      A_PEAK:    model_peak    = shared_base;
      A_STATUS: begin
        if (data[1]) model_underflow = 0;
        if (data[2]) model_size_zero = 0;
      end
      default: ;
    endcase
  endtask

  function automatic logic [31:0] model_register(logic [15:0] addr);
    case (addr)
      A_CTRL:    return {31'b0, model_adm_en};
      A_POOL:    return {12'b0, model_pool};
      A_SPLIT:   return model_split;
      A_HAIRPIN: return model_hairpin;
      A_SHARED:  return shared_base[31:0];
      A_PEAK:    return model_peak[31:0];
      A_STATUS:  return {29'b0, model_size_zero, model_underflow, 1'b0};
      default:   return '0;
    endcase
  endfunction

  // SHARED, PEAK and STATUS are compared only while the model is quiet
  // through the whole access, because their update time is not visible.
  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] value;
    int          created;
    bit          volatile_reg, quiet;
    volatile_reg = (addr == A_SHARED) || (addr == A_PEAK) || (addr == A_STATUS);
    created      = events_created;
    quiet        = model_quiet();
    ahb_read(addr, value);
    quiet = quiet && model_quiet() && (created == events_created);
    if (volatile_reg && !quiet) return;
    if (value !== model_register(addr))
      fail($sformatf("register %h reads %h, expected %h", addr, value, model_register(addr)));
  endtask

  // From here until the write is settled, copies and shared usage of the
  // queue are checked against both the old and the new profile.
  function automatic void profile_begin(int queue_id, logic [45:0] word);
    profile_next[queue_id] = word;
    profile_open[queue_id] = profile_known[queue_id];
    profile_mark[queue_id] = edge_count;
    if (!profile_known[queue_id]) profile[queue_id] = word;
    profile_known[queue_id]   = 1;
  endfunction

  // SHARED during traffic. The register is taken at some core cycle of the
  // access and lags the slots by less than 40 cycles, so every slot from 40
  // before the access to its end is a candidate.
  task automatic shared_check();
    logic [31:0] value;
    longint      low, high;
    int          first;
    if (model_quiet()) begin
      reg_check(A_SHARED);
      return;
    end
    shared_samples.delete();
    watch_shared = 1;
    core_cycles(40);
    first = edge_count - 40;
    ahb_read(A_SHARED, value);
    while (shared_samples.size() == 0 || shared_samples[$].x < ahb_done_edge) @(negedge core_clk);
    watch_shared = 0;
    sample_range(shared_samples, first, ahb_done_edge, low, high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("SHARED reads %0d during traffic, outside %0d..%0d", value, low, high));
  endtask

  task automatic profile_write(input int port, input int queue, input logic [45:0] word);
    int queue_id = queue_id_of(port, queue);
    int mark;
    if (starve_exact && profile_known[queue_id]) begin
      exact_write_id      = queue_id;
      exact_write_word    = word;
      exact_write_bubbles = 0;
    end else begin
      profile_begin(queue_id, word);
    end
    mark = edge_count;
    cfg_begin(port, 2);
    ahb_write(queue_addr(port, queue, 2), word[31:0]);
    ahb_write(queue_addr(port, queue, 3), {18'b0, word[45:32]});
    if (exact_write_id >= 0) begin
      fail("profile write under saturation completed without two bubbles");
      exact_write_id = -1;
      profile[queue_id] = word;
    end
    if (profile_open[queue_id] || !starve_exact) profile_settle(queue_id, word, mark);
    cfg_end(port, 2);
  endtask

  function automatic void settle_exact_write(int slot);
    event_t item;
    item.kind     = K_MINIMUM;
    item.slot_lo  = slot;
    item.slot_hi  = slot;
    item.amount   = 0;
    item.full     = 0;
    item.survived = 0;
    item.resolved = 1;
    item.new_min  = 64 * int'(exact_write_word[15:0]);
    item.id       = 0;
    push_event(exact_write_id, item);
    profile[exact_write_id] = exact_write_word;
    exact_write_id = -1;
  endfunction

  function automatic void profile_settle(int queue_id, logic [45:0] word, int mark);
    event_t item;
    item.kind     = K_MINIMUM;
    item.slot_lo  = mark;
    item.slot_hi  = edge_count;
    item.amount   = 0;
    item.full     = 0;
    item.survived = 0;
    item.resolved = 1;
    item.new_min  = 64 * int'(word[15:0]);
    item.id       = 0;
    push_event(queue_id, item);
    profile[queue_id]      = word;
    profile_open[queue_id] = 0;
  endfunction

  task automatic profile_check(input int port, input int queue);
    logic [31:0] low, high;
    int queue_id = queue_id_of(port, queue);
    cfg_begin(port, 1);
    ahb_read(queue_addr(port, queue, 2), low);
    cfg_end(port, 1);
    ahb_read(queue_addr(port, queue, 3), high);
    if (profile_known[queue_id] && !profile_open[queue_id] && {high[13:0], low} !== profile[queue_id])
      fail($sformatf("profile of port %0d queue %0d reads %h, expected %h", port, queue, {high[13:0], low}, profile[queue_id]));
    if (high[31:14] !== '0) fail("PROF_HI unused bits not zero");
  endtask

  task automatic counter_check(input int port, input int queue);
    logic [31:0] low, high;
    logic [45:0] word;
    int          queue_id = queue_id_of(port, queue);
    int          slot_first, slot_last;
    int          admitted, dropped, admitted_low, admitted_high, dropped_low, dropped_high;
    int          admitted_first, admitted_last, dropped_first, dropped_last;
    bit          quiet;
    longint      depth_lo, depth_hi;
    slot_first  = edge_count;
    watch_queue = queue_id;
    depth_samples.delete();
    cfg_begin(port, 1);
    ahb_read(queue_addr(port, queue, 0), low);
    slot_last = ahb_done_edge - CHECK_LAG;
    if (starve_exact && last_bubble_slot >= slot_first) begin
      slot_first = last_bubble_slot;
      slot_last  = last_bubble_slot;
    end
    cfg_end(port, 1);
    ahb_read(queue_addr(port, queue, 1), high);
    if (high[31:14] !== '0) fail("CNT_HI unused bits not zero");
    word     = {high[13:0], low};
    admitted = int'(word[33:22]);
    dropped  = int'(word[45:34]);

    // Statistics against the read window
    admitted_first = total_before(queue_id, slot_first, 0);
    admitted_last  = total_before(queue_id, slot_last, 0);
    dropped_first  = total_before(queue_id, slot_first, 1);
    dropped_last   = total_before(queue_id, slot_last, 1);
    admitted_low   = admitted_first - read_admitted_high[queue_id];
    admitted_high  = admitted_last  - read_admitted_low[queue_id];
    dropped_low    = dropped_first  - read_dropped_high[queue_id];
    dropped_high   = dropped_last   - read_dropped_low[queue_id];
    if (admitted_low < 0) admitted_low = 0;
    if (dropped_low < 0) dropped_low = 0;
    if (admitted_low > 4095) admitted_low = 4095;
    if (admitted_high > 4095) admitted_high = 4095;
    if (dropped_low > 4095) dropped_low = 4095;
    if (dropped_high > 4095) dropped_high = 4095;
    if (admitted < admitted_low || admitted > admitted_high)
      fail($sformatf("port %0d queue %0d admitted count %0d outside %0d..%0d", port, queue, admitted, admitted_low, admitted_high));
    if (dropped < dropped_low || dropped > dropped_high)
      fail($sformatf("port %0d queue %0d dropped count %0d outside %0d..%0d", port, queue, dropped, dropped_low, dropped_high));

    // Narrow the read position
    if (admitted < 4095) begin
      read_admitted_low[queue_id]  = max_int(read_admitted_low[queue_id] + admitted, admitted_first);
      read_admitted_high[queue_id] = min_int(read_admitted_high[queue_id] + admitted, admitted_last);
    end else begin
      read_admitted_low[queue_id]  = admitted_first;
      read_admitted_high[queue_id] = admitted_last;
      saturated[queue_id]          = 1;
    end
    if (dropped < 4095) begin
      read_dropped_low[queue_id]  = max_int(read_dropped_low[queue_id] + dropped, dropped_first);
      read_dropped_high[queue_id] = min_int(read_dropped_high[queue_id] + dropped, dropped_last);
    end else begin
      read_dropped_low[queue_id]  = dropped_first;
      read_dropped_high[queue_id] = dropped_last;
      saturated[queue_id]         = 1;
    end
    if (read_admitted_low[queue_id] > read_admitted_high[queue_id]) read_admitted_high[queue_id] = read_admitted_low[queue_id];
    if (read_dropped_low[queue_id] > read_dropped_high[queue_id]) read_dropped_high[queue_id] = read_dropped_low[queue_id];
    read_sum_admitted[queue_id] += admitted;
    read_sum_dropped[queue_id]  += dropped;
    was_read[queue_id]          =  1;

    while (history[queue_id].size() > 1 && history[queue_id][1].slot < slot_first) begin
      history_t old              = history[queue_id].pop_front();
      history_admitted[queue_id] = old.admitted;
      history_dropped[queue_id]  = old.dropped;
    end

    // Exact depth on a quiet queue
    quiet = (events[queue_id].size() == 0) && (last_touch[queue_id] < slot_first);
    if (quiet && longint'(word[21:0]) != base_depth[queue_id])
      fail($sformatf("port %0d queue %0d depth %0d, expected %0d", port, queue, word[21:0], base_depth[queue_id]));

    // Depth bounds over the read window
    while (depth_samples.size() == 0 || depth_samples[$].x < slot_last) @(negedge core_clk);
    watch_queue = -1;
    sample_range(depth_samples, slot_first - 1, slot_last - 1, depth_lo, depth_hi);
    if (!core_reset_active && (longint'(word[21:0]) < depth_lo || longint'(word[21:0]) > depth_hi))
      fail($sformatf("port %0d queue %0d depth %0d outside %0d..%0d", port, queue, word[21:0], depth_lo, depth_hi));
  endtask

  // Every copy in exactly one read
  function automatic void check_read_totals();
    for (int queue_id = 0; queue_id < 1024; queue_id++) begin
      if (was_read[queue_id] && !saturated[queue_id]) begin
        if (read_sum_admitted[queue_id] != total_admitted[queue_id] || read_sum_dropped[queue_id] != total_dropped[queue_id])
          fail($sformatf("port %0d queue %0d: reads sum to %0d admitted and %0d dropped, model has %0d and %0d",
                         queue_id / 32, queue_id % 32, read_sum_admitted[queue_id], read_sum_dropped[queue_id], total_admitted[queue_id], total_dropped[queue_id]));
      end
    end
  endfunction

  // =========================================================================
  // Sequencing tasks
  // =========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // A time at least 0.1 ns from every core clock edge
  function automatic real clear_of_core_edges(real when);
    real half, phase;
    half  = core_period / 2.0;
    phase = when - 0.1 - half * $floor((when - 0.1) / half);
    if (phase < 0.1) return when + 0.1 - phase;
    if (phase > half - 0.1) return when - (phase - (half - 0.1));
    return when;
  endfunction

  function automatic void release_core_reset();
    core_rst_n        = 1'b1;
    core_reset_active = 0;
    core_release_edge = edge_count;
    desc_ready_seen   = 0;
  endfunction

  task automatic wait_desc_ready();
    int guard = 0;
    while (!(desc_ready_seen && !core_reset_active)) begin
      @(negedge core_clk);
      guard++;
      if (guard > 400) begin
        $display("BENCH FAIL desc_ready never rose after reset");
        $finish;
      end
    end
  endtask

  task automatic power_up();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    desc_valid   = 1'b0;
    desc_data    = '0;
    rel_valid    = '0;
    for (int q = 0; q < 8; q++) rel_data[q] = '0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = '0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    core_reset_active = 1;
    core_release_edge = 0;
    model_power_up();
    core_cycles(6);
    checks_on = 1;
    core_cycles(4);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    release_core_reset();
    core_cycles(2);
    fabric_cycles(4);
    fabric_checks = 1;
    wait_desc_ready();
  endtask

  // Power-up with a fabric reset pulse that no fabric edge samples
  task automatic power_up_fabric_pulse();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b1;
    desc_valid   = 1'b0;
    desc_data    = '0;
    rel_valid    = '0;
    for (int q = 0; q < 8; q++) rel_data[q] = '0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = '0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    core_reset_active = 1;
    core_release_edge = 0;
    model_power_up();
    @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b0;
    #1.2;
    fabric_rst_n = 1'b1;
    core_cycles(6);
    checks_on = 1;
    core_cycles(4);
    @(negedge fabric_clk);
    release_core_reset();
    core_cycles(2);
    fabric_cycles(4);
    fabric_checks = 1;
    wait_desc_ready();
  endtask

  // Drain traffic and releases
  task automatic drain();
    int guard      = 0;
    traffic_mode   = TRAFFIC_OFF;
    release_enable = 1;
    while (traffic_holding || !sender_empty() || !model_quiet()) begin
      @(negedge core_clk);
      guard++;
      if (guard > 6000) begin
        $display("BENCH FAIL traffic did not drain");
        $finish;
      end
    end
    core_cycles(FOLD_LAG + 4);
  endtask

  task automatic pause_traffic();
    traffic_mode = TRAFFIC_OFF;
    while (traffic_holding) @(negedge core_clk);
    core_cycles(LATENCY + 6);
  endtask

  task automatic write_class_profiles(input int cls, input int minimum, input int limit, input int alpha);
    for (int p = 0; p < 32; p++) profile_write(p, cls, make_profile(minimum, limit, alpha, p + cls));
  endtask

  task automatic write_port_profiles(input logic [31:0] ports, input int cls, input int minimum, input int limit, input int alpha);
    for (int p = 0; p < 32; p++)
      if (ports[p]) profile_write(p, cls, make_profile(minimum, limit, alpha, p + cls));
  endtask

  task automatic final_checks(input int classes[$], input int ports_step);
    drain();
    reg_check(A_SHARED);
    reg_check(A_STATUS);
    foreach (classes[i])
      for (int p = 0; p < 32; p += ports_step) counter_check(p, classes[i]);
    check_read_totals();
  endtask

  task automatic port_checks(input logic [31:0] ports, input int classes[$]);
    drain();
    reg_check(A_SHARED);
    reg_check(A_STATUS);
    foreach (classes[i])
      for (int p = 0; p < 32; p++)
        if (ports[p]) counter_check(p, classes[i]);
    check_read_totals();
  endtask

  // Counter read in the crossing at a core reset, performed after the sweep
  task automatic read_across_reset(input int port, input int queue);
    logic [31:0] low;
    bit          error, aborted;
    @(negedge fabric_clk);
    fork
      ahb_now(1'b0, queue_addr(port, queue, 0), '0, 3'd2, low, error, aborted);
      begin
        fabric_cycles(3);
        core_reset_request = 1;
        core_cycles(12);
        @(negedge fabric_clk);
        release_core_reset();
      end
    join
    if (error || aborted) fail("counter read caught by a core reset not completed after the sweep");
    else if (low !== '0) fail($sformatf("counter read of port %0d queue %0d caught by a core reset returned %h, not the swept word", port, queue, low));
    ahb_read(queue_addr(port, queue, 1), low);
    if (low !== '0) fail($sformatf("CNT_HI after a read caught by a core reset is %h", low));
    wait_desc_ready();
    pause_traffic();
    reg_write(A_POOL, 5000);
    reg_write(A_CTRL, 1);
    traffic_mode = TRAFFIC_RANDOM;
    core_cycles(60);
  endtask

  function automatic int quad_port(logic [31:0] ports, int quad);
    for (int i = 0; i < 4; i++) if (ports[quad * 4 + i]) return quad * 4 + i;
    return -1;
  endfunction

  // Admitted copies to the given ports, with their releases held back
  task automatic hold_releases(input logic [31:0] ports, input int cls, input int cycles);
    release_enable        = 0;
    release_delay_min     = 0;
    release_delay_max     = 0;
    traffic_mode          = TRAFFIC_RANDOM;
    traffic_classes       = {cls};
    traffic_ports         = ports;
    traffic_density       = 100;
    traffic_valid_percent = 100;
    traffic_size_min      = 1;
    traffic_size_max      = 4;
    core_cycles(cycles);
    pause_traffic();
  endtask

  // Every slot of the given ports taken by a copy
  task automatic starve_ports(input logic [31:0] ports, input int cls);
    traffic_mode          = TRAFFIC_RANDOM;
    traffic_classes       = {cls};
    traffic_ports         = ports;
    traffic_density       = 100;
    traffic_valid_percent = 100;
    core_cycles(LATENCY + 4);
  endtask

  // Releases through free slots until each port of the set has taken a
  // count equal to position modulo REL_DEPTH since power-up, so that bursts
  // fill a FIFO from every entry of its ring. A quad's sender is stopped at a
  // rising edge, ahead of the falling edge at which it offers.
  task automatic align_fifos(input logic [31:0] ports, input int position);
    int guard = 0;
    release_enable = 1;
    forever begin
      bit aligned = 1;
      @(posedge core_clk);
      for (int quad = 0; quad < 8; quad++) begin
        int p = quad_port(ports, quad);
        release_quads[quad] = (p >= 0) && (port_releases[p] % REL_DEPTH != position);
        if (release_quads[quad]) aligned = 0;
      end
      if (aligned) break;
      guard++;
      if (guard > 4 * REL_DEPTH) begin
        fail($sformatf("releases did not reach FIFO entry %0d", position));
        break;
      end
    end
    release_enable = 0;
    release_quads  = 8'hFF;
    core_cycles(4);
  endtask

  // Releases that the starved port of each quad takes before relQ_ready
  // falls. Each quad holds at most one port of the set, and its sender holds
  // releases for that port alone. With gap set, every offer is followed by an
  // idle edge.
  task automatic measure_fill(input logic [31:0] ports, input bit gap, output int lowest, output int highest);
    int start [32];
    int port_of [8];
    int counts [8];
    bit fallen [8];
    int waited;
    int expected;
    string offers;

    for (int quad = 0; quad < 8; quad++) begin
      port_of[quad] = quad_port(ports, quad);
      counts[quad]  = -1;
      fallen[quad]  = 0;
    end
    for (int p = 0; p < 32; p++) start[p] = port_releases[p];

    // Offers until ready falls
    expected       = gap ? REL_DEPTH - 1 : REL_DEPTH;
    offers         = "every edge";
    if (gap) offers = "every second edge";
    release_gap    = gap;
    release_enable = 1;
    waited         = 0;
    while (waited < FILL_WAIT_MAX) begin
      bit still_high = 0;
      @(negedge core_clk);
      waited++;
      for (int quad = 0; quad < 8; quad++) begin
        if (port_of[quad] >= 0 && !fallen[quad] && rel_ready[quad] === 1'b0) begin
          fallen[quad] = 1;
          counts[quad] = port_releases[port_of[quad]] - start[port_of[quad]];
        end
        if (port_of[quad] >= 0 && !fallen[quad]) still_high = 1;
      end
      if (!still_high) break;
    end

    // Ready stays low while the port has no free slot
    // The link then idles with random data, which must not reach a full FIFO.
    core_cycles(8);
    release_enable = 0;
    release_gap    = 0;
    core_cycles(8);
    lowest  = REL_DEPTH + 1;
    highest = 0;
    for (int quad = 0; quad < 8; quad++) begin
      int p = port_of[quad];
      if (p < 0) continue;
      if (!fallen[quad]) begin
        fail($sformatf("rel%0d_ready still high %0d cycles into a burst for starved port %0d", quad, FILL_WAIT_MAX, p));
        counts[quad] = port_releases[p] - start[p];
      end else if (port_releases[p] - start[p] != counts[quad]) begin
        fail($sformatf("port %0d took %0d releases after rel%0d_ready fell", p, port_releases[p] - start[p] - counts[quad], quad));
      end
      if (counts[quad] != expected)
        fail($sformatf("starved port %0d took %0d releases offered at %s before rel%0d_ready fell, expected %0d",
                       p, counts[quad], offers, quad, expected));
      if (counts[quad] < lowest) lowest = counts[quad];
      if (counts[quad] > highest) highest = counts[quad];
    end
  endtask

  task automatic report_fill(input string figure, input bit gap, input int lowest, input int highest, input int bursts);
    string offers = "every edge";
    if (gap) offers = "every second edge";
    $display("Releases offered at %s that a starved port took before relQ_ready fell: lowest %0d, highest %0d, over %0d fills",
             offers, lowest, highest, 8 * bursts);
    $display("FIGURE %s %0d", figure, lowest);
  endtask

  function automatic int quad_releases(int quad);
    int total = 0;
    for (int i = 0; i < 4; i++) total += port_releases[quad * 4 + i];
    return total;
  endfunction

  // Releases that each quad takes in a window of edges
  task automatic count_releases(input int window, input bit every_edge, output int taken [8], output int lowest);
    int previous [8];
    for (int quad = 0; quad < 8; quad++) begin
      previous[quad] = quad_releases(quad);
      taken[quad]    = 0;
    end
    for (int edge_number = 1; edge_number <= window; edge_number++) begin
      @(posedge core_clk);
      for (int quad = 0; quad < 8; quad++) begin
        int count = quad_releases(quad) - previous[quad];
        if (every_edge && count != 1)
          fail($sformatf("rel%0d took %0d releases at edge %0d of the window, expected 1", quad, count, edge_number));
        taken[quad]    += count;
        previous[quad] += count;
      end
    end
    lowest = window;
    for (int quad = 0; quad < 8; quad++) lowest = min_int(lowest, taken[quad]);
  endtask

  task automatic report_rate(input string condition, input int window, input int taken [8]);
    string line = "";
    for (int quad = 0; quad < 8; quad++) line = {line, $sformatf(" %0d", taken[quad])};
    $display("Releases taken by each quad in %0d cycles %s:%s", window, condition, line);
  endtask

  // Held releases of each quad put in turn by port, each port's own order kept
  function automatic void interleave_releases();
    for (int quad = 0; quad < 8; quad++) begin
      egress_t by_port [4][$];
      bit      left;
      foreach (egress_queue[quad][i]) by_port[egress_queue[quad][i].port].push_back(egress_queue[quad][i]);
      egress_queue[quad].delete();
      do begin
        left = 0;
        for (int i = 0; i < 4; i++) begin
          if (by_port[i].size() > 0) begin
            egress_queue[quad].push_back(by_port[i].pop_front());
            left = 1;
          end
        end
      end while (left);
    end
  endfunction

  // Edges that shift_clk_out made since test_mode rose at start_time
  function automatic void check_shift_clock(real start_time, int rises_min);
    real period, high_time;
    if (shift_rises.size() < rises_min) begin
      fail($sformatf("shift_clk_out rose %0d times with test_mode at 1, expected at least %0d", shift_rises.size(), rises_min));
      return;
    end
    if (shift_rises[0] - start_time > 16.0 * core_period)
      fail($sformatf("shift_clk_out first rose %.3f ns after test_mode", shift_rises[0] - start_time));
    for (int i = 1; i < shift_rises.size(); i++) begin
      period = shift_rises[i] - shift_rises[i - 1];
      if (period < 8.0 * core_period - 0.005 || period > 8.0 * core_period + 0.005)
        fail($sformatf("shift_clk_out period %.3f ns, expected 8 core periods", period));
    end
    for (int i = 0; i < shift_rises.size() - 1; i++) begin
      if (i >= shift_falls.size() || shift_falls[i] < shift_rises[i] || shift_falls[i] > shift_rises[i + 1]) begin
        fail("shift_clk_out rises without falling in between");
        break;
      end
      high_time = shift_falls[i] - shift_rises[i];
      if (high_time < 4.0 * core_period - 0.005 || high_time > 4.0 * core_period + 0.005)
        fail($sformatf("shift_clk_out high for %.3f ns, expected 4 core periods", high_time));
    end
  endfunction

  // Time from the latest group 0 edge at or before the given time
  function automatic real group_0_lag(real when);
    real latest = -1.0;
    foreach (shift_rises[i]) if (shift_rises[i] <= when + 0.001) latest = shift_rises[i];
    return (latest < 0.0) ? -1.0 : when - latest;
  endfunction

  // Core reset released in test mode, with scan_en low. Each quad's partition
  // and its relQ_ready register run on the shift clock of group Q/2, so the
  // ready rises after the sweep at an edge of that group, a quarter shift
  // period per group after group 0. A group whose clock is stopped keeps its
  // two quads closed. The core reset must be asserted on entry, and is
  // asserted again on return.
  task automatic check_test_mode_reset();
    real shift_period, release_time, elapsed, lag, expected;
    shift_period = 8.0 * core_period;
    foreach (release_ready_rises[quad]) release_ready_rises[quad].delete();
    desc_ready_rises.delete();

    @(negedge core_clk);
    if (desc_ready !== 1'b0 || dec_valid !== 1'b0 || rel_ready !== 8'h00)
      fail($sformatf("desc_ready %b, dec_valid %b, relQ_ready %b in test mode with the core reset asserted",
                     desc_ready, dec_valid, rel_ready));
    core_rst_n   = 1'b1;
    release_time = $realtime;

    // Outputs while the sweep runs and after it
    repeat (8 * (READY_MAX + 4)) begin
      @(negedge core_clk);
      if (dec_valid !== 1'b0) fail("dec_valid high in test mode with no descriptor sent");
      for (int quad = 0; quad < 8; quad++)
        if (release_ready_rises[quad].size() > 0 && rel_ready[quad] !== 1'b1)
          fail($sformatf("rel%0d_ready fell in test mode with no release sent", quad));
      if (desc_ready_rises.size() > 0 && desc_ready !== 1'b1) fail("desc_ready fell in test mode with no access waiting");
    end

    // Release ready of each quad on its group's edges
    for (int quad = 0; quad < 8; quad++) begin
      if (release_ready_rises[quad].size() == 0) begin
        fail($sformatf("rel%0d_ready still low %0d shift periods after a core reset released in test mode",
                       quad, READY_MAX + 4));
        continue;
      end
      elapsed  = release_ready_rises[quad][0] - release_time;
      lag      = group_0_lag(release_ready_rises[quad][0]);
      expected = (quad / 2) * shift_period / 4.0;
      if (elapsed < SWEEP_MIN * shift_period || elapsed > READY_MAX * shift_period)
        fail($sformatf("rel%0d_ready rose %.1f shift periods after a core reset released in test mode, expected %0d to %0d",
                       quad, elapsed / shift_period, SWEEP_MIN, READY_MAX));
      if (lag < expected - 0.005 || lag > expected + 0.005)
        fail($sformatf("rel%0d_ready rose %.3f ns after a group 0 edge, expected the group %0d edge at %.3f ns",
                       quad, lag, quad / 2, expected));
    end

    // Descriptor ready
    // Its hold crosses between groups, which moves the rise by a shift period
    // or two against the functional count, so only the sweep bounds apply.
    if (desc_ready_rises.size() == 0) begin
      fail($sformatf("desc_ready still low %0d shift periods after a core reset released in test mode", READY_MAX + 4));
    end else begin
      elapsed = desc_ready_rises[0] - release_time;
      if (elapsed < SWEEP_MIN * shift_period || elapsed > READY_MAX * shift_period)
        fail($sformatf("desc_ready rose %.1f shift periods after a core reset released in test mode, expected %0d to %0d",
                       elapsed / shift_period, SWEEP_MIN, READY_MAX));
    end

    // Closed again without a clock edge
    core_reset_request = 1;
    wait (core_rst_n === 1'b0);
    #0.05;
    if (desc_ready !== 1'b0 || dec_valid !== 1'b0 || rel_ready !== 8'h00)
      fail($sformatf("desc_ready %b, dec_valid %b, relQ_ready %b did not fall at a core reset in test mode",
                     desc_ready, dec_valid, rel_ready));
  endtask

  task automatic leave_test_mode();
    @(negedge core_clk);
    test_mode = 1'b0;
    #0.05;
    for (int i = 0; i < 16; i++) begin
      if (shift_clk_out !== 1'b0) fail("shift_clk_out not low after test_mode returned to 0");
      @(negedge core_clk);
    end
  endtask

  // Every core flop runs on the divided clocks while test_mode is 1, so only
  // the ready outputs of a core reset are judged then, and a core reset
  // follows the return.
  task automatic test_mode_check();
    real start_time;
    traffic_mode  = TRAFFIC_OFF;
    checks_on     = 0;
    fabric_checks = 0;
    shift_rises.delete();
    shift_falls.delete();

    // Divided clock on shift_clk_out
    @(negedge core_clk);
    test_mode  = 1'b1;
    start_time = $realtime;
    core_cycles(44);

    // Core reset on the group clocks
    core_reset_request = 1;
    core_cycles(32);
    check_test_mode_reset();
    check_shift_clock(start_time, 4);

    // Held low again
    leave_test_mode();

    // Core reset before functional use, still asserted
    checks_on = 1;
    core_cycles(8);
    @(negedge fabric_clk);
    release_core_reset();
    fabric_cycles(4);
    fabric_checks = 1;
    wait_desc_ready();
  endtask

  function automatic void traffic_defaults();
    traffic_mode          = TRAFFIC_OFF;
    traffic_valid_percent = 100;
    traffic_ports         = 32'hFFFF_FFFF;
    traffic_density       = 30;
    traffic_classes       = {0};
    traffic_size_min      = 1;
    traffic_size_max      = 8;
    traffic_zero_percent  = 0;
    traffic_ingress       = -1;
    traffic_tag           = '0;
    traffic_period        = 1;
    traffic_holding       = 0;
    release_enable        = 1;
    release_quads         = 8'hFF;
    release_gap           = 0;
    release_discard       = 0;
    release_delay_min     = 2;
    release_delay_max     = 20;
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  // Saturated minimum-size multicast
  task automatic test_workload();
    int start_count, start_cycle, window;
    reg_write(A_POOL, 3000);
    reg_write(A_SPLIT, 32'h0000_0002);
    reg_write(A_HAIRPIN, 32'h0000_0000);
    write_class_profiles(0, 8, 64, 7);
    write_class_profiles(1, 0, 48, 5);
    write_class_profiles(2, 24, 200, 9);
    write_class_profiles(3, 2, 16, 2);
    reg_write(A_CTRL, 1);
    core_cycles(4);

    traffic_mode      = TRAFFIC_ALL;
    traffic_classes   = {0, 1, 2, 3};
    traffic_size_min  = 1;
    release_delay_min = 4;
    release_delay_max = 24;
    core_cycles(500);
    $display("FIGURE power_window_start_ns %0d", $rtoi($realtime));
    start_count = accepted_total;
    start_cycle = cycles_total;
    window      = 2000;
    core_cycles(window);
    $display("FIGURE descriptors_per_kcycle %0d", (accepted_total - start_count) * 1000 / (cycles_total - start_cycle));
    core_cycles(500);
    $display("FIGURE power_window_end_ns %0d", $rtoi($realtime));
    final_checks({0, 1, 2, 3}, 4);
    $display("FIGURE decision_latency_cycles %0d", worst_latency);
  endtask

  // Random traffic with AHB accesses
  task automatic test_random();
    int classes[$];
    int rounds;
    classes    = {4, 5};
    scan_noise = 1;
    reg_write(A_POOL, random_range(200, 3000));
    reg_write(A_SPLIT, 32'h0000_0020);
    reg_write(A_HAIRPIN, random_word());
    foreach (classes[i])
      for (int p = 0; p < 32; p++)
        profile_write(p, classes[i], make_profile(random_range(0, 12), random_range(4, 80), random_range(0, 15), random_word()));
    reg_write(A_CTRL, 1);

    traffic_mode          = TRAFFIC_RANDOM;
    traffic_classes       = classes;
    traffic_valid_percent = random_range(50, 95);
    traffic_density       = random_range(10, 60);
    traffic_size_min      = 1;
    traffic_size_max      = random_range(2, 40);
    traffic_zero_percent  = 2;
    rounds                = 60;
    for (int i = 0; i < rounds; i++) begin
      int port  = random_range(0, 31);
      int queue = classes[random_word() % classes.size()];
      case (random_word() % 8)
        0, 1, 2: counter_check(port, queue);
        3:       profile_check(port, queue);
        4:       profile_write(port, queue, make_profile(random_range(0, 12), random_range(4, 80), random_range(0, 15), random_word()));
        5:       shared_check();
        6:       reg_check(A_SPLIT);
        default: core_cycles(random_range(5, 60));
      endcase
      if (i % 20 == 19) begin
        traffic_density  = random_range(5, 90);
        traffic_size_max = random_range(1, 127);
      end
    end
    final_checks(classes, 1);
  endtask

  // Back-to-back copies to one queue
  task automatic test_queue();
    reg_write(A_POOL, 100000);
    reg_write(A_SPLIT, 32'h0000_0100);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    for (int p = 0; p < 32; p++) begin
      profile_write(p, 8, make_profile(2 + p % 3, 6 + p % 7, 7, 0));
      profile_write(p, 9, make_profile(p % 4, 400, p % 16, 0));
    end
    reg_write(A_CTRL, 1);

    // Static limits
    traffic_mode          = TRAFFIC_RANDOM;
    traffic_classes       = {8};
    traffic_ports         = 32'h4002_0021;
    traffic_density       = 100;
    traffic_valid_percent = 100;
    traffic_size_min      = 1;
    traffic_size_max      = 1;
    release_enable        = 0;
    core_cycles(60);
    traffic_size_max  = 3;
    release_enable    = 1;
    release_delay_min = 0;
    release_delay_max = 6;
    core_cycles(600);
    traffic_density   = 70;
    core_cycles(600);
    pause_traffic();
    drain();

    // Dynamic limits from a small pool
    reg_write(A_POOL, 60);
    traffic_mode      = TRAFFIC_RANDOM;
    traffic_classes   = {9};
    traffic_ports     = 32'hFFFF_FFFF;
    traffic_density   = 40;
    traffic_size_min  = 1;
    traffic_size_max  = 6;
    release_delay_min = 0;
    release_delay_max = 30;
    core_cycles(1200);

    // Profile read-back on every lane
    // Queue 9 carries the traffic and queue 8 is idle, so the slots after each
    // read of queue 8 read a different profile of the same lane.
    for (int p = 0; p < 32; p++) begin
      logic [31:0] held;
      logic [45:0] word;
      int          queue_id = queue_id_of(p, 9);
      word = make_profile(3 + p % 5, 9 + p % 4, 6, 10'h2A5 ^ p);
      profile_check(p, 9);
      profile_write(p, 8, word);
      ahb_read(queue_addr(p, 9, 3), held);
      if (held !== {18'b0, profile[queue_id][45:32]})
        fail($sformatf("PROF_HI reads %h after a profile write of port %0d, expected the held %h", held, p, profile[queue_id][45:32]));
      profile_check(p, 9);
      profile_check(p, 8);
    end
    final_checks({8, 9}, 1);
  endtask

  // Release bursts into starved ports
  task automatic test_release();
    int low_cycles, lowest, highest;
    reg_write(A_POOL, 1000);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    write_class_profiles(10, 2000, 4000, 7);
    write_class_profiles(11, 0, 0, 0);
    reg_write(A_CTRL, 1);

    // One starved port in each quad, filled at every lane and FIFO entry
    // The second sweep offers at every second edge, which leaves the last
    // entry of each FIFO empty.
    for (int gap = 0; gap < 2; gap++) begin
      lowest  = REL_DEPTH + 1;
      highest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] ports = '0;
        for (int quad = 0; quad < 8; quad++) ports[quad * 4 + (quad + lane) % 4] = 1'b1;
        for (int position = 0; position < REL_DEPTH; position++) begin
          int burst_low, burst_high;
          hold_releases(ports, 10, 24);
          align_fifos(ports, position);
          starve_ports(ports, 11);
          measure_fill(ports, gap, burst_low, burst_high);
          lowest  = min_int(lowest, burst_low);
          highest = max_int(highest, burst_high);
          pause_traffic();
          drain();
        end
      end
      report_fill(gap ? "release_fill_gapped_entries" : "release_fill_entries", gap, lowest, highest, 4 * REL_DEPTH);
    end

    // Every port starved
    traffic_mode      = TRAFFIC_RANDOM;
    traffic_classes   = {10};
    traffic_ports     = 32'hFFFF_FFFF;
    traffic_density   = 100;
    traffic_size_min  = 1;
    traffic_size_max  = 5;
    release_enable    = 0;
    release_delay_min = 0;
    release_delay_max = 0;
    core_cycles(40);
    pause_traffic();

    traffic_mode    = TRAFFIC_ALL;
    traffic_classes = {11};
    core_cycles(20);
    release_enable = 1;
    low_cycles = 0;
    for (int i = 0; i < 200; i++) begin
      @(negedge core_clk);
      low_cycles += 8 - popcount({24'b0, rel_ready});
    end
    if (low_cycles < 8 * 150) fail($sformatf("relQ_ready low only %0d of 1600 quad cycles with every FIFO starved", low_cycles));
    for (int p = 0; p < 32; p++)
      if (fifo[p].size() < REL_DEPTH - 3) fail($sformatf("port %0d FIFO held only %0d releases while starved", p, fifo[p].size()));
    final_checks({10, 11}, 1);
  endtask

  // Back-to-back releases into free slots
  task automatic test_release_rate();
    logic [31:0] ports;
    int          start [32];
    int          port_of [8];
    int          taken [8];
    int          lowest, first_edge, slots_before, slots, expected;
    string       line;
    ports = 32'h8421_8421;
    reg_write(A_POOL, 1000);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    write_port_profiles(ports, 19, 2000, 4000, 7);
    reg_write(A_CTRL, 1);

    hold_releases(ports, 19, RATE_WINDOW + 40);
    for (int quad = 0; quad < 8; quad++) port_of[quad] = quad_port(ports, quad);

    // First edges of quad 0, counted from its first release
    // Counts are taken at rising edges, after the falling-edge block that
    // drives and accepts releases has run.
    release_enable = 1;
    for (int p = 0; p < 32; p++) start[p] = port_releases[p];
    first_edge = 0;
    while (port_releases[port_of[0]] == start[port_of[0]]) begin
      @(posedge core_clk);
      first_edge++;
      if (first_edge > 8) begin
        fail("rel0_ready low at every edge of a burst into free slots");
        break;
      end
    end
    line = " 1";
    for (int edge_number = 2; edge_number <= 10; edge_number++) begin
      int last_count = port_releases[port_of[0]];
      @(posedge core_clk);
      if (port_releases[port_of[0]] != last_count) line = {line, $sformatf(" %0d", edge_number)};
    end
    $display("Edges of a burst at which quad 0 took a release:%s", line);

    // One release an edge over the window
    count_releases(RATE_WINDOW, 1, taken, lowest);
    report_rate("with one port of each quad", RATE_WINDOW, taken);
    $display("FIGURE release_rate_per_%0d_cycles %0d", RATE_WINDOW, lowest);
    if (lowest != RATE_WINDOW) fail($sformatf("a quad took %0d releases in %0d cycles with every slot free", lowest, RATE_WINDOW));
    port_checks(ports, {19});

    // Ports of each quad in turn
    write_port_profiles(~ports, 19, 2000, 4000, 7);
    hold_releases(32'hFFFF_FFFF, 19, RATE_WINDOW / 4 + 10);
    interleave_releases();
    release_enable = 1;
    repeat (4) @(posedge core_clk);
    for (int p = 0; p < 32; p++) start[p] = port_releases[p];
    count_releases(RATE_WINDOW, 1, taken, lowest);
    for (int p = 0; p < 32; p++)
      if (port_releases[p] - start[p] != RATE_WINDOW / 4)
        fail($sformatf("port %0d took %0d releases in %0d cycles of ports in turn, expected %0d",
                       p, port_releases[p] - start[p], RATE_WINDOW, RATE_WINDOW / 4));
    report_rate("with the ports of each quad in turn", RATE_WINDOW, taken);
    $display("FIGURE release_rate_in_turn_per_%0d_cycles %0d", RATE_WINDOW, lowest);
    if (lowest != RATE_WINDOW) fail($sformatf("a quad took %0d releases in %0d cycles for its ports in turn", lowest, RATE_WINDOW));
    port_checks(32'hFFFF_FFFF, {19});

    // One slot in eight of each port taken by a copy
    // Every copy of class 28 is dropped, so it leaves no release behind.
    write_port_profiles(ports, 28, 0, 0, 0);
    hold_releases(ports, 19, TAKEN_WINDOW * 3 / 4 + 60);
    traffic_mode    = TRAFFIC_RANDOM;
    traffic_classes = {28};
    traffic_period  = TAKEN_PERIOD;
    release_enable  = 1;
    repeat (2 * TAKEN_PERIOD) @(posedge core_clk);
    slots_before = accepted_total;
    count_releases(TAKEN_WINDOW, 0, taken, lowest);
    slots    = accepted_total - slots_before;
    expected = TAKEN_WINDOW - 2 * slots;
    report_rate($sformatf("with %0d slots of each port taken", slots), TAKEN_WINDOW, taken);
    $display("FIGURE release_rate_taken_per_%0d_cycles %0d", TAKEN_WINDOW, lowest);
    for (int quad = 0; quad < 8; quad++)
      if (taken[quad] < expected - 2 || taken[quad] > expected + 2)
        fail($sformatf("rel%0d took %0d releases in %0d cycles with %0d slots taken, expected %0d to %0d",
                       quad, taken[quad], TAKEN_WINDOW, slots, expected - 2, expected + 2));
    pause_traffic();
    traffic_period = 1;
    port_checks(ports, {19, 28});
  endtask

  // Configuration starvation
  task automatic test_starve();
    int bubbles_before, start_cycle, start_count, reads;
    reg_write(A_POOL, 300);
    reg_write(A_SPLIT, 32'h0000_1000);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    for (int p = 0; p < 32; p++) profile_write(p, 12, make_profile(1 + p % 3, 6 + p % 9, 4 + p % 6, p));
    reg_write(A_CTRL, 1);

    release_discard  = 1;
    starve_exact     = 1;
    traffic_mode     = TRAFFIC_ALL;
    traffic_classes  = {12};
    traffic_size_min = 1;
    core_cycles(40);
    start_cycle = cycles_total;
    start_count = accepted_total;
    reads       = 0;
    for (int i = 0; i < 16; i++) begin
      int port = (i * 13) % 32;
      if (i % 4 == 0) begin
        bubbles_before = bubble_count;
        counter_check(random_range(0, 31), 12);
        reads++;
        if (bubble_count - bubbles_before != 1) fail($sformatf("counter read under saturation cost %0d cycles, expected 1", bubble_count - bubbles_before));
        bubbles_before = bubble_count;
        profile_check(random_range(0, 31), 12);
        reads++;
        if (bubble_count - bubbles_before != 1) fail($sformatf("profile read under saturation cost %0d cycles, expected 1", bubble_count - bubbles_before));
      end
      bubbles_before = bubble_count;
      profile_write(port, 12, make_profile(random_range(0, 8), random_range(2, 30), random_range(0, 15), random_word()));
      reads += 2;
      if (bubble_count - bubbles_before != 2) fail($sformatf("profile write under saturation cost %0d cycles, expected 2", bubble_count - bubbles_before));
    end
    if ((cycles_total - start_cycle) - (accepted_total - start_count) > reads)
      fail($sformatf("%0d admission cycles lost for %0d slots", (cycles_total - start_cycle) - (accepted_total - start_count), reads));
    pause_traffic();
    starve_exact = 0;
    final_checks({12}, 1);
  endtask

  // Minima moved on busy queues
  task automatic test_minimum();
    reg_write(A_POOL, 400);
    reg_write(A_SPLIT, 32'h0000_8000);
    for (int p = 0; p < 32; p++) begin
      profile_write(p, 14, make_profile(6, 60, 6, 0));
      profile_write(p, 15, make_profile(0, 40, 8, 0));
    end
    reg_write(A_CTRL, 1);

    traffic_mode          = TRAFFIC_RANDOM;
    traffic_classes       = {14, 15};
    traffic_ports         = 32'h0000_FFFF;
    traffic_density       = 40;
    traffic_size_min      = 1;
    traffic_size_max      = 10;
    traffic_valid_percent = 80;
    release_delay_min     = 20;
    release_delay_max     = 120;
    for (int i = 0; i < 30; i++) begin
      int port = random_range(0, 15);
      int cls  = (i % 2) ? 14 : 15;
      profile_write(port, cls, make_profile(random_range(0, 30), random_range(10, 80), random_range(4, 9), 0));
      if (i % 3 == 0) counter_check(random_range(0, 15), cls);
      if (i % 5 == 0) shared_check();
    end

    // Queues held quiet
    pause_traffic();
    release_enable = 0;
    core_cycles(FOLD_LAG + 40);
    while (!model_quiet()) @(negedge core_clk);
    core_cycles(FOLD_LAG + 4);
    reg_check(A_SHARED);
    for (int i = 0; i < 8; i++) begin
      profile_write(random_range(0, 15), 14 + i % 2, make_profile(random_range(0, 40), 80, 6, 0));
      core_cycles(FOLD_LAG + 4);
      reg_check(A_SHARED);
    end
    release_enable = 1;
    traffic_mode   = TRAFFIC_RANDOM;
    core_cycles(600);
    final_checks({14, 15}, 1);
    if (shared_base != 0) fail($sformatf("model SHARED_USED %0d after drain", shared_base));

    // Minima of a few hundred cells
    // Copies of 40 cells or more fill each queue past its minimum, so the
    // shared usage of every queue starts from a copy that crosses it.
    for (int p = 0; p < 16; p++) profile_write(p, 13, make_profile(random_range(256, 511), 900, 9, 0));
    traffic_classes  = {13};
    traffic_size_min = 40;
    traffic_size_max = 127;
    release_enable   = 0;
    traffic_mode     = TRAFFIC_RANDOM;
    core_cycles(150);
    pause_traffic();
    while (!model_quiet()) @(negedge core_clk);
    core_cycles(FOLD_LAG + 4);
    reg_check(A_SHARED);
    for (int i = 0; i < 4; i++) begin
      profile_write(random_range(0, 15), 13, make_profile(random_range(256, 511), 900, 9, 0));
      core_cycles(FOLD_LAG + 4);
      reg_check(A_SHARED);
    end
    final_checks({13}, 4);
    if (shared_base != 0) fail($sformatf("model SHARED_USED %0d after drain", shared_base));
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    logic [45:0] kept;
    int          lowest, highest;
    reg_write(A_POOL, 5000);
    write_class_profiles(16, 200, 400, 7);
    reg_write(A_CTRL, 1);
    kept = profile[queue_id_of(5, 16)];

    traffic_mode      = TRAFFIC_RANDOM;
    traffic_classes   = {16};
    traffic_density   = 30;
    traffic_size_min  = 1;
    traffic_size_max  = 12;
    release_delay_min = 40;
    release_delay_max = 200;
    core_cycles(300);

    // Reset under offered traffic
    core_reset_request = 1;
    core_cycles(2);
    fabric_cycles(4);
    ahb_raw(1'b0, queue_addr(3, 16, 0), '0, 3'd2, 1'b1, value);
    ahb_raw(1'b0, queue_addr(3, 16, 2), '0, 3'd2, 1'b1, value);
    ahb_read(A_STATUS, value);
    if (value[0] !== 1'b1) fail("STATUS.SWEEP not 1 during core reset");
    core_cycles(10);
    traffic_mode          = TRAFFIC_RANDOM;
    traffic_valid_percent = 100;
    @(negedge fabric_clk);
    release_core_reset();
    begin
      bit error, aborted;
      ahb_now(1'b0, queue_addr(4, 16, 0), '0, 3'd2, value, error, aborted);
      if (!error) fail("counter read in the first fabric cycle after core reset release not answered with ERROR");
    end
    wait_desc_ready();
    core_cycles(LATENCY + 4);

    // Registers back at zero
    reg_check(A_CTRL);
    reg_check(A_POOL);
    reg_check(A_SPLIT);
    reg_check(A_HAIRPIN);
    core_cycles(100);
    pause_traffic();
    drain();
    reg_check(A_STATUS);
    if (!model_underflow) fail("no release of a pre-reset copy reached a cleared queue, UNDERFLOW untested");
    reg_check(A_SHARED);
    reg_check(A_PEAK);
    profile_check(5, 16);
    if (profile[queue_id_of(5, 16)] !== kept) fail("model profile changed across core reset");
    for (int p = 0; p < 32; p += 3) counter_check(p, 16);
    reg_write(A_STATUS, 32'h6);
    reg_check(A_STATUS);

    // Admission again
    reg_write(A_POOL, 5000);
    reg_write(A_CTRL, 1);
    traffic_mode          = TRAFFIC_RANDOM;
    traffic_valid_percent = 70;
    release_delay_min     = 2;
    release_delay_max     = 20;
    core_cycles(400);

    // Counter read in the crossing at reset, performed after the sweep
    for (int attempt = 0; attempt < 16; attempt++)
      read_across_reset((attempt % 8) * 4 + (attempt % 8 + attempt / 8) % 4, 16);
    final_checks({16}, 1);

    // Same for the queue that the sweep zeroes last
    write_class_profiles(31, 200, 400, 7);
    reg_write(A_POOL, 5000);
    reg_write(A_CTRL, 1);
    traffic_classes = {16, 31};
    traffic_mode    = TRAFFIC_RANDOM;
    core_cycles(100);
    for (int attempt = 0; attempt < 8; attempt++) read_across_reset((attempt * 9 + 3) % 32, 31);
    final_checks({16, 31}, 1);
    traffic_classes = {16};

    // Test clocking, then admission after a fresh core reset
    test_mode_check();
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    profile_check(5, 16);
    for (int p = 0; p < 32; p += 4) counter_check(p, 16);
    reg_write(A_POOL, 5000);
    reg_write(A_CTRL, 1);
    traffic_mode = TRAFFIC_RANDOM;
    core_cycles(200);
    final_checks({16}, 4);

    // Reset in a release burst
    // Quads 0, 2, 4 and 6 are starved with full FIFOs and the others take a
    // release at every edge when the reset comes. The sender drops its
    // releases during the sweep, so that a release left over from before the
    // reset would clamp a swept counter and show in STATUS.UNDERFLOW.
    write_port_profiles(32'h8421_8421, 19, 2000, 4000, 7);
    write_port_profiles(32'h8421_8421, 28, 0, 0, 0);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    hold_releases(32'h8421_8421, 19, 40);
    starve_ports(32'h0401_0401, 28);
    release_enable = 1;
    core_cycles(12);
    if ((rel_ready & 8'h55) !== 8'h00) fail($sformatf("relQ_ready %b before the reset, expected the starved quads low", rel_ready));
    if ((rel_ready & 8'hAA) !== 8'hAA) fail($sformatf("relQ_ready %b before the reset, expected the free quads high", rel_ready));
    core_reset_request = 1;
    core_cycles(12);
    @(negedge fabric_clk);
    release_core_reset();
    core_cycles(SWEEP_MIN / 2);
    for (int quad = 0; quad < 8; quad++) egress_queue[quad].delete();
    wait_desc_ready();
    pause_traffic();
    reg_check(A_STATUS);

    // Full depth again in every FIFO
    reg_write(A_POOL, 1000);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    reg_write(A_CTRL, 1);
    hold_releases(32'h8421_8421, 19, 24);
    starve_ports(32'h8421_8421, 28);
    measure_fill(32'h8421_8421, 0, lowest, highest);
    report_fill("core_reset_fill_entries", 0, lowest, highest, 1);
    pause_traffic();
    port_checks(32'h8421_8421, {19, 28});
    if (model_underflow) fail("a release clamped in the model, so STATUS.UNDERFLOW cannot show a leftover release");
  endtask

  // Fabric reset in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] value;
    bit          error, aborted;
    reg_write(A_POOL, 2000);
    reg_write(A_SPLIT, 32'h0002_0000);
    write_class_profiles(17, 4, 40, 7);
    for (int q = 20; q < 23; q++)
      for (int p = 2; p < 5; p++) profile_write(p, q, make_profile(p, q, p, q));
    reg_write(A_CTRL, 1);

    traffic_mode      = TRAFFIC_RANDOM;
    traffic_classes   = {17};
    traffic_density   = 50;
    traffic_size_min  = 1;
    traffic_size_max  = 10;
    release_delay_min = 2;
    release_delay_max = 30;
    core_cycles(200);

    // Write in the first fabric cycle
    @(negedge fabric_clk);
    fabric_checks = 0;
    fabric_rst_n  = 1'b0;
    fabric_cycles(3);
    fabric_rst_n = 1'b1;
    ahb_now(1'b1, A_SPLIT, 32'h0012_0000, 3'd2, value, error, aborted);
    if (error || aborted) fail("write in the first fabric cycle after fabric reset not performed");
    fabric_checks = 1;
    model_split = 32'h0012_0000;
    reg_check(A_SPLIT);
    ahb_read(queue_addr(5, 9, 3), value);
    if (value !== '0) fail($sformatf("read holding register reads %h after fabric reset", value));

    @(negedge fabric_clk);
    fabric_checks = 0;
    fabric_rst_n  = 1'b0;
    fabric_cycles(2);
    fabric_rst_n = 1'b1;
    ahb_now(1'b1, queue_addr(3, 20, 2), 32'h1234_5678, 3'd2, value, error, aborted);
    if (error || aborted) fail("PROF_LO write in the first fabric cycle after fabric reset not performed");
    fabric_checks = 1;
    begin
      logic [45:0] word = {14'h0ABC, 32'h1234_5678};
      int queue_id = queue_id_of(3, 20);
      profile_begin(queue_id, word);
      cfg_begin(3, 2);
      ahb_write(queue_addr(3, 20, 3), {18'b0, word[45:32]});
      profile_settle(queue_id, word, profile_mark[queue_id]);
      cfg_end(3, 2);
      profile_check(3, 20);
    end

    // Write holding register cleared by the reset
    @(negedge fabric_clk);
    fabric_checks = 0;
    fabric_rst_n  = 1'b0;
    fabric_cycles(2);
    fabric_rst_n = 1'b1;
    fabric_cycles(4);
    fabric_checks = 1;
    begin
      logic [45:0] word;
      int          queue_id;
      word     = {14'h01A5, 32'h0};
      queue_id = queue_id_of(4, 22);
      profile_begin(queue_id, word);
      cfg_begin(4, 2);
      ahb_write(queue_addr(4, 22, 3), {18'h3FFFF, 14'h01A5});
      profile_settle(queue_id, word, profile_mark[queue_id]);
      cfg_end(4, 2);
      profile_check(4, 22);
    end

    // Reset during a profile commit
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [45:0] word, old_word, seen;
      logic [31:0] low, high;
      int queue_id = queue_id_of(3, 21);
      old_word     = profile[queue_id];
      word         = {random_word(), random_word()};
      profile_begin(queue_id, word);
      cfg_begin(3, 2);
      ahb_write(queue_addr(3, 21, 2), word[31:0]);
      @(negedge fabric_clk);
      fork
        ahb_now(1'b1, queue_addr(3, 21, 3), {18'b0, word[45:32]}, 3'd2, value, error, aborted);
        begin
          fabric_cycles(1 + attempt % 5);
          #(0.3 * (attempt / 2));
          fabric_checks = 0;
          fabric_rst_n  = 1'b0;
        end
      join
      fabric_cycles(3);
      @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      fabric_cycles(4);
      fabric_checks = 1;

      // Wholly old or wholly new
      ahb_read(queue_addr(3, 21, 2), low);
      ahb_read(queue_addr(3, 21, 3), high);
      seen = {high[13:0], low};
      if (seen !== old_word && seen !== word)
        fail($sformatf("profile after fabric reset in its commit is %h, neither old %h nor new %h", seen, old_word, word));
      profile_settle(queue_id, seen, profile_mark[queue_id]);
      cfg_end(3, 2);
      profile_check(3, 20);
      profile_check(3, 22);
      profile_check(2, 21);
      profile_check(4, 21);
    end
    for (int q = 20; q < 23; q++)
      for (int p = 2; p < 5; p++) profile_check(p, q);
    final_checks({17}, 1);
  endtask

  // First accesses after a power-up fabric reset pulse
  task automatic test_power_up_pulse();
    logic [31:0] low, high;
    logic [45:0] new_word;
    int          queue_id;

    queue_id = queue_id_of(9, 4);
    new_word = {14'h21A5, 32'h0};
    profile_begin(queue_id, new_word);
    cfg_begin(9, 2);
    ahb_write(queue_addr(9, 4, 3), 32'hFFFF_E1A5);
    profile_settle(queue_id, new_word, profile_mark[queue_id]);
    cfg_end(9, 2);
    reg_check(A_CTRL);
    ahb_read(queue_addr(2, 7, 3), high);
    if (high !== '0) fail($sformatf("PROF_HI reads %h after the power-up fabric reset pulse, expected the cleared read holding register", high));
    ahb_read(queue_addr(9, 4, 2), low);
    ahb_read(queue_addr(9, 4, 3), high);
    if ({high[13:0], low} !== new_word)
      fail($sformatf("first PROF_HI write after the power-up fabric reset pulse left %h, expected %h", {high[13:0], low}, new_word));
  endtask

  // Fabric reset cutting an access, and STATUS across a core reset
  task automatic test_reset_cut();
    logic [31:0] value, low, high, old_value, new_value, expected;
    logic [45:0] old_word, new_word, seen;
    logic [15:0] addr;
    bit          completed, error, aborted, write, holding_read;
    int          queue_id, waits, gap;
    string       cut_name, next_name;
    real         cut_times [8] = '{0.4, 1.6, 2.9, 4.2, 5.5, 6.8, 8.1, 9.4};

    // Writes cut before the master drives hwdata
    reg_write(A_SPLIT, 32'h0002_0000);
    reg_write(A_HAIRPIN, 32'h0F0F_5A5A);
    for (int edges = 2; edges <= 3; edges++) begin
      queue_id = queue_id_of(6, 10);
      old_word = make_profile(100 + edges, 900, 5, 3 * edges);
      new_word = make_profile(7, 60, 2, 10'h155 + edges);
      profile_write(6, 10, old_word);
      profile_begin(queue_id, new_word);
      cfg_begin(6, 2);
      ahb_write(queue_addr(6, 10, 2), new_word[31:0]);
      cut_access(1'b1, queue_addr(6, 10, 3), {18'b0, new_word[45:32]}, 0, 0.154, edges, completed, error, value);
      fabric_cycles(3);
      ahb_read(queue_addr(6, 10, 2), low);
      ahb_read(queue_addr(6, 10, 3), high);
      seen = {high[13:0], low};
      if (seen !== old_word && seen !== new_word)
        fail($sformatf("profile after a fabric reset over %0d edges cut its PROF_HI write is %h, neither old %h nor new %h",
                       edges, seen, old_word, new_word));
      profile_settle(queue_id, seen, profile_mark[queue_id]);
      cfg_end(6, 2);

      // Write holding register cleared
      new_word = {14'(14'h0C30 + edges), 32'h0};
      profile_begin(queue_id, new_word);
      cfg_begin(6, 2);
      ahb_write(queue_addr(6, 10, 3), {18'h3FFFF, new_word[45:32]});
      profile_settle(queue_id, new_word, profile_mark[queue_id]);
      cfg_end(6, 2);
      ahb_read(queue_addr(6, 10, 2), low);
      if (low !== '0) fail($sformatf("PROF_HI write after a fabric reset over %0d edges committed the low word %h, not the cleared holding register", edges, low));

      // Top registers
      for (int target = 0; target < 2; target++) begin
        addr      = target ? A_SPLIT : A_HAIRPIN;
        cut_name  = target ? "SPLIT" : "HAIRPIN";
        old_value = model_register(addr);
        new_value = target ? (32'h8001_1000 + edges) : (32'h3C3C_00FF + edges);
        cut_access(1'b1, addr, new_value, 0, 0.154, edges, completed, error, value);
        fabric_cycles(3);
        ahb_read(addr, value);
        if (value !== old_value && value !== new_value)
          fail($sformatf("%s after a fabric reset over %0d edges cut its write reads %h, neither old %h nor new %h",
                         cut_name, edges, value, old_value, new_value));
        if (target) model_split = value;
        else model_hairpin = value;
      end
    end

    // Pulses in the wait states, next access close behind
    // The profile's words differ from HAIRPIN and from 0, so a next access
    // that takes the cut read's response shows.
    profile_write(11, 21, make_profile(16'hABCD, 16'h1234, 9, 10'h2A5));
    reg_write(A_HAIRPIN, 32'h5A0F_C3A5);
    for (int kind = 0; kind < 2; kind++) begin
      for (int edges = 0; edges < 3; edges++) begin
        foreach (cut_times[i]) begin
          int cut_cycle = int'($floor(cut_times[i] / (2.0 * FABRIC_HALF)));
          write     = (kind == 1);
          cut_name  = write ? "SPLIT write" : "PROF_LO read";
          addr      = write ? A_SPLIT : queue_addr(11, 21, 2);
          old_value = model_split;
          new_value = {8'(i), 8'(edges), 16'hC35A};
          if (!write) cfg_begin(11, 1);
          cut_access(write, addr, new_value, cut_cycle, cut_times[i] - 2.0 * FABRIC_HALF * cut_cycle, edges,
                     completed, error, value);
          if (!write) cfg_end(11, 1);
          if (completed && error)
            fail($sformatf("%s completed before the fabric reset with ERROR", cut_name));
          if (completed && !write && value !== 32'h1234_ABCD)
            fail($sformatf("PROF_LO read completed before the fabric reset with %h, expected 1234abcd", value));

          // Next access
          gap          = (i + kind) % 3;
          holding_read = ((i + edges) % 2 == 1);
          next_name    = holding_read ? "PROF_HI" : "HAIRPIN";
          expected     = holding_read ? '0 : model_hairpin;
          @(negedge fabric_clk);
          fabric_cycles(gap);
          ahb_now(1'b0, holding_read ? queue_addr(3, 3, 3) : A_HAIRPIN, '0, 3'd2, value, error, aborted);
          waits = ahb_done_edge - ahb_address_edge;
          if (error || aborted)
            fail($sformatf("%s read %0d fabric cycles after a pulse over %0d edges cut a %s at %.1f ns: %s",
                           next_name, gap, edges, cut_name, cut_times[i], error ? "ERROR" : "aborted"));
          else if (value !== expected)
            fail($sformatf("%s read %0d fabric cycles after a pulse over %0d edges cut a %s at %.1f ns returned %h, expected %h",
                           next_name, gap, edges, cut_name, cut_times[i], value, expected));
          if (waits > CUT_WAIT_MAX)
            fail($sformatf("%s read after a pulse over %0d edges cut a %s at %.1f ns took %0d core cycles, more than %0d",
                           next_name, edges, cut_name, cut_times[i], waits, CUT_WAIT_MAX));
          if (verbose)
            $display("cut %s at %.1f ns, pulse over %0d edges, %s read after %0d cycles: %0d core cycles",
                     cut_name, cut_times[i], edges, next_name, gap, waits);

          // Cut write whole or not at all
          if (write) begin
            ahb_read(A_SPLIT, value);
            if (value !== old_value && value !== new_value)
              fail($sformatf("SPLIT after a pulse over %0d edges cut its write at %.1f ns reads %h, neither old %h nor new %h",
                             edges, cut_times[i], value, old_value, new_value));
            else if (completed && value !== new_value)
              fail($sformatf("SPLIT write completed before the fabric reset but SPLIT reads %h", value));
            model_split = value;
          end
        end
      end
    end
    profile_check(11, 21);
    profile_check(6, 10);
    reg_check(A_HAIRPIN);

    // STATUS read swept across the assertion of the core reset
    // The address phase comes from 3 ns before to 7.8 ns after the fall. An
    // early read may wait in the crossing through the sweep and then read 0.
    for (int step = 0; step < STATUS_STEPS; step++) begin
      real offset, start, fall;
      int  fall_edge, release_edge;
      offset = -3.0 + 0.45 * step;
      @(negedge fabric_clk);
      start = $realtime;
      fall  = clear_of_core_edges(start + 9.0 * FABRIC_HALF - offset);
      fork
        begin
          #(fall - start);
          core_rst_n        = 1'b0;
          core_reset_active = 1;
          model_core_reset();
          fall_edge = edge_count;
          core_cycles(6);
          release_core_reset();
          release_edge = edge_count;
        end
        begin
          fabric_cycles(4);
          ahb_now(1'b0, A_STATUS, '0, 3'd2, value, error, aborted);
        end
      join
      if (verbose)
        $display("STATUS %.2f ns after the fall: %s %h at core edge %0d, fall %0d, release %0d", offset,
                 error ? "ERROR" : "OKAY", value, ahb_done_edge, fall_edge, release_edge);
      if (error)
        fail($sformatf("STATUS read with its address phase %.2f ns after the core reset fell got ERROR", offset));
      else if (value === 32'd1 && ahb_done_edge < fall_edge)
        fail($sformatf("STATUS read with its address phase %.2f ns after the core reset fell read SWEEP before the fall", offset));
      else if (value === 32'd0 && ahb_done_edge >= fall_edge && ahb_done_edge <= release_edge + SWEEP_MIN)
        fail($sformatf("STATUS read with its address phase %.2f ns after the core reset fell read 0 at core edge %0d, within reset or sweep (%0d to %0d)",
                       offset, ahb_done_edge, fall_edge, release_edge + SWEEP_MIN));
      else if (value !== 32'd0 && value !== 32'd1)
        fail($sformatf("STATUS read with its address phase %.2f ns after the core reset fell read %h", offset, value));
      wait_desc_ready();
    end
    reg_check(A_STATUS);
    reg_check(A_HAIRPIN);
    profile_check(11, 21);
  endtask

  // AHB responses and registers
  task automatic test_ahb();
    logic [31:0] value, low, high;
    logic [45:0] word;

    // Admission disabled
    reg_write(A_POOL, 2000);
    write_class_profiles(24, 65535, 65535, 15);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    traffic_mode     = TRAFFIC_RANDOM;
    traffic_classes  = {24};
    traffic_density  = 50;
    traffic_size_min = 1;
    traffic_size_max = 20;
    core_cycles(100);
    pause_traffic();
    for (int p = 0; p < 32; p += 5) counter_check(p, 24);

    // Error responses
    ahb_idle_probe(2'b00);
    ahb_idle_probe(2'b01);
    ahb_expect_error(1'b0, A_CTRL, 3'd0);
    ahb_expect_error(1'b1, A_CTRL, 3'd1);
    ahb_expect_error(1'b1, A_POOL, 3'd3);
    ahb_expect_error(1'b0, 16'h4002, 3'd2);
    ahb_expect_error(1'b1, 16'h4001, 3'd2);
    ahb_expect_error(1'b1, queue_addr(1, 2, 2) + 16'h2, 3'd2);
    ahb_expect_error(1'b0, 16'h401C, 3'd2);
    ahb_expect_error(1'b0, 16'h4100, 3'd2);
    ahb_expect_error(1'b1, 16'h8000, 3'd2);
    ahb_expect_error(1'b0, 16'hFFFC, 3'd2);
    ahb_expect_error(1'b1, queue_addr(7, 24, 0), 3'd2);
    ahb_expect_error(1'b1, queue_addr(7, 24, 1), 3'd2);
    ahb_expect_error(1'b1, A_SHARED, 3'd2);
    reg_check(A_CTRL);
    reg_check(A_POOL);
    counter_check(7, 24);

    // Unused bits
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_check(A_CTRL);
    reg_write(A_POOL, 32'hFFFF_FFFF);
    reg_check(A_POOL);
    reg_write(A_POOL, 3000);
    reg_write(A_STATUS, 32'hFFFF_FFF9);
    reg_check(A_STATUS);

    // Holding registers
    word = 46'h2AB_CDEF_0123;
    profile_write(6, 25, word);
    profile_check(6, 25);
    ahb_read(queue_addr(6, 25, 2), low);
    ahb_read(A_CTRL, value);
    ahb_read(queue_addr(6, 25, 3), high);
    if (high[13:0] !== word[45:32]) fail("PROF_HI after a register read lost the held word");
    ahb_read(queue_addr(9, 24, 3), high);
    if (high[13:0] !== word[45:32]) fail("CNT_HI of another queue does not return the held word");
    begin
      int queue_id = queue_id_of(6, 26);
      logic [45:0] joined = {14'h1357, 32'h0BAD_F00D};
      profile_begin(queue_id, joined);
      cfg_begin(6, 2);
      ahb_write(queue_addr(6, 25, 2), 32'h0BAD_F00D);
      ahb_write(queue_addr(6, 26, 3), 32'hFFFF_D357);
      profile_settle(queue_id, joined, profile_mark[queue_id]);
      cfg_end(6, 2);
      profile_check(6, 26);
      profile_check(6, 25);
    end

    // Hairpin, size 0 and split
    reg_write(A_CTRL, 1);
    reg_write(A_SPLIT, 32'h0100_0000);
    reg_write(A_HAIRPIN, 32'h0F0F_0F0F);
    traffic_mode         = TRAFFIC_RANDOM;
    traffic_density      = 60;
    traffic_zero_percent = 10;
    core_cycles(300);
    pause_traffic();
    drain();
    reg_check(A_STATUS);
    if (!model_size_zero) fail("no size-0 descriptor was sent");
    reg_write(A_STATUS, 32'h4);
    reg_check(A_STATUS);

    // PEAK
    write_class_profiles(25, 2, 100, 7);
    reg_write(A_PEAK, 0);
    reg_check(A_PEAK);
    traffic_zero_percent = 0;
    traffic_classes      = {25};
    traffic_density      = 40;
    traffic_size_max     = 12;
    release_delay_min    = 30;
    release_delay_max    = 90;
    traffic_mode         = TRAFFIC_RANDOM;
    core_cycles(500);
    drain();
    reg_check(A_PEAK);
    reg_check(A_SHARED);
    if (model_peak == 0) fail("PEAK test raised no shared usage");
    reg_write(A_PEAK, 0);
    reg_check(A_PEAK);

    // Large depths and shared usage
    drain();
    for (int p = 0; p < 32; p++) profile_write(p, 27, make_profile(0, (p % 2 == 0) ? 65535 : 0, 7, 0));
    reg_write(A_POOL, 32'h000F_FFFF);
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    traffic_mode      = TRAFFIC_ALL;
    traffic_classes   = {27};
    traffic_size_min  = 127;
    release_delay_min = 0;
    release_delay_max = 10;
    core_cycles(300);
    pause_traffic();
    release_enable = 0;
    while (!model_quiet()) @(negedge core_clk);
    core_cycles(FOLD_LAG + 4);
    reg_check(A_SHARED);
    for (int p = 0; p < 32; p += 3) counter_check(p, 27);
    drain();
    reg_check(A_SHARED);
    for (int p = 0; p < 32; p += 3) counter_check(p, 27);
    traffic_size_min = 1;

    // Saturation and clear-on-read
    for (int p = 1; p < 32; p++) profile_write(p, 26, make_profile(p < 16 ? 65535 : 0, p < 16 ? 65535 : 0, 0, 0));
    profile_write(0, 26, make_profile(65535, 65535, 0, 0));
    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
    release_discard  = 1;
    traffic_mode     = TRAFFIC_ALL;
    traffic_classes  = {26};
    traffic_size_min = 1;
    core_cycles(4110);
    pause_traffic();
    drain();
    for (int p = 0; p < 32; p += 3) begin
      counter_check(p, 26);
      counter_check(p, 26);
    end
    for (int p = 0; p < 32; p += 3)
      if (!saturated[queue_id_of(p, 26)]) fail($sformatf("port %0d queue 26 did not reach 4095", p));
    release_discard = 0;
    for (int p = 0; p < 32; p++) if (was_read[queue_id_of(p, 24)]) counter_check(p, 24);
    check_read_totals();
  endtask

  // Shift from reset, then admission after a second reset
  // The core reset is held through the shift, because its late gating is
  // what keeps desc_ready, dec_valid and relQ_ready low while the scan flops
  // behind them carry shift data. The shift leaves every flop and macro word
  // random, so both domains are reset afterwards and the model starts over.
  task automatic test_shift();
    real         start_time;
    int          shifts, rises_seen, quiet_cycles;
    int          admitted_before, dropped_before, lowest, highest;
    logic [31:0] ports;

    // Test mode under reset
    links_held         = 1;
    fabric_checks      = 0;
    core_reset_request = 1;
    core_cycles(8);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    @(negedge core_clk);
    checks_on = 0;
    shift_rises.delete();
    shift_falls.delete();
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    start_time = $realtime;

    // One new bit a chain after each group 0 edge
    shifts       = 0;
    rises_seen   = 0;
    quiet_cycles = 0;
    while (shifts < SHIFT_FILL + SHIFT_WINDOW) begin
      @(negedge core_clk);
      if (desc_ready !== 1'b0 || dec_valid !== 1'b0 || rel_ready !== 8'h00)
        fail($sformatf("desc_ready %b, dec_valid %b, relQ_ready %b in shift with the core reset asserted",
                       desc_ready, dec_valid, rel_ready));
      if (shift_rises.size() == rises_seen) begin
        quiet_cycles++;
        if (quiet_cycles > 16) begin
          fail($sformatf("shift_clk_out stopped after %0d shift periods", shifts));
          break;
        end
      end else begin
        rises_seen   = shift_rises.size();
        quiet_cycles = 0;
        scan_in      = 16'(random_word());
        shifts++;
        if (shifts == SHIFT_FILL) $display("FIGURE shift_window_start_ns %0d", $rtoi($realtime));
      end
    end
    $display("FIGURE shift_window_end_ns %0d", $rtoi($realtime));
    check_shift_clock(start_time, SHIFT_FILL + SHIFT_WINDOW);

    // Capture on the group clocks
    // The reset is held for eight shift periods with scan_en low, so that the
    // synchronous resets reach every flop that the shift has loaded.
    scan_en = 1'b0;
    core_cycles(64);
    check_test_mode_reset();

    // Functional clocks, still in reset
    core_cycles(8);
    leave_test_mode();
    model_power_up();
    checks_on = 1;
    core_cycles(8);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    release_core_reset();
    core_cycles(2);
    fabric_cycles(4);
    fabric_checks = 1;
    links_held    = 0;
    wait_desc_ready();

    // Registers at reset
    reg_check(A_CTRL);
    reg_check(A_POOL);
    reg_check(A_STATUS);

    // Release FIFOs empty again
    // The shift loaded every FIFO entry and count, and the core reset that
    // ends test mode must leave a full FIFO of room at each port. The shift
    // power run leaves this out (+no_return_fill): with its functional
    // cycles, sign-off read that run's clock as 0.8 ns and refused it as
    // the workload of shift mode.
    ports = 32'h8421_8421;
    if (!$test$plusargs("no_return_fill")) begin
      write_port_profiles(ports, 19, 2000, 4000, 7);
      write_port_profiles(ports, 28, 0, 0, 0);
      reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
      reg_write(A_CTRL, 1);
      hold_releases(ports, 19, 24);
      starve_ports(ports, 28);
      measure_fill(ports, 0, lowest, highest);
      report_fill("shift_fill_entries", 0, lowest, highest, 1);
      pause_traffic();
      port_checks(ports, {19, 28});
    end
    admitted_before = copies_admitted;
    dropped_before  = copies_dropped;

    // One lane of every partition, each lane position twice
    for (int p = 0; p < 32; p++)
      if (ports[p]) profile_write(p, 18, make_profile(3, 24, 6, p));
    reg_write(A_POOL, 600);
    reg_write(A_CTRL, 1);
    traffic_mode      = TRAFFIC_RANDOM;
    traffic_classes   = {18};
    traffic_ports     = ports;
    traffic_density   = 70;
    traffic_size_min  = 1;
    traffic_size_max  = 10;
    release_delay_min = 4;
    release_delay_max = 40;
    core_cycles(400);
    drain();
    reg_check(A_SHARED);
    reg_check(A_STATUS);
    for (int p = 0; p < 32; p++)
      if (ports[p]) counter_check(p, 18);
    check_read_totals();
    if (copies_admitted == admitted_before || copies_dropped == dropped_before)
      fail($sformatf("admission after test mode admitted %0d and dropped %0d copies, expected some of each",
                     copies_admitted - admitted_before, copies_dropped - dropped_before));
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    #0.01;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    for (int i = 0; i < 8; i++) void'(random_word());
    for (int i = 0; i < test_name.len(); i++) random_state = random_state ^ (longint'(test_name.getc(i)) << (i % 56));
    for (int i = 0; i < 8; i++) void'(random_word());
    checks_on          = 0;
    fabric_checks      = 0;
    watch_queue        = -1;
    starve_exact       = 0;
    exact_write_id     = -1;
    last_bubble_slot   = -1000;
    watch_shared       = 0;
    ahb_data_phase     = 0;
    core_reset_request = 0;
    desc_ready_seen    = 0;
    last_ready_low     = 1;
    traffic_defaults();
    if (test_name == "reset_cut") power_up_fabric_pulse();
    else power_up();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "queue":        test_queue();
      "release":      test_release();
      "release_rate": test_release_rate();
      "starve":       test_starve();
      "minimum":      test_minimum();
      "core_reset":   test_core_reset();
      "fabric_reset": begin
        test_fabric_reset();
        test_reset_cut();
      end
      "reset_cut": begin
        test_power_up_pulse();
        test_reset_cut();
        profile_check(9, 4);
      end
      "ahb":          test_ahb();
      "shift":        test_shift();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
