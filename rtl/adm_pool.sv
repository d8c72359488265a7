// ---------------------------------------------------------------------------
// adm_pool.sv  Shared-pool integration and free-pool broadcast
// ---------------------------------------------------------------------------

module adm_pool
  import adm_pkg::*;
#(
  parameter int SUM_W = DELTA_W + 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [POOL_SIZE_W-1:0] pool_size,
  input  logic                   peak_set,

  input  logic [1:0][SUM_W-1:0]  pool_sum_west,
  input  logic [1:0][SUM_W-1:0]  pool_sum_east,

  output logic [FREE_W-1:0]      pool_free,
  output logic [SHARED_W-1:0]    shared_used,
  output logic [SHARED_W-1:0]    peak
);

  function automatic logic [1:0][SUM_W-1:0] compress(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ------------------------------------------------------------------------
  // Partition deltas (W+3)
  // ------------------------------------------------------------------------

  // Eight 25-bit deltas sum to a 28-bit signed value. Each spine stage sends
  // its four as a carry-save pair, and the two pairs are reduced here.
  logic [1:0][SUM_W-1:0] level_1;
  logic [1:0][SUM_W-1:0] level_2;
  logic [1:0][SUM_W-1:0] delta_q;

  assign level_1 = compress(pool_sum_west[0], pool_sum_west[1], pool_sum_east[0]);
  assign level_2 = compress(level_1[0], level_1[1], pool_sum_east[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_q <= '0;
    end else begin
      delta_q <= level_2;
    end
  end

  // ------------------------------------------------------------------------
  // Sum of the eight deltas (W+4)
  // ------------------------------------------------------------------------

  logic [SUM_W-1:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= '0;
    end else begin
      sum_q <= delta_q[0] + delta_q[1];
    end
  end

  // ------------------------------------------------------------------------
  // Shared usage (W+5)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_used <= '0;
    end else begin
      shared_used <= shared_used + SHARED_W'($signed(sum_q));
    end
  end

  // ------------------------------------------------------------------------
  // Free pool and peak (W+6)
  // ------------------------------------------------------------------------

  logic [POOL_SIZE_W-1:0] pool_size_q;
  logic                   shared_high;
  logic [FREE_W:0]        free_units;

  // Local copy keeps the wire from the west end out of the subtraction
  always_ff @(posedge clk) begin
    pool_size_q <= pool_size;
  end

  // The pool holds fewer than 2^26 units, so only the low bits are subtracted
  assign shared_high = |shared_used[SHARED_W-1:FREE_W];
  assign free_units  = {1'b0, pool_size_q, 6'd0} - {1'b0, shared_used[FREE_W-1:0]};

  always_ff @(posedge clk) begin
    if (rst || shared_high || free_units[FREE_W]) begin
      pool_free <= '0;
    end else begin
      pool_free <= free_units[FREE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= '0;
    end else if (peak_set || (shared_used > peak)) begin
      peak <= shared_used;
    end
  end

endmodule
