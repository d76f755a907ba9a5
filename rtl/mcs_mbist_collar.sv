// BIST collar between a memory wrapper's port and its macro.
module mcs_mbist_collar #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  mcs_pkg::bist_bus_t   bist_bus,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_wdata,
  input  logic [DATA_BITS-1:0] macro_rdata,
  output logic                 bist_fail
);

  // ADDRESS RANGE
  // A macro shallower than the March sequence takes only the bottom of it.
  logic in_range;

  if (ADDR_BITS < 8) begin : g_partial
    assign in_range = (bist_bus.addr[7:ADDR_BITS] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // BACKGROUND
  logic even_bit;
  logic odd_bit;
  logic [DATA_BITS-1:0] background;

  assign even_bit = bist_bus.pattern ^ (bist_bus.checkerboard & bist_bus.addr[0]);
  assign odd_bit  = bist_bus.pattern ^ (bist_bus.checkerboard & ~bist_bus.addr[0]);

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_background
    assign background[i] = (i % 2 == 0) ? even_bit : odd_bit;
  end

  // MACRO INPUT MUX
  assign macro_ce    = bist_bus.active ? (bist_bus.ce & in_range) : ce;
  assign macro_we    = bist_bus.active ? bist_bus.we : we;
  assign macro_addr  = bist_bus.active ? bist_bus.addr[ADDR_BITS-1:0] : addr;
  assign macro_wdata = bist_bus.active ? background : wdata;

  // COMPARE
  logic check;
  logic expect_even;
  logic expect_odd;
  logic [DATA_BITS-1:0] expected;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_bus.ce & bist_bus.compare & in_range;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= even_bit;
    expect_odd  <= odd_bit;
  end

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_expected
    assign expected[i] = (i % 2 == 0) ? expect_even : expect_odd;
  end

  assign mismatch = |(macro_rdata ^ expected);

  // STICKY RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_bus.clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
