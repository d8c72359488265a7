// ---------------------------------------------------------------------------
// adm_profile_ram.sv  Profile macro wrapper, 32 x 46, single port
// ---------------------------------------------------------------------------

module adm_profile_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
