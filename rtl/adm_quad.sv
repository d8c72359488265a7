// ---------------------------------------------------------------------------
// adm_quad.sv  Hardened partition serving one port quad
// ---------------------------------------------------------------------------

module adm_quad
  import adm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,
  input  logic [LANES-1:0]    bc_bitmap,
  input  logic [SIZE_W-1:0]   bc_size,
  input  logic [CLASS_W-1:0]  bc_class,
  input  logic [FREE_W-1:0]   pool_free,
  output logic [DELTA_W-1:0]  pool_delta,
  output logic                pool_underflow,
  input  logic [CHARGE_W-1:0] wb_charge,
  input  logic                cfg_valid,
  input  logic [1:0]          cfg_op,
  input  logic [1:0]          cfg_port,
  input  logic [CLASS_W-1:0]  cfg_queue,
  input  logic [WORD_W-1:0]   cfg_wdata,
  output logic                cfg_done,
  output logic [WORD_W-1:0]   cfg_rdata,
  output logic [LANES-1:0]    srv_mask,
  input  logic                rel_valid,
  input  logic [19:0]         rel_data,
  output logic                rel_ready
);

  // Scan segments are stitched at scan insertion
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------

  logic                rst_q;
  logic [LANES-1:0]    bc_bitmap_q;
  logic [SIZE_W-1:0]   bc_size_q  [LANES];
  logic [CLASS_W-1:0]  bc_class_q [LANES];
  logic [FREE_W-1:0]   pool_free_q;
  logic [CHARGE_W-1:0] wb_charge_q [LANES];
  logic [LANES-1:0]    charge_load;
  logic                cfg_valid_q;
  logic [1:0]          cfg_op_q;
  logic [1:0]          cfg_port_q;
  logic [CLASS_W-1:0]  cfg_queue_q;
  logic [WORD_W-1:0]   cfg_wdata_q;
  logic                rel_valid_q;
  logic [19:0]         rel_data_q;

  always_ff @(posedge clk) begin
    rst_q       <= rst;
    pool_free_q <= pool_free;
    if (rst_q) begin
      bc_bitmap_q <= '0;
      cfg_valid_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      bc_bitmap_q <= bc_bitmap;
      cfg_valid_q <= cfg_valid;
      rel_valid_q <= rel_valid && rel_ready;
    end
  end

  // One copy of size and class sits beside each lane, loaded only for its
  // own copies, so the compares of the in-flight sum see a short wire.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (bc_bitmap[lane]) begin
        bc_size_q[lane]  <= bc_size;
        bc_class_q[lane] <= bc_class;
      end
    end
  end

  // The charge is loaded beside each lane, and only for a surviving copy
  // that writes back next, so the write-back add starts from a short wire.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (charge_load[lane]) begin
        wb_charge_q[lane] <= wb_charge;
      end
    end
  end

  // The request stays here until its response, as requests come one at a time
  // The release data is read only when a release was taken, and the request
  // only with cfg_valid, so both run on gated clocks that load them on those
  // edges. rel_ready is a register, so the release gate's enable is early.
  // cfg_load_q tells the lanes that the request's data changed at the last
  // edge.
  logic                cfg_load_q;

  adm_gated_reg #(
    .WIDTH (20)
  ) u_rel_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rel_valid && rel_ready),
    .d       (rel_data),
    .q       (rel_data_q)
  );

  adm_gated_reg #(
    .WIDTH (4 + CLASS_W + WORD_W)
  ) u_cfg_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cfg_valid),
    .d       ({cfg_op, cfg_port, cfg_queue, cfg_wdata}),
    .q       ({cfg_op_q, cfg_port_q, cfg_queue_q, cfg_wdata_q})
  );

  always_ff @(posedge clk) begin
    cfg_load_q <= cfg_valid;
  end

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------

  logic                sweeping;
  logic [CLASS_W-1:0]  sweep_queue;
  logic                sweep_write;

  assign sweep_write = sweeping && !rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sweeping    <= 1'b1;
      sweep_queue <= '0;
    end else if (sweeping) begin
      sweep_queue <= sweep_queue + 1'b1;
      if (sweep_queue == CLASS_W'(SWEEP_CYCLES - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [LANES-1:0]    survive_next;
  logic [LANES-1:0]    survive_local;

  // Each lane selects its next check by its own copy of the survive bit,
  // because srv_mask sits at the north pins. The copy has no reset, so
  // synthesis keeps it apart from srv_mask.
  always_ff @(posedge clk) begin
    survive_local <= survive_next;
  end
  logic [LANES-1:0]    release_room;
  logic [LANES-1:0]    lane_done;
  logic [WORD_W-1:0]   lane_rdata          [LANES];
  logic [LANES-1:0]    lane_delta_negative;
  logic [DEPTH_W-1:0]  lane_delta_magnitude [LANES];
  logic [LANES-1:0]    lane_underflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    adm_lane u_lane (
      .clk             (clk),
      .rst             (rst_q),
      .scan_en         (scan_en),
      .slot_enable     (!rst_q && !sweeping),
      .sweep_write     (sweep_write),
      .sweep_queue     (sweep_queue),
      .copy_valid      (bc_bitmap_q[lane]),
      .copy_size       (bc_size_q[lane]),
      .copy_queue      (bc_class_q[lane]),
      .config_start    (cfg_valid_q && cfg_port_q == 2'(lane)),
      .config_op       (cfg_op_q),
      .config_queue    (cfg_queue_q),
      .config_wdata    (cfg_wdata_q),
      .config_load     (cfg_load_q),
      .config_done     (lane_done[lane]),
      .config_rdata    (lane_rdata[lane]),
      .release_push    (rel_valid_q && rel_data_q[1:0] == 2'(lane)),
      .release_queue   (rel_data_q[6:2]),
      .release_charge  (rel_data_q[19:7]),
      .release_room    (release_room[lane]),
      .pool_free       (pool_free_q),
      .survive         (survive_local[lane]),
      .survive_next    (survive_next[lane]),
      .charge_load     (charge_load[lane]),
      .charge          (wb_charge_q[lane]),
      .delta_negative  (lane_delta_negative[lane]),
      .delta_magnitude (lane_delta_magnitude[lane]),
      .underflow       (lane_underflow[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  logic [DELTA_W-1:0]  delta_sum;
  logic [WORD_W-1:0]   rdata_merged;

  // Negative lane deltas enter as one's complement, with their +1 added here
  always_comb begin
    delta_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      delta_sum = delta_sum
                + ({DELTA_W{lane_delta_negative[lane]}} ^ DELTA_W'(lane_delta_magnitude[lane]))
                + DELTA_W'(lane_delta_negative[lane]);
    end
  end

  always_comb begin
    rdata_merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rdata_merged = rdata_merged | (lane_done[lane] ? lane_rdata[lane] : '0);
    end
  end

  // Ready falls on the edge after rst rises, ahead of the registered reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      srv_mask       <= '0;
      pool_delta     <= '0;
      pool_underflow <= 1'b0;
      cfg_done       <= 1'b0;
    end else begin
      srv_mask       <= survive_next;
      pool_delta     <= delta_sum;
      pool_underflow <= |lane_underflow;
      cfg_done       <= |lane_done;
    end
    rel_ready <= !rst && !rst_q && !sweeping && &release_room;
  end

  // The response is zero but for the cycle after a lane's response, so its
  // register loads on that edge and the next one, which clears it, and on
  // every edge of reset, and holds its zero otherwise.
  logic                rdata_loaded;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rdata_loaded <= 1'b1;
    end else begin
      rdata_loaded <= |lane_done;
    end
  end

  adm_gated_reg #(
    .WIDTH (WORD_W)
  ) u_cfg_rdata (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|lane_done || rdata_loaded),
    .d       (rdata_merged),
    .q       (cfg_rdata)
  );

endmodule
