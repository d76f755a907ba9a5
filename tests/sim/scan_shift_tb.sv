`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;  // shift mode, both clocks

  // PORTS
  logic         clock = 1'b0;
  logic         mc_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         mesh_req_valid = 1'b0;
  logic [111:0] mesh_req_hdr = '0;
  logic         seq0_cmd_ready = 1'b0;
  logic [31:0]  seq0_bank_ready = '0;
  logic         seq0_evt_valid = 1'b0;
  logic         seq0_evt_act = 1'b0;
  logic         seq0_evt_all = 1'b0;
  logic [4:0]   seq0_evt_bank = '0;
  logic [17:0]  seq0_evt_row = '0;
  logic         seq1_cmd_ready = 1'b0;
  logic [31:0]  seq1_bank_ready = '0;
  logic         seq1_evt_valid = 1'b0;
  logic         seq1_evt_act = 1'b0;
  logic         seq1_evt_all = 1'b0;
  logic [4:0]   seq1_evt_bank = '0;
  logic [17:0]  seq1_evt_row = '0;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         bist_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [3:0]   bist_sel = '0;
  wire  [15:0]  scan_out;

  // Both clocks come from one generator, so they shift in step as on the tester
  pothole_mcs dut (
    .ck_mc           (clock),
    .mc_rst_n        (mc_rst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (),
    .mesh_req_hdr    (mesh_req_hdr),
    .mesh_rsp_valid  (),
    .mesh_rsp_retry  (),
    .mesh_rsp_tag    (),
    .mesh_gnt0_valid (),
    .mesh_gnt0_tag   (),
    .mesh_gnt0_class (),
    .mesh_gnt1_valid (),
    .mesh_gnt1_tag   (),
    .mesh_gnt1_class (),
    .seq0_cmd_valid  (),
    .seq0_cmd_ready  (seq0_cmd_ready),
    .seq0_cmd        (),
    .seq0_bank_ready (seq0_bank_ready),
    .seq0_evt_valid  (seq0_evt_valid),
    .seq0_evt_act    (seq0_evt_act),
    .seq0_evt_all    (seq0_evt_all),
    .seq0_evt_bank   (seq0_evt_bank),
    .seq0_evt_row    (seq0_evt_row),
    .seq1_cmd_valid  (),
    .seq1_cmd_ready  (seq1_cmd_ready),
    .seq1_cmd        (),
    .seq1_bank_ready (seq1_bank_ready),
    .seq1_evt_valid  (seq1_evt_valid),
    .seq1_evt_act    (seq1_evt_act),
    .seq1_evt_all    (seq1_evt_all),
    .seq1_evt_bank   (seq1_evt_bank),
    .seq1_evt_row    (seq1_evt_row),
    .hclk            (clock),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_mode       (bist_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_sel        (bist_sel),
    .bist_done       (),
    .bist_fail       ()
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // FLOP PROBES
  // The list is written from the scan description for each run, and reads
  // the QN pin of every chain flop by its instance name.
  `include "scan_probes.svh"

  // SHIFT
  // The tester's strobe comes before each rising edge: scan_out is read and
  // then the next scan_in bit is applied, so a bit applied before edge k is
  // read back before edge k + L on a chain of L flops. At the probe cycles
  // the flops are read at the same strobe, with scan_en still high and no
  // capture edge.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string observed_file;
  int cycles;
  int observed;
  int probe_first;
  int probe_every;
  int probe_count;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus=FILE +observed=FILE +cycles=N are needed");
    end
    if (!$value$plusargs("probe_first=%d", probe_first) || !$value$plusargs("probe_every=%d", probe_every)
        || !$value$plusargs("probe_count=%d", probe_count) || probe_every < 1 || probe_count < 1
        || probe_first + probe_every * (probe_count - 1) >= cycles) begin
      $fatal(1, "scan_shift_tb: +probe_first=N +probe_every=N +probe_count=N must fall within the cycles");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus[cycle] = 'x;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    if ($isunknown(stimulus[cycles - 1])) begin
      $fatal(1, "scan_shift_tb: %s holds fewer than %0d known lines", stimulus_file, cycles);
    end
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", observed_file);
    end

    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      $fdisplay(observed, "%0d %b", cycle, scan_out);
      if (cycle >= probe_first && (cycle - probe_first) % probe_every == 0
          && (cycle - probe_first) / probe_every < probe_count) begin
        $fdisplay(observed, "flops %0d %b", cycle, probe_qn);
      end
      scan_in = stimulus[cycle];
      @(negedge clock);
    end
    $fdisplay(observed, "done %0d", cycles);
    $fclose(observed);
    $finish;
  end

endmodule
