// ---------------------------------------------------------------------------
// calpe_xcheck_tb.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module calpe_xcheck_tb;

  localparam int SETTLE_CYCLES = 48;
  localparam int CHECK_CYCLES  = 400;

  // Clocks and resets
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.4 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // Ports
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data  = 'x;
  logic        desc_ready;
  logic        dec_valid;
  logic [47:0] dec_data;
  logic [7:0]  rel_valid  = '0;
  logic [19:0] rel_data   = 'x;
  logic [7:0]  rel_ready;
  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize  = 'x;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = 'x;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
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
    .rel0_data     (rel_data),
    .rel0_ready    (rel_ready[0]),
    .rel1_valid    (rel_valid[1]),
    .rel1_data     (rel_data),
    .rel1_ready    (rel_ready[1]),
    .rel2_valid    (rel_valid[2]),
    .rel2_data     (rel_data),
    .rel2_ready    (rel_ready[2]),
    .rel3_valid    (rel_valid[3]),
    .rel3_data     (rel_data),
    .rel3_ready    (rel_ready[3]),
    .rel4_valid    (rel_valid[4]),
    .rel4_data     (rel_data),
    .rel4_ready    (rel_ready[4]),
    .rel5_valid    (rel_valid[5]),
    .rel5_data     (rel_data),
    .rel5_ready    (rel_ready[5]),
    .rel6_valid    (rel_valid[6]),
    .rel6_data     (rel_data),
    .rel6_ready    (rel_ready[6]),
    .rel7_valid    (rel_valid[7]),
    .rel7_data     (rel_data),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .shift_clk_out (shift_clk_out)
  );

  // Control outputs, one bit each
  logic [27:0] control;

  assign control = {desc_ready, dec_valid, rel_ready, ahb_hreadyout, ahb_hresp, shift_clk_out, scan_out};

  int unknown_cycles = 0;

  // Reset, then idle links with unknown data, then descriptors with
  // admission disabled
  initial begin
    repeat (8) @(posedge core_clk);
    core_rst_n   <= 1'b1;
    fabric_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("cycle %0d: control outputs %b", cycle, control);
        end
      end
      if (cycle >= CHECK_CYCLES / 2 && cycle < CHECK_CYCLES / 2 + 16) begin
        desc_valid <= 1'b1;
        desc_data  <= {15'(cycle), 5'd1, 5'd3, 7'd2, 32'hFFFF_FFFF};
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= 'x;
      end
    end

    if (unknown_cycles == 0) begin
      $display("FOUR-STATE PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
