// ---------------------------------------------------------------------------
// adm_rel_fifo.sv  Release FIFO of one port
// ---------------------------------------------------------------------------

module adm_rel_fifo #(
  parameter int DEPTH = adm_pkg::REL_DEPTH,
  parameter int WIDTH = 18
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [DEPTH];

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------

  // Each entry runs on its own gated clock and has no reset.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    adm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head_data  = entry[read_pointer];
  assign head_valid = count != '0;

  // -------------------------------------------------------------------------
  // Pointers and count
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Overflow and underflow, judged on every edge after the first at which
  // this FIFO's reset was high. Before that edge the count and the reset
  // itself hold the simulator's random start, which the assertions must
  // not judge. The guard is simulation-only: synthesis never reads it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push && count == COUNT_W'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end
`endif

endmodule
