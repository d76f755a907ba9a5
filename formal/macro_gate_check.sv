// Two copies of a retry-list macro wrapper, the RTL and a mutant of its clock gate, on the same inputs.
// Read as Verilog for the global clock, so the broadcast is a plain vector here.
module macro_gate_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [31:0]        wdata,
  input  logic [14:0]        bist_bus      // mcs_pkg::bist_bus_t
);

  logic [31:0] ref_rdata;
  logic [31:0] mut_rdata;
  logic        ref_bist_fail;
  logic        mut_bist_fail;

  // The script connects these to each copy's macro pins, after the macros are cut out.
  logic        ref_macro_clk;
  logic        mut_macro_clk;
  logic [41:0] ref_macro_in;     // ce, we, addr, wdata
  logic [41:0] mut_macro_in;
  logic [3:0]  ref_state;        // the collar's registers
  logic [3:0]  mut_state;

  mcs_sram_256x32 u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (ref_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (ref_bist_fail)
  );

  mcs_sram_256x32_mutant u_mut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (mut_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (mut_bist_fail)
  );

  // EDGES
  // Time runs on the global clock; the block clock and the inputs are free. The
  // macro samples its pins at a rising edge of its clock, so it acts at an edge
  // only if ce_in was high just before it.
  logic started = 1'b0;
  logic ref_clk_q;
  logic mut_clk_q;
  logic [41:0] macro_in_q;

  always_ff @($global_clock) begin
    started    <= 1'b1;
    ref_clk_q  <= ref_macro_clk;
    mut_clk_q  <= mut_macro_clk;
    macro_in_q <= ref_macro_in;
  end

  // START
  // Both copies start from the same state of their collars and clocks.
  always_comb begin
    if (!started) begin
      assume (ref_state == mut_state);
      assume (ref_macro_clk == mut_macro_clk);
    end
  end

  // OUTPUTS, MACRO PINS AND ACTING EDGES
  always_comb begin
    if (started) begin
      assert (ref_macro_in == mut_macro_in);
      assert (ref_rdata == mut_rdata);
      assert (ref_bist_fail == mut_bist_fail);
      assert (((ref_macro_clk && !ref_clk_q) == (mut_macro_clk && !mut_clk_q)) || !macro_in_q[0]);
    end
  end

endmodule
