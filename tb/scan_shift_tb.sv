// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Gate-level scan shift bench with phased clocks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif

  localparam real CORE_HALF = 0.4;
  localparam real CORE_PERIOD = 0.8;

  // =========================================================================
  // Design
  // =========================================================================

  logic              core_clk  = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic              rst_n     = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              group0_clk;

`ifdef SCAN_TOP
  logic       shift_clk_out;
  logic [7:0] quad_scan_en;

  calpe_adm dut (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .fabric_clk    (1'b0),
    .fabric_rst_n  (rst_n),
    .desc_valid    (1'b0),
    .desc_data     (64'd0),
    .rel0_valid    (1'b0),
    .rel1_valid    (1'b0),
    .rel2_valid    (1'b0),
    .rel3_valid    (1'b0),
    .rel4_valid    (1'b0),
    .rel5_valid    (1'b0),
    .rel6_valid    (1'b0),
    .rel7_valid    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_htrans    (2'b00),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_clk_out (shift_clk_out)
  );

  assign group0_clk = shift_clk_out;

  assign quad_scan_en = {dut.u_quad7.scan_en, dut.u_quad6.scan_en, dut.u_quad5.scan_en, dut.u_quad4.scan_en,
                         dut.u_quad3.scan_en, dut.u_quad2.scan_en, dut.u_quad1.scan_en, dut.u_quad0.scan_en};
`else
  // The partition has one clock, made here at the shift rate.
  logic quad_clk = 1'b0;

  adm_quad dut (
    .clk      (quad_clk),
    .rst      (~rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  assign group0_clk = quad_clk;

  initial begin
    #(CORE_HALF);
    forever begin
      quad_clk = 1'b1;
      #(4 * CORE_PERIOD);
      quad_clk = 1'b0;
      #(4 * CORE_PERIOD);
    end
  end
`endif

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  // =========================================================================
  // Run settings
  // =========================================================================

  int    shifts = 0;
  int    seed   = 1;
  string first_groups;
  string last_groups;
  int    first_group [CHAINS];
  int    last_group  [CHAINS];

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("first=%s", first_groups)) first_groups = "";
    if (!$value$plusargs("last=%s", last_groups)) last_groups = "";
    if (shifts <= 0 || first_groups.len() != CHAINS || last_groups.len() != CHAINS) begin
      $display("SCAN ERROR bench needs +shifts, and +first and +last with one group digit a chain");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      first_group[c] = first_groups.getc(c) - "0";
      last_group[c]  = last_groups.getc(c) - "0";
    end
  end

  // Stopped clocks would hold the run forever
  initial begin
    #1;
    #((shifts + 64) * 8 * CORE_PERIOD + 200.0);
    $display("SCAN ERROR watchdog expired in period %0d", period);
    $finish;
  end

  // =========================================================================
  // Shift periods
  // =========================================================================

  // Periods are counted on the group 0 clock. Group g rises 2g core cycles
  // after group 0, so core falling edge n of a period lies 0.4 ns after the
  // rising edge of group n/2 when n is even.
  int  period       = 0;
  real period_start = 0.0;

  always @(posedge group0_clk) begin
    period++;
    period_start = $realtime;
  end

  function automatic int phase();
    return $rtoi(($realtime - period_start - CORE_HALF) / CORE_PERIOD + 0.5);
  endfunction

  // =========================================================================
  // Scan enable at the partitions
  // =========================================================================

`ifdef SCAN_TOP
  int   enable_changes [8];
  real  enable_change_time [8];
  logic [7:0] enable_seen;
  bit   enable_watch = 0;
  int   retime_errors = 0;

  always @(quad_scan_en) begin
    if (enable_watch) begin
      for (int q = 0; q < 8; q++) begin
        if (quad_scan_en[q] !== enable_seen[q]) begin
          enable_changes[q]++;
          enable_change_time[q] = $realtime;
        end
      end
    end
    enable_seen = quad_scan_en;
  end

  task automatic retime_error(string message);
    retime_errors++;
    $display("SCAN RETIME ERROR %s", message);
  endtask

  // The port changes after the group 1 edge, so the group 3 edge of the
  // same period, 2.8 ns later, is the one that must carry the change.
  task automatic enable_step(logic value);
    real expected;
    while (phase() != 2) @(negedge core_clk);
    for (int q = 0; q < 8; q++) enable_changes[q] = 0;
    expected = period_start + 6 * CORE_PERIOD;
    scan_en  = value;
    @(posedge group0_clk);
    @(negedge core_clk);
    for (int q = 0; q < 8; q++) begin
      if (enable_changes[q] != 1)
        retime_error($sformatf("u_quad%0d scan_en changed %0d times to %b, not once", q, enable_changes[q], value));
      else if (enable_change_time[q] < expected - 0.001 || enable_change_time[q] > expected + 0.001)
        retime_error($sformatf("u_quad%0d scan_en went to %b at %.3f ns, group 3 edge at %.3f ns",
                               q, value, enable_change_time[q], expected));
    end
    if (quad_scan_en !== {8{value}})
      retime_error($sformatf("partition scan_en %b after the group 3 edge, not all %b", quad_scan_en, value));
  endtask
`endif

  // =========================================================================
  // Pattern
  // =========================================================================

  longint unsigned pattern_state [CHAINS];

  function automatic bit next_bit(int chain);
    longint unsigned state = pattern_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    pattern_state[chain] = state;
    return state[40];
  endfunction

  bit in_bits  [CHAINS][$];
  bit out_bits [CHAINS][$];

  // =========================================================================
  // Run
  // =========================================================================

  int first_period;

  initial begin
    #0.01;
    for (int c = 0; c < CHAINS; c++) begin
      pattern_state[c] = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ (longint'(c + 1) * 64'h0000_0100_0000_01B3);
      for (int i = 0; i < 8; i++) void'(next_bit(c));
    end

`ifdef SCAN_TOP
    // Functional mode: the port's scan_en must not reach the partitions
    scan_en = 1'b1;
    repeat (4) @(negedge core_clk);
    enable_seen  = quad_scan_en;
    enable_watch = 1;
    if (quad_scan_en !== 8'h00) retime_error($sformatf("partition scan_en %b with test_mode at 0", quad_scan_en));
    repeat (20) @(negedge core_clk);
    for (int q = 0; q < 8; q++)
      if (enable_changes[q] != 0) retime_error($sformatf("u_quad%0d scan_en moved with test_mode at 0", q));
    scan_en = 1'b0;
    rst_n   = 1'b1;

    // Test mode, dividers running
    test_mode = 1'b1;
    repeat (3) @(posedge group0_clk);
    @(negedge core_clk);
    if (quad_scan_en !== 8'h00) retime_error($sformatf("partition scan_en %b before scan_en rose", quad_scan_en));

    enable_step(1'b1);
`else
    scan_en = 1'b1;
    rst_n   = 1'b1;
    repeat (2) @(posedge group0_clk);
    @(negedge core_clk);
`endif

    // Shift from the next period on
    first_period = period + 1;
    while (period < first_period + shifts + 1) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int sample_index;
        if (phase() == 2 * first_group[c] && period >= first_period && period < first_period + shifts) begin
          scan_in[c] = next_bit(c);
          in_bits[c].push_back(scan_in[c]);
        end
        // Sample just before each edge of the chain's last group. The sample
        // before a group 0 edge belongs to the period that the edge opens.
        if (phase() == (2 * last_group[c] + 7) % 8) begin
          sample_index = period - first_period + (last_group[c] == 0 ? 1 : 0);
          if (sample_index >= 0 && sample_index < shifts) out_bits[c].push_back(scan_out[c]);
        end
      end
    end

`ifdef SCAN_TOP
    enable_step(1'b0);
    $display("SCAN RETIME %s, %0d errors", retime_errors == 0 ? "PASS" : "FAIL", retime_errors);
`endif

    // Streams for the driver
    for (int c = 0; c < CHAINS; c++) begin
      $write("SCAN IN %0d ", c);
      foreach (in_bits[c][i]) $write("%0d", in_bits[c][i]);
      $write("\nSCAN OUT %0d ", c);
      foreach (out_bits[c][i]) $write("%0d", out_bits[c][i]);
      $write("\n");
    end
    $display("SCAN DONE %0d shifts", shifts);
    $finish;
  end

endmodule
