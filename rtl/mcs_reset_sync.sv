// Synchronizer for the ck_mc reset pin, bypassed in test mode.
module mcs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Scan flops have no asynchronous reset, so assertion is synchronized too.
  mcs_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (synced_n)
  );

  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
