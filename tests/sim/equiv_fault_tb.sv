module equiv_fault_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CK_PERIOD   = 1.1765;
  localparam real HCLK_PERIOD = 2.5;

  logic         ck_mc = 0;
  logic         hclk = 0;
  logic         mc_rst_n = 0;
  logic         hresetn = 0;
  logic         mesh_req_valid = 0;
  logic [111:0] mesh_req_hdr = '0;
  logic         seq0_cmd_ready = 1;
  logic [31:0]  seq0_bank_ready = '1;
  logic         seq0_evt_valid = 0;
  logic         seq0_evt_act = 0;
  logic         seq0_evt_all = 0;
  logic [4:0]   seq0_evt_bank = '0;
  logic [17:0]  seq0_evt_row = '0;
  logic         seq1_cmd_ready = 1;
  logic [31:0]  seq1_bank_ready = '1;
  logic         seq1_evt_valid = 0;
  logic         seq1_evt_act = 0;
  logic         seq1_evt_all = 0;
  logic [4:0]   seq1_evt_bank = '0;
  logic [17:0]  seq1_evt_row = '0;

  // OUTPUTS OF BOTH NETLISTS
  typedef struct packed {
    logic         mesh_req_ready;
    logic         mesh_rsp_valid;
    logic         mesh_rsp_retry;
    logic [7:0]   mesh_rsp_tag;
    logic         mesh_gnt0_valid;
    logic [7:0]   mesh_gnt0_tag;
    logic [1:0]   mesh_gnt0_class;
    logic         mesh_gnt1_valid;
    logic [7:0]   mesh_gnt1_tag;
    logic [1:0]   mesh_gnt1_class;
    logic         seq0_cmd_valid;
    logic [71:0]  seq0_cmd;
    logic         seq1_cmd_valid;
    logic [71:0]  seq1_cmd;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         bist_done;
    logic         bist_fail;
  } outputs_t;

  outputs_t    good;
  outputs_t    fault;
  logic [15:0] good_scan_out;
  logic [15:0] fault_scan_out;

  pothole_mcs u_good (
    .ck_mc, .mc_rst_n, .mesh_req_valid, .mesh_req_hdr,
    .mesh_req_ready (good.mesh_req_ready), .mesh_rsp_valid (good.mesh_rsp_valid),
    .mesh_rsp_retry (good.mesh_rsp_retry), .mesh_rsp_tag (good.mesh_rsp_tag),
    .mesh_gnt0_valid (good.mesh_gnt0_valid), .mesh_gnt0_tag (good.mesh_gnt0_tag),
    .mesh_gnt0_class (good.mesh_gnt0_class), .mesh_gnt1_valid (good.mesh_gnt1_valid),
    .mesh_gnt1_tag (good.mesh_gnt1_tag), .mesh_gnt1_class (good.mesh_gnt1_class),
    .seq0_cmd_valid (good.seq0_cmd_valid), .seq0_cmd_ready, .seq0_cmd (good.seq0_cmd), .seq0_bank_ready,
    .seq0_evt_valid, .seq0_evt_act, .seq0_evt_all, .seq0_evt_bank, .seq0_evt_row,
    .seq1_cmd_valid (good.seq1_cmd_valid), .seq1_cmd_ready, .seq1_cmd (good.seq1_cmd), .seq1_bank_ready,
    .seq1_evt_valid, .seq1_evt_act, .seq1_evt_all, .seq1_evt_bank, .seq1_evt_row,
    .hclk, .hresetn, .ahb_hsel (1'b0), .ahb_hwrite (1'b0), .ahb_hready (1'b1), .ahb_haddr (12'd0),
    .ahb_htrans (2'd0), .ahb_hsize (3'd2), .ahb_hwdata (32'd0),
    .ahb_hreadyout (good.ahb_hreadyout), .ahb_hresp (good.ahb_hresp), .ahb_hrdata (good.ahb_hrdata),
    .test_mode (1'b0), .scan_en (1'b0), .bist_mode (1'b0), .scan_in (16'd0), .scan_out (good_scan_out),
    .bist_sel (4'd0), .bist_done (good.bist_done), .bist_fail (good.bist_fail)
  );

  pothole_mcs_fault u_fault (
    .ck_mc, .mc_rst_n, .mesh_req_valid, .mesh_req_hdr,
    .mesh_req_ready (fault.mesh_req_ready), .mesh_rsp_valid (fault.mesh_rsp_valid),
    .mesh_rsp_retry (fault.mesh_rsp_retry), .mesh_rsp_tag (fault.mesh_rsp_tag),
    .mesh_gnt0_valid (fault.mesh_gnt0_valid), .mesh_gnt0_tag (fault.mesh_gnt0_tag),
    .mesh_gnt0_class (fault.mesh_gnt0_class), .mesh_gnt1_valid (fault.mesh_gnt1_valid),
    .mesh_gnt1_tag (fault.mesh_gnt1_tag), .mesh_gnt1_class (fault.mesh_gnt1_class),
    .seq0_cmd_valid (fault.seq0_cmd_valid), .seq0_cmd_ready, .seq0_cmd (fault.seq0_cmd), .seq0_bank_ready,
    .seq0_evt_valid, .seq0_evt_act, .seq0_evt_all, .seq0_evt_bank, .seq0_evt_row,
    .seq1_cmd_valid (fault.seq1_cmd_valid), .seq1_cmd_ready, .seq1_cmd (fault.seq1_cmd), .seq1_bank_ready,
    .seq1_evt_valid, .seq1_evt_act, .seq1_evt_all, .seq1_evt_bank, .seq1_evt_row,
    .hclk, .hresetn, .ahb_hsel (1'b0), .ahb_hwrite (1'b0), .ahb_hready (1'b1), .ahb_haddr (12'd0),
    .ahb_htrans (2'd0), .ahb_hsize (3'd2), .ahb_hwdata (32'd0),
    .ahb_hreadyout (fault.ahb_hreadyout), .ahb_hresp (fault.ahb_hresp), .ahb_hrdata (fault.ahb_hrdata),
    .test_mode (1'b0), .scan_en (1'b0), .bist_mode (1'b0), .scan_in (16'd0), .scan_out (fault_scan_out),
    .bist_sel (4'd0), .bist_done (fault.bist_done), .bist_fail (fault.bist_fail)
  );

  always #(CK_PERIOD / 2) ck_mc = ~ck_mc;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // STIMULUS
  // Rows come from a small set and tokens are never asked for, so that
  // events and requests meet on the same bank and row often.
  int unsigned seed;
  int          reset_cycles;
  int          run_cycles;
  int          cycle;
  bit          directed;
  bit          verbose;
  int          evt_cycle;
  int          req_cycle;

  function automatic logic [111:0] header(int subch, int bank, int row, int tag);
    logic [111:0] h = '0;
    h[3:0]   = $urandom_range(15);
    h[5:4]   = $urandom_range(3);
    h[6]     = 1'b0;
    h[7]     = subch[0];
    h[12:8]  = bank[4:0];
    h[30:13] = row[17:0];
    h[41:31] = $urandom_range(2047);
    h[49:42] = $urandom_range(255);
    h[57:50] = tag[7:0];
    h[72:58] = $urandom_range(32767);
    return h;
  endfunction

  task automatic random_inputs();
    mesh_req_valid  <= $urandom_range(3) != 0;
    mesh_req_hdr    <= header($urandom_range(1), $urandom_range(31), $urandom_range(3), $urandom_range(255));
    seq0_evt_valid  <= $urandom_range(2) == 0;
    seq0_evt_act    <= $urandom_range(3) != 0;
    seq0_evt_all    <= $urandom_range(15) == 0;
    seq0_evt_bank   <= $urandom_range(31);
    seq0_evt_row    <= $urandom_range(3);
    seq1_evt_valid  <= $urandom_range(2) == 0;
    seq1_evt_act    <= $urandom_range(3) != 0;
    seq1_evt_all    <= $urandom_range(15) == 0;
    seq1_evt_bank   <= $urandom_range(31);
    seq1_evt_row    <= $urandom_range(3);
    seq0_cmd_ready  <= $urandom_range(7) != 0;
    seq1_cmd_ready  <= $urandom_range(7) != 0;
    seq0_bank_ready <= $urandom_range(3) == 0 ? $urandom : '1;
    seq1_bank_ready <= $urandom_range(3) == 0 ? $urandom : '1;
  endtask

  // One activate of subchannel 0 on bank 0, then one request for bank 1 of
  // the same bank group and row, held until it is taken.
  bit request_sent;

  always @(posedge ck_mc) if (mesh_req_valid && good.mesh_req_ready) request_sent <= 1'b1;

  task automatic directed_inputs();
    seq0_evt_valid <= 1'b0;
    seq1_evt_valid <= 1'b0;
    if (cycle == evt_cycle) begin
      seq0_evt_valid <= 1'b1;
      seq0_evt_act   <= 1'b1;
      seq0_evt_all   <= 1'b0;
      seq0_evt_bank  <= 5'd0;
      seq0_evt_row   <= 18'd5;
    end
    mesh_req_valid <= !request_sent && cycle >= req_cycle;
    if (!request_sent && !mesh_req_valid) mesh_req_hdr <= header(0, 1, 5, 8'h21);
  endtask

  // ARGUMENTS AND RESET
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 2000;
    directed = $test$plusargs("directed");
    verbose = $test$plusargs("verbose");
    // An event in cycle 0 still meets the synchronized reset and is lost.
    if (!$value$plusargs("evt_cycle=%d", evt_cycle)) evt_cycle = 1;
    if (!$value$plusargs("req_cycle=%d", req_cycle)) req_cycle = 0;
    cycle = -reset_cycles;
    repeat (reset_cycles) @(posedge ck_mc);
    #0.1;
    mc_rst_n = 1;
    @(posedge hclk);
    #0.1;
    hresetn = 1;
  end

  // COMPARE
  // Outputs are compared and new inputs are driven at the falling edge.
  always @(negedge ck_mc) begin
    if (cycle >= 0 && verbose)
      $display("%0d req %b/%b rsp %b%b %h cmd0 %b %h / %b %h", cycle, mesh_req_valid, good.mesh_req_ready,
               good.mesh_rsp_valid, good.mesh_rsp_retry, good.mesh_rsp_tag,
               good.seq0_cmd_valid, good.seq0_cmd, fault.seq0_cmd_valid, fault.seq0_cmd);
    if (cycle >= 0) begin
      if (good !== fault) begin
        $display("DIFFERENCE at ck_mc cycle %0d after the release of mc_rst_n (seed %0d)", cycle, seed);
        if (good.seq0_cmd_valid !== fault.seq0_cmd_valid || good.seq0_cmd !== fault.seq0_cmd)
          $display("  seq0: good %b %h, fault %b %h", good.seq0_cmd_valid, good.seq0_cmd, fault.seq0_cmd_valid, fault.seq0_cmd);
        if (good.seq1_cmd_valid !== fault.seq1_cmd_valid || good.seq1_cmd !== fault.seq1_cmd)
          $display("  seq1: good %b %h, fault %b %h", good.seq1_cmd_valid, good.seq1_cmd, fault.seq1_cmd_valid, fault.seq1_cmd);
        $display("  good  %h", good);
        $display("  fault %h", fault);
        $finish;
      end
      if (cycle >= run_cycles) begin
        $display("NO DIFFERENCE in %0d cycles (seed %0d)", run_cycles, seed);
        $finish;
      end
    end
    if (cycle == 0) process::self().srandom(seed);
    if (cycle >= 0 && directed) directed_inputs();
    else if (cycle >= 0) random_inputs();
    cycle++;
  end

endmodule
