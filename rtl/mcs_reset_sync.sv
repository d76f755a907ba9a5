// Synchronizer for the ck_mc reset pin, bypassed in test mode.
module mcs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;
  logic test_term;  // raw reset, in test mode only
  logic func_term;  // synchronized reset, in functional mode only

  // Scan flops have no asynchronous reset, so assertion is synchronized too.
  mcs_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (synced_n)
  );

  // The bypass is an AND-OR on two named terms, so that with test_mode held
  // at 0 the raw reset reaches only the synchronizer in the netlist too.
  assign test_term = test_mode & rst_in_n;
  assign func_term = ~test_mode & synced_n;
  assign rst_out_n = test_term | func_term;

endmodule
