// ---------------------------------------------------------------------------
// power_window.sv  VCD of the bench's power window
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_window;

  string vcd_file;
  real   from_ns;
  real   to_ns;

  // The run stops at the end of the window, since $dumpoff has no effect
  // in Verilator.
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
      if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = from_ns;
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars;
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f to %0.3f ns written to %s", from_ns, to_ns, vcd_file);
      $finish;
    end
  end

endmodule

bind calpe_tb power_window u_power_window ();
