// ---------------------------------------------------------------------------
// adm_test_clock.sv  Shift clock dividers and group clock muxes
// ---------------------------------------------------------------------------

module adm_test_clock (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_mode,
  output logic [3:0] group_clk,
  output logic       fabric_domain_clk,
  output logic       shift_clk_out
);

  // ------------------------------------------------------------------------
  // Dividers
  // ------------------------------------------------------------------------

  // The dividers are held while test_mode is 0, so they draw no power in
  // functional operation and start from a known phase in every simulation.
  logic [2:0] phase;
  logic [2:0] phase_next;
  logic [3:0] shift_clock;

  assign phase_next = phase + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!test_mode) begin
      phase <= 3'd7;
    end else begin
      phase <= phase_next;
    end
  end

  // Group g rises 2g core cycles after group 0
  for (genvar g = 0; g < 4; g++) begin : g_divider
    logic [2:0] offset;

    assign offset = phase_next - 3'(2 * g);

    always_ff @(posedge core_clk) begin
      if (!test_mode) begin
        shift_clock[g] <= 1'b0;
      end else begin
        shift_clock[g] <= ~offset[2];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Clock muxes
  // ------------------------------------------------------------------------

  for (genvar g = 0; g < 4; g++) begin : g_group
    adm_clock_mux u_mux (
      .clk0    (core_clk),
      .clk1    (shift_clock[g]),
      .select  (test_mode),
      .clk_out (group_clk[g])
    );
  end

  adm_clock_mux u_fabric_mux (
    .clk0    (fabric_clk),
    .clk1    (shift_clock[0]),
    .select  (test_mode),
    .clk_out (fabric_domain_clk)
  );

  adm_clock_mux u_shift_out_mux (
    .clk0    (1'b0),
    .clk1    (shift_clock[0]),
    .select  (test_mode),
    .clk_out (shift_clk_out)
  );

endmodule
