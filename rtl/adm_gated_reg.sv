// ---------------------------------------------------------------------------
// adm_gated_reg.sv  Register bank on gated clocks
// ---------------------------------------------------------------------------

// A register that loads d on the edges at which enable is high, and holds
// otherwise. It is split into slices of at most SLICE bits, each behind a
// clock gate of its own, since a gate drives its flops with no tree below
// it: slices of 23 flops reached 85 ps of clock slew at the typical corner,
// against a limit of 60. The gates pass every edge while scan_en is high.
module adm_gated_reg #(
  parameter int WIDTH = 46,
  parameter int SLICE = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    localparam int LOW  = index * WIDTH / SLICES;
    localparam int HIGH = (index + 1) * WIDTH / SLICES - 1;

    logic                slice_clk;
    logic [HIGH-LOW:0]   stored;

    adm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      stored <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
