// ---------------------------------------------------------------------------
// adm_lane.sv  Admission and accounting lane of one port
// ---------------------------------------------------------------------------

module adm_lane
  import adm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Partition state
  input  logic                slot_enable,
  input  logic                sweep_write,
  input  logic [CLASS_W-1:0]  sweep_queue,

  // Descriptor copy
  input  logic                copy_valid,
  input  logic [SIZE_W-1:0]   copy_size,
  input  logic [CLASS_W-1:0]  copy_queue,

  // Configuration
  input  logic                config_start,
  input  logic [1:0]          config_op,
  input  logic [CLASS_W-1:0]  config_queue,
  input  logic [WORD_W-1:0]   config_wdata,
  input  logic                config_load,
  output logic                config_done,
  output logic [WORD_W-1:0]   config_rdata,

  // Release
  input  logic                release_push,
  input  logic [CLASS_W-1:0]  release_queue,
  input  logic [CHARGE_W-1:0] release_charge,
  output logic                release_room,

  // Check
  input  logic [FREE_W-1:0]   pool_free,
  input  logic                survive,
  output logic                survive_next,

  // Write-back
  output logic                charge_load,
  input  logic [CHARGE_W-1:0] charge,
  output logic                delta_negative,
  output logic [DEPTH_W-1:0]  delta_magnitude,
  output logic                underflow
);

  localparam int LAST      = WRITEBACK_LAG - 1;
  localparam int CELLS_W   = 12;
  localparam int EXCESS_W  = 25;
  localparam int DYNAMIC_W = FREE_W + 8;
  localparam int COUNT_W   = $clog2(REL_DEPTH + 1);

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_COPY,
    SLOT_RELEASE,
    SLOT_COUNTER_READ,
    SLOT_PROFILE_READ,
    SLOT_PROFILE_OLD,
    SLOT_PROFILE_WRITE
  } slot_kind_t;

  function automatic logic [STAT_W-1:0] saturate_increment(input logic [STAT_W-1:0] value);
    return (&value) ? value : value + 1'b1;
  endfunction

  // Stage k holds the slot that read its counter k edges earlier
  slot_kind_t            stage_kind     [WRITEBACK_LAG];
  logic [CLASS_W-1:0]    stage_queue    [WRITEBACK_LAG];
  logic [CHARGE_W-1:0]   stage_amount   [WRITEBACK_LAG];
  logic [WORD_W-1:0]     stage_word     [1:LAST];
  logic [15:0]           stage_minimum  [1:LAST-1];
  logic [LAST:3]         stage_survived;
  logic [LAST-1:2]       kept;

  assign kept = {stage_survived[LAST-1:3], survive};

  // Counter write port
  logic                  write_enable;
  logic [CLASS_W-1:0]    write_address;
  logic [WORD_W-1:0]     write_word;

  // -------------------------------------------------------------------------
  // Release FIFO
  // -------------------------------------------------------------------------

  logic                  release_valid;
  logic [CLASS_W-1:0]    release_head_queue;
  logic [CHARGE_W-1:0]   release_head_charge;
  logic [COUNT_W-1:0]    release_count;
  logic                  take_release;

  adm_rel_fifo #(
    .DEPTH (REL_DEPTH),
    .WIDTH (CLASS_W + CHARGE_W)
  ) u_rel_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (release_push),
    .push_data  ({release_queue, release_charge}),
    .pop        (take_release),
    .head_valid (release_valid),
    .head_data  ({release_head_queue, release_head_charge}),
    .count      (release_count)
  );

  // The partition registers its ready, so two entries stay free for the
  // releases accepted after this count.
  assign release_room = COUNT_W'(release_count + COUNT_W'(release_push)) <= COUNT_W'(REL_DEPTH - 2);

  // -------------------------------------------------------------------------
  // Slot choice
  // -------------------------------------------------------------------------

  logic                  config_waiting;
  logic                  config_phase;
  logic                  config_request;
  logic                  config_last;
  logic                  take_copy;
  logic                  take_config;
  slot_kind_t            slot_kind;
  logic [CLASS_W-1:0]    slot_queue;
  logic [CHARGE_W-1:0]   slot_amount;

  assign config_request = config_start || config_waiting;
  assign config_last    = config_op != OP_PROFILE_WRITE || config_phase;
  assign take_copy      = slot_enable && copy_valid;
  assign take_config    = slot_enable && !copy_valid && config_request;
  assign take_release   = slot_enable && !copy_valid && !config_request && release_valid;

  always_comb begin
    slot_kind   = SLOT_IDLE;
    slot_queue  = release_head_queue;
    slot_amount = release_head_charge;
    if (take_copy) begin
      slot_kind   = SLOT_COPY;
      slot_queue  = copy_queue;
      slot_amount = CHARGE_W'(copy_size);
    end else if (take_config) begin
      slot_queue = config_queue;
      case (config_op)
        OP_COUNTER_READ: begin
          slot_kind = SLOT_COUNTER_READ;
        end
        OP_PROFILE_WRITE: begin
          if (config_phase) begin
            slot_kind = SLOT_PROFILE_WRITE;
          end else begin
            slot_kind = SLOT_PROFILE_OLD;
          end
        end
        default: begin
          slot_kind = SLOT_PROFILE_READ;
        end
      endcase
    end else if (take_release) begin
      slot_kind = SLOT_RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_waiting <= 1'b0;
      config_phase   <= 1'b0;
    end else begin
      config_waiting <= config_request && !(take_config && config_last);
      if (take_config) begin
        config_phase <= !config_last;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  logic                  counter_read;
  logic [WORD_W-1:0]     counter_data;
  logic                  profile_enable;
  logic [WORD_W-1:0]     profile_data;

  assign counter_read   = slot_kind == SLOT_COPY || slot_kind == SLOT_RELEASE
                       || slot_kind == SLOT_COUNTER_READ || slot_kind == SLOT_PROFILE_WRITE;
  assign profile_enable = slot_kind != SLOT_IDLE && slot_kind != SLOT_COUNTER_READ;

  adm_counter_ram u_counter_ram (
    .clk           (clk),
    .read_enable   (counter_read),
    .read_address  (slot_queue),
    .read_data     (counter_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word)
  );

  adm_profile_ram u_profile_ram (
    .clk          (clk),
    .enable       (profile_enable),
    .write_enable (slot_kind == SLOT_PROFILE_WRITE),
    .address      (slot_queue),
    .write_data   (config_wdata),
    .read_data    (profile_data)
  );

  // -------------------------------------------------------------------------
  // In-flight sum, slots T-9 to T-1
  // -------------------------------------------------------------------------

  function automatic logic [2*CELLS_W-1:0] carry_save(
    input logic [CELLS_W-1:0] a,
    input logic [CELLS_W-1:0] b,
    input logic [CELLS_W-1:0] c
  );
    logic [CELLS_W-1:0] sum;
    logic [CELLS_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [CELLS_W-1:0]    inflight_term [2:LAST-1];
  logic [CELLS_W-1:0]    own_cells;
  logic [CELLS_W-1:0]    older_cells;
  logic [CELLS_W-1:0]    newer_cells;

  for (genvar k = 2; k <= LAST - 1; k++) begin : g_inflight
    assign inflight_term[k] = (kept[k] && stage_queue[k] == copy_queue)
                            ? CELLS_W'(stage_amount[k][SIZE_W-1:0]) : '0;
  end

  // Slots T-2 and T-1 have not decided yet, so both outcomes are summed
  assign own_cells   = CELLS_W'(copy_size);
  assign older_cells = (stage_kind[1] == SLOT_COPY && stage_queue[1] == copy_queue)
                     ? CELLS_W'(stage_amount[1][SIZE_W-1:0]) : '0;
  assign newer_cells = (stage_kind[0] == SLOT_COPY && stage_queue[0] == copy_queue)
                     ? CELLS_W'(stage_amount[0][SIZE_W-1:0]) : '0;

  // Carry-save tree, so only one carry chain follows the compares
  logic [CELLS_W-1:0]    tree_sum   [7];
  logic [CELLS_W-1:0]    tree_carry [7];

  assign {tree_carry[0], tree_sum[0]} = carry_save(inflight_term[2], inflight_term[3], inflight_term[4]);
  assign {tree_carry[1], tree_sum[1]} = carry_save(inflight_term[5], inflight_term[6], inflight_term[7]);
  assign {tree_carry[2], tree_sum[2]} = carry_save(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign {tree_carry[3], tree_sum[3]} = carry_save(tree_carry[1], inflight_term[8], own_cells);
  assign {tree_carry[4], tree_sum[4]} = carry_save(tree_sum[2], tree_carry[2], tree_sum[3]);
  assign {tree_carry[5], tree_sum[5]} = carry_save(tree_sum[4], tree_carry[4], tree_carry[3]);
  assign {tree_carry[6], tree_sum[6]} = carry_save(tree_sum[5], tree_carry[5], older_cells);

  logic [CELLS_W-1:0]    newer_sum   [2];
  logic [CELLS_W-1:0]    newer_carry [2];

  assign {newer_carry[0], newer_sum[0]} = carry_save(tree_sum[5], tree_carry[5], newer_cells);
  assign {newer_carry[1], newer_sum[1]} = carry_save(tree_sum[6], tree_carry[6], newer_cells);

  // -------------------------------------------------------------------------
  // Stage 0
  // -------------------------------------------------------------------------

  logic                  forward_load;
  logic                  forward_keep;
  logic                  forward_hit;
  logic [WORD_W-1:0]     forward_word;

  // Cell sums for each outcome of slots T-2 and T-1, indexed by those
  // outcomes, kept as carry-save pairs until the macros are read
  logic [CELLS_W-1:0]    cells_sum   [2][2];
  logic [CELLS_W-1:0]    cells_carry [2][2];

  // The write of slot T-10 lands on the edge at which slot T reads, and the
  // macro then returns the old word, so that write is kept here.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_kind[0] <= SLOT_IDLE;
    end else begin
      stage_kind[0] <= slot_kind;
    end
    stage_queue[0]   <= slot_queue;
    stage_amount[0]  <= slot_amount;
    cells_sum[0][0]   <= tree_sum[5];
    cells_carry[0][0] <= tree_carry[5];
    cells_sum[0][1]   <= newer_sum[0];
    cells_carry[0][1] <= newer_carry[0];
    cells_sum[1][0]   <= tree_sum[6];
    cells_carry[1][0] <= tree_carry[6];
    cells_sum[1][1]   <= newer_sum[1];
    cells_carry[1][1] <= newer_carry[1];
    forward_hit      <= forward_load;
  end

  // The kept write is read only after a hit. Its gates load on a superset
  // of the hits that comes from registers alone, since the slot's queue
  // reaches them too late through the slot choice: on a copy slot the
  // queue is the copy's, and on any other slot every write loads.
  assign forward_load = write_enable && write_address == slot_queue;
  assign forward_keep = write_enable && (!(slot_enable && copy_valid) || write_address == copy_queue);

  adm_gated_reg #(
    .WIDTH (WORD_W)
  ) u_forward_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (forward_keep),
    .d       (write_word),
    .q       (forward_word)
  );

  // -------------------------------------------------------------------------
  // Read, stage 0 to stage 1
  // -------------------------------------------------------------------------

  logic [WORD_W-1:0]     read_word;
  logic [CELLS_W-1:0]    cells_alone;
  logic [CELLS_W-1:0]    cells_after;

  assign read_word = forward_hit ? forward_word : counter_data;

  // Slot T-2 has just decided, so its survive bit picks the sums, which are
  // resolved while the macros read. Slot T-1 is selected late in the check.
  assign cells_alone = kept[2] ? cells_sum[1][0] + cells_carry[1][0]
                               : cells_sum[0][0] + cells_carry[0][0];
  assign cells_after = kept[2] ? cells_sum[1][1] + cells_carry[1][1]
                               : cells_sum[0][1] + cells_carry[0][1];

  // -------------------------------------------------------------------------
  // Stage 1
  // -------------------------------------------------------------------------

  logic [DEPTH_W-1:0]    check_depth;
  logic [15:0]           check_limit;
  logic [CELLS_W-1:0]    check_cells [2];
  logic [15:0]           check_alpha;
  logic [WORD_W-1:0]     config_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_kind[1] <= SLOT_IDLE;
    end else begin
      stage_kind[1] <= stage_kind[0];
    end
    stage_queue[1]   <= stage_queue[0];
    stage_amount[1]  <= stage_amount[0];
    stage_minimum[1] <= profile_data[15:0];
    if (write_enable && write_address == stage_queue[0]) begin
      stage_word[1] <= write_word;
    end else begin
      stage_word[1] <= read_word;
    end

    check_depth    <= read_word[DEPTH_W-1:0];
    check_limit    <= profile_data[31:16];
    check_cells[0] <= cells_alone;
    check_cells[1] <= cells_after;
    check_alpha    <= 16'b1 << profile_data[35:32];
  end

  // The profile of a configuration slot is kept for its response and for
  // the bounds of a profile write. It changes only on such slots, so it
  // runs on a gated clock.
  logic                  profile_load;

  assign profile_load = stage_kind[0] == SLOT_PROFILE_READ || stage_kind[0] == SLOT_PROFILE_OLD;

  adm_gated_reg #(
    .WIDTH (WORD_W)
  ) u_config_profile (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (profile_load),
    .d       (profile_data),
    .q       (config_profile)
  );

  // -------------------------------------------------------------------------
  // Check, stage 1 to the survive register
  // -------------------------------------------------------------------------

  localparam int SUM_W = DYNAMIC_W + 2;

  // True when depth + 64 * cells - 64 * bound is at most extra. The sum is
  // formed one below that difference minus extra, so its sign alone decides,
  // and two carry-save levels leave a single carry chain.
  function automatic logic at_most(
    input logic [DEPTH_W-1:0]   depth,
    input logic [CELLS_W-1:0]   cells,
    input logic [15:0]          bound,
    input logic [DYNAMIC_W-1:0] extra
  );
    logic [SUM_W-1:0] a;
    logic [SUM_W-1:0] b;
    logic [SUM_W-1:0] c;
    logic [SUM_W-1:0] d;
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    logic [SUM_W-1:0] second_sum;
    logic [SUM_W-1:0] second_carry;
    logic [SUM_W-1:0] total;
    a            = SUM_W'(depth);
    b            = SUM_W'({cells, 6'b0});
    c            = ~SUM_W'({bound, 6'b0});
    d            = ~SUM_W'(extra);
    first_sum    = a ^ b ^ c;
    first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    total        = second_sum + second_carry + SUM_W'(1);
    return total[SUM_W-1];
  endfunction

  logic [DYNAMIC_W-1:0]  dynamic_limit;
  logic [1:0]            pass;

  // G = floor(F * 2^alpha / 128)
  always_comb begin
    dynamic_limit = '0;
    for (int shift = 0; shift < 16; shift++) begin
      if (check_alpha[shift]) begin
        dynamic_limit = dynamic_limit | DYNAMIC_W'(({15'b0, pool_free} << shift) >> 7);
      end
    end
  end

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic within_minimum;
    logic within_limit;
    logic within_dynamic;

    assign within_minimum = at_most(check_depth, check_cells[outcome], stage_minimum[1], '0);
    assign within_limit   = at_most(check_depth, check_cells[outcome], check_limit, '0);
    assign within_dynamic = at_most(check_depth, check_cells[outcome], stage_minimum[1], dynamic_limit);
    assign pass[outcome]  = within_minimum || (within_limit && within_dynamic);
  end

  // Both outcomes of slot T-1 are ready, and its survive bit picks one last
  assign survive_next = stage_kind[1] == SLOT_COPY && (survive ? pass[1] : pass[0]);

  // -------------------------------------------------------------------------
  // Stages 2 to 9
  // -------------------------------------------------------------------------

  // Every stage takes the word that is being written to its queue, so the
  // last stage holds the newest word of its queue.
  always_ff @(posedge clk) begin
    for (int k = 2; k <= LAST; k++) begin
      if (rst) begin
        stage_kind[k] <= SLOT_IDLE;
      end else begin
        stage_kind[k] <= stage_kind[k-1];
      end
      stage_queue[k]   <= stage_queue[k-1];
      stage_amount[k]  <= stage_amount[k-1];
      if (write_enable && write_address == stage_queue[k-1]) begin
        stage_word[k] <= write_word;
      end else begin
        stage_word[k] <= stage_word[k-1];
      end
    end
    for (int k = 2; k <= LAST - 1; k++) begin
      stage_minimum[k] <= stage_minimum[k-1];
    end
    stage_survived <= kept;
  end

  // -------------------------------------------------------------------------
  // Write-back
  // -------------------------------------------------------------------------

  slot_kind_t            final_kind;
  logic [WORD_W-1:0]     newest;
  logic [DEPTH_W-1:0]    newest_depth;
  logic [STAT_W-1:0]     newest_admitted;
  logic [STAT_W-1:0]     newest_dropped;
  logic [CHARGE_W-1:0]   final_charge;
  logic                  release_clamped;
  logic                  slot_write;
  logic [WORD_W-1:0]     slot_word;

  assign charge_load     = stage_kind[LAST-1] == SLOT_COPY && stage_survived[LAST-1];
  assign final_kind      = stage_kind[LAST];
  assign newest          = stage_word[LAST];
  assign newest_depth    = newest[DEPTH_W-1:0];
  assign newest_admitted = newest[DEPTH_W+STAT_W-1:DEPTH_W];
  assign newest_dropped  = newest[WORD_W-1:DEPTH_W+STAT_W];
  assign final_charge    = stage_amount[LAST];
  assign release_clamped = newest_depth < DEPTH_W'(final_charge);

  always_comb begin
    slot_write = 1'b1;
    slot_word  = newest;
    unique case (final_kind)
      SLOT_COPY: begin
        if (stage_survived[LAST]) begin
          slot_word = {newest_dropped, saturate_increment(newest_admitted),
                       newest_depth + DEPTH_W'(charge)};
        end else begin
          slot_word = {saturate_increment(newest_dropped), newest_admitted, newest_depth};
        end
      end
      SLOT_RELEASE: begin
        slot_word = {newest_dropped, newest_admitted,
                     release_clamped ? '0 : newest_depth - DEPTH_W'(final_charge)};
      end
      SLOT_COUNTER_READ: begin
        slot_word = {{(2 * STAT_W){1'b0}}, newest_depth};
      end
      default: begin
        slot_write = 1'b0;
      end
    endcase
  end

  // The sweep after reset owns the write port while the pipeline is empty
  assign write_enable  = sweep_write || slot_write;
  assign write_address = sweep_write ? sweep_queue : stage_queue[LAST];
  assign write_word    = sweep_write ? '0 : slot_word;

  // -------------------------------------------------------------------------
  // Shared usage change
  // -------------------------------------------------------------------------

  // The change is +-clamp(depth - low, 0, high - low) for one pair of bounds.
  logic [DEPTH_W-1:0]    old_minimum;
  logic [DEPTH_W-1:0]    new_minimum;
  logic                  minimum_raised;
  logic [DEPTH_W-1:0]    minimum_low;
  logic [DEPTH_W-1:0]    minimum_high;
  logic [DEPTH_W-1:0]    minimum_step;
  logic                  delta_active;
  logic                  delta_sign;
  logic [DEPTH_W-1:0]    above_add;
  logic [DEPTH_W-1:0]    above_sub;
  logic [DEPTH_W:0]      past_sub;
  logic [DEPTH_W-1:0]    bound;
  logic [EXCESS_W-1:0]   above;
  logic [EXCESS_W-1:0]   past;
  logic [DEPTH_W-1:0]    magnitude;

  assign old_minimum  = {config_profile[15:0], 6'b0};
  assign new_minimum  = {config_wdata[15:0], 6'b0};

  // Both minima hold still from the first slot of a profile write until its
  // response, so the bounds are registered well ahead of the write-back.
  // They follow the kept profile and the request's data, so their register
  // loads on the edge after either of those changed, and holds otherwise.
  logic                  profile_loaded;
  logic [3*DEPTH_W:0]    bounds_next;

  always_ff @(posedge clk) begin
    profile_loaded <= profile_load;
  end

  assign bounds_next = (new_minimum > old_minimum)
                     ? {1'b1, old_minimum, new_minimum, new_minimum - old_minimum}
                     : {1'b0, new_minimum, old_minimum, old_minimum - new_minimum};

  adm_gated_reg #(
    .WIDTH (3 * DEPTH_W + 1)
  ) u_minimum_bounds (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (profile_loaded || config_load),
    .d       (bounds_next),
    .q       ({minimum_raised, minimum_low, minimum_high, minimum_step})
  );

  // Operands are registered one stage early, leaving only the adds on the
  // newest depth and the charge from the top for the write-back cycle.
  logic                  early_copy;
  logic                  early_active;
  logic                  early_sign;
  logic [DEPTH_W-1:0]    early_above_sub;
  logic [DEPTH_W:0]      early_past_sub;
  logic [DEPTH_W-1:0]    early_bound;
  logic [DEPTH_W-1:0]    early_minimum;

  assign early_minimum = {stage_minimum[LAST-1], 6'b0};

  always_ff @(posedge clk) begin
    early_copy      <= 1'b0;
    early_sign      <= 1'b0;
    early_above_sub <= early_minimum;
    early_past_sub  <= {1'b0, early_minimum};
    early_bound     <= DEPTH_W'(stage_amount[LAST-1]);
    unique case (stage_kind[LAST-1])
      SLOT_COPY: begin
        early_copy <= stage_survived[LAST-1];
      end
      SLOT_RELEASE: begin
        early_sign     <= 1'b1;
        early_past_sub <= {1'b0, early_minimum} + (DEPTH_W + 1)'(stage_amount[LAST-1]);
      end
      SLOT_PROFILE_WRITE: begin
        early_sign      <= minimum_raised;
        early_above_sub <= minimum_low;
        early_past_sub  <= {1'b0, minimum_high};
        early_bound     <= minimum_step;
      end
      default: begin
      end
    endcase
    if (rst) begin
      early_active <= 1'b0;
    end else begin
      early_active <= (stage_kind[LAST-1] == SLOT_COPY && stage_survived[LAST-1])
                   || stage_kind[LAST-1] == SLOT_RELEASE
                   || stage_kind[LAST-1] == SLOT_PROFILE_WRITE;
    end
  end

  assign delta_active = early_active;
  assign delta_sign   = early_sign;
  assign above_add    = early_copy ? DEPTH_W'(charge) : '0;
  assign above_sub    = early_above_sub;
  assign past_sub     = early_past_sub;
  assign bound        = early_copy ? DEPTH_W'(charge) : early_bound;

  assign above = EXCESS_W'(newest_depth) + EXCESS_W'(above_add) - EXCESS_W'(above_sub);
  assign past  = EXCESS_W'(newest_depth) - EXCESS_W'(past_sub);

  always_comb begin
    if (!delta_active || above[EXCESS_W-1] || above == '0) begin
      magnitude = '0;
    end else if (!past[EXCESS_W-1]) begin
      magnitude = bound;
    end else begin
      magnitude = above[DEPTH_W-1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Write-back registers
  // -------------------------------------------------------------------------

  logic                  response_valid;

  assign response_valid = final_kind == SLOT_COUNTER_READ || final_kind == SLOT_PROFILE_READ
                       || final_kind == SLOT_PROFILE_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_negative  <= 1'b0;
      delta_magnitude <= '0;
      underflow       <= 1'b0;
      config_done     <= 1'b0;
    end else begin
      delta_negative  <= delta_active && delta_sign;
      delta_magnitude <= magnitude;
      underflow       <= final_kind == SLOT_RELEASE && release_clamped;
      config_done     <= response_valid;
    end
  end

  // A counter read returns the word that its own write clears. The response
  // register is zero but for the cycle after a read's write-back, so it
  // loads on that edge and on the next one, which clears it, and on every
  // edge of reset, and holds its zero otherwise.
  logic                  response_read;
  logic                  rdata_loaded;
  logic [WORD_W-1:0]     rdata_next;

  assign response_read = final_kind == SLOT_COUNTER_READ || final_kind == SLOT_PROFILE_READ;

  always_comb begin
    if (final_kind == SLOT_COUNTER_READ) begin
      rdata_next = newest;
    end else if (final_kind == SLOT_PROFILE_READ) begin
      rdata_next = config_profile;
    end else begin
      rdata_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_loaded <= 1'b1;
    end else begin
      rdata_loaded <= response_read;
    end
  end

  adm_gated_reg #(
    .WIDTH (WORD_W)
  ) u_config_rdata (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (response_read || rdata_loaded),
    .d       (rdata_next),
    .q       (config_rdata)
  );

endmodule
