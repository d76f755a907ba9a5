// Header-slice memory on one 64x28 macro, with its BIST collar and scan bypass.
module mcs_sram_64x28 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               ce,
  input  logic               we,
  input  logic [5:0]         addr,
  input  logic [27:0]        wdata,
  output logic [27:0]        rdata,
  input  mcs_pkg::bist_bus_t bist_bus,
  output logic               bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic [27:0] macro_rdata;

  mcs_mbist_collar #(
    .ADDR_BITS (6),
    .DATA_BITS (28)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_bus    (bist_bus),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (macro_rdata),
    .bist_fail   (bist_fail)
  );

  // MACRO CLOCK
  // The macro draws its clock pin's energy on every edge, whatever ce_in, so its
  // clock runs only in access cycles and during the reset. Its read data holds
  // while the clock is stopped. Under test_mode the read data is bypassed, so the
  // gate needs no test enable.
  logic macro_clk;

  mcs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // The write data stands in for the macro under test mode, so the logic behind it stays testable.
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
