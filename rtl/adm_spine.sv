// ---------------------------------------------------------------------------
// adm_spine.sv  Repeater stage for four partitions
// ---------------------------------------------------------------------------

module adm_spine
  import adm_pkg::*;
#(
  parameter int SUM_W = DELTA_W + 3
) (
  input  logic                     clk,
  input  logic                     rst,

  // Broadcast from the middle
  input  logic [15:0]              bc_bitmap_in,
  input  logic [SIZE_W-1:0]        bc_size_in,
  input  logic [CLASS_W-1:0]       bc_class_in,
  input  logic [CHARGE_W-1:0]      wb_charge_in,
  input  logic [FREE_W-1:0]        pool_free_in,

  // Broadcast to the partitions
  output logic [15:0]              bc_bitmap,
  output logic [SIZE_W-1:0]        bc_size,
  output logic [CLASS_W-1:0]       bc_class,
  output logic [CHARGE_W-1:0]      wb_charge,
  output logic [FREE_W-1:0]        pool_free,

  // Return from the partitions
  input  logic [15:0]              srv_mask_in,
  input  logic [3:0][DELTA_W-1:0]  pool_delta_in,
  input  logic [3:0]               pool_underflow_in,

  // Return to the middle
  output logic [15:0]              srv_mask,
  output logic [3:0][2:0]          srv_count,
  output logic [1:0][SUM_W-1:0]    pool_sum,
  output logic                     pool_underflow,

  // Configuration request, this stage and the next
  input  logic [3:0]               cfg_valid_in,
  input  logic [3:0]               cfg_forward_in,
  input  logic [1:0]               cfg_op_in,
  input  logic [1:0]               cfg_port_in,
  input  logic [4:0]               cfg_queue_in,
  input  logic [WORD_W-1:0]        cfg_wdata_in,
  output logic [3:0]               cfg_valid,
  output logic [3:0]               cfg_forward,
  output logic [1:0]               cfg_op,
  output logic [1:0]               cfg_port,
  output logic [4:0]               cfg_queue,
  output logic [WORD_W-1:0]        cfg_wdata,

  // Configuration response, merged with the next stage
  input  logic [3:0]               cfg_done_in,
  input  logic [3:0][WORD_W-1:0]   cfg_rdata_in,
  input  logic                     cfg_done_next,
  input  logic [WORD_W-1:0]        cfg_rdata_next,
  output logic                     cfg_done,
  output logic [WORD_W-1:0]        cfg_rdata
);

  // ------------------------------------------------------------------------
  // Broadcast repeaters
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    bc_bitmap <= bc_bitmap_in;
    bc_size   <= bc_size_in;
    bc_class  <= bc_class_in;
    wb_charge <= wb_charge_in;
    pool_free <= pool_free_in;
  end

  // ------------------------------------------------------------------------
  // Return repeaters
  // ------------------------------------------------------------------------

  // Counting survivors per quad here shortens the count in the middle
  always_ff @(posedge clk) begin
    srv_mask <= srv_mask_in;
    for (int q = 0; q < 4; q++) begin
      srv_count[q] <= 3'(srv_mask_in[4*q]) + 3'(srv_mask_in[4*q+1]) + 3'(srv_mask_in[4*q+2]) + 3'(srv_mask_in[4*q+3]);
    end
  end

  // The four deltas are compressed to a carry-save pair, which halves the
  // wires to the middle and leaves one adder for the next stage.
  function automatic logic [1:0][SUM_W-1:0] compress(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [3:0][SUM_W-1:0]    delta_wide;
  logic [1:0][SUM_W-1:0]    level_1;
  logic [1:0][SUM_W-1:0]    level_2;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      delta_wide[q] = SUM_W'($signed(pool_delta_in[q]));
    end
  end

  assign level_1 = compress(delta_wide[0], delta_wide[1], delta_wide[2]);
  assign level_2 = compress(level_1[0], level_1[1], delta_wide[3]);

  // Deltas are integrated, so a stale one must never survive a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_sum       <= '0;
      pool_underflow <= 1'b0;
    end else begin
      pool_sum       <= level_2;
      pool_underflow <= |pool_underflow_in;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration bus
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid   <= '0;
      cfg_forward <= '0;
      cfg_done    <= 1'b0;
    end else begin
      cfg_valid   <= cfg_valid_in;
      cfg_forward <= cfg_forward_in;
      cfg_done    <= |{cfg_done_in, cfg_done_next};
    end
  end

  // Read data is zero without its done, so the responses are merged by OR
  always_ff @(posedge clk) begin
    cfg_op    <= cfg_op_in;
    cfg_port  <= cfg_port_in;
    cfg_queue <= cfg_queue_in;
    cfg_wdata <= cfg_wdata_in;
    cfg_rdata <= cfg_rdata_in[0] | cfg_rdata_in[1] | cfg_rdata_in[2] | cfg_rdata_in[3] | cfg_rdata_next;
  end

endmodule
