// ---------------------------------------------------------------------------
// fakeram_32x46.sv  Simulation model of the single-port profile macro
// ---------------------------------------------------------------------------

// A write replaces the whole word and returns the old word on rd_out. Read
// data holds while ce_in is low.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [32];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
