// ---------------------------------------------------------------------------
// adm_reset_sync.sv  Reset synchronizer with asynchronous and synchronous outputs
// ---------------------------------------------------------------------------

module adm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_async,
  output logic rst_sync
);

  // Asynchronous assertion
  // These two flops are the only ones in the design with an asynchronous
  // clear. Their output gates ready outputs late, and the fabric reset's
  // resets the AHB slave at each fabric edge until the release. It clears
  // no other flop directly.
  logic release_meta;
  logic release_done;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_done <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_done <= release_meta;
    end
  end

  assign rst_async = ~release_done;

  // Synchronous assertion and release
  logic rst_n_synced;

  adm_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  assign rst_sync = ~rst_n_synced;

endmodule
