module retry_list_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [7:0]         stamp,
  input  logic               stamp_tick,
  input  logic               request_here,
  input  logic               push_valid,
  input  logic [15:0]        push_entry,
  input  logic               pop,
  input  mcs_pkg::bist_bus_t bist_bus
);

  logic        started = 1'b0;

  logic        ref_head_valid;
  logic [7:0]  ref_head_tag;
  logic [7:0]  ref_head_wait;
  logic        ref_bist_fail;
  logic        mut_head_valid;
  logic [7:0]  mut_head_tag;
  logic [7:0]  mut_head_wait;
  logic        mut_bist_fail;

  // The script connects these to the macro pins and to every register of each
  // copy, after the macros are cut out.
  logic [41:0]  ref_macro_in;     // ce, we, addr, wdata
  logic [41:0]  mut_macro_in;
  logic [160:0] ref_state;
  logic [160:0] mut_state;

  mcs_retry_list u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .pop          (pop),
    .head_valid   (ref_head_valid),
    .head_tag     (ref_head_tag),
    .head_wait    (ref_head_wait),
    .bist_bus     (bist_bus),
    .bist_fail    (ref_bist_fail)
  );

  mcs_retry_list_mutant u_mut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .pop          (pop),
    .head_valid   (mut_head_valid),
    .head_tag     (mut_head_tag),
    .head_wait    (mut_head_wait),
    .bist_bus     (bist_bus),
    .bist_fail    (mut_bist_fail)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // START
  // Both copies leave the same power-up state through reset. A pop needs a valid
  // head in reset too, because the grant is taken from eligible, which holds head_valid.
  // A push comes only from a request of the list's subchannel and class in T1.
  always_comb begin
    assume (!pop || ref_head_valid);
    assume (!push_valid || request_here);
    if (!started) begin
      assume (!rst_n);
      assume (ref_state == mut_state);
    end
  end

  // OUTPUTS AND MACRO PINS
  // Compared from the cycle after the first reset cycle, since the registers with a
  // reset start free in each copy.
  always_comb begin
    if (started) begin
      assert (ref_head_valid == mut_head_valid);
      assert (ref_head_tag == mut_head_tag);
      assert (ref_head_wait == mut_head_wait);
      assert (ref_bist_fail == mut_bist_fail);
      assert (ref_macro_in == mut_macro_in);
    end
  end

endmodule
