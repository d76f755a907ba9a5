`timescale 1ns / 10fs

module xcheck_tb;

  localparam real CK_MC_NS = 1.1765;
  localparam real HCLK_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;     // the clocks are asynchronous
  localparam real STROBE_NS = 0.05;         // outputs are read this long before each rising edge

  // Both resets are held for the interface's minimum, which is the longer of
  // 16 ck_mc and 8 hclk cycles.
  localparam int RESET_CK_MC_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 8;

  // PORTS
  logic         ck_mc = 1'b0;
  logic         hclk = 1'b0;
  logic         mc_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         mesh_req_valid = 1'b0;
  logic [111:0] mesh_req_hdr = '0;
  logic         seq0_cmd_ready = 1'b1;
  logic [31:0]  seq0_bank_ready = '1;
  logic         seq0_evt_valid = 1'b0;
  logic         seq0_evt_act = 1'b0;
  logic         seq0_evt_all = 1'b0;
  logic [4:0]   seq0_evt_bank = '0;
  logic [17:0]  seq0_evt_row = '0;
  logic         seq1_cmd_ready = 1'b1;
  logic [31:0]  seq1_bank_ready = '1;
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
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [3:0]   bist_sel = '0;

  wire          mesh_req_ready;
  wire          mesh_rsp_valid;
  wire          mesh_rsp_retry;
  wire  [7:0]   mesh_rsp_tag;
  wire          mesh_gnt0_valid;
  wire  [7:0]   mesh_gnt0_tag;
  wire  [1:0]   mesh_gnt0_class;
  wire          mesh_gnt1_valid;
  wire  [7:0]   mesh_gnt1_tag;
  wire  [1:0]   mesh_gnt1_class;
  wire          seq0_cmd_valid;
  wire  [71:0]  seq0_cmd;
  wire          seq1_cmd_valid;
  wire  [71:0]  seq1_cmd;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [15:0]  scan_out;
  wire          bist_done;
  wire          bist_fail;

  pothole_mcs dut (.*);

  initial forever #(CK_MC_NS / 2.0) ck_mc = ~ck_mc;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // RESULTS FILE
  int results;
  bit released = 1'b0;
  event report_memories;

  initial begin
    string results_file;
    if (!$value$plusargs("results=%s", results_file)) begin
      $fatal(1, "xcheck_tb: +results=FILE is needed");
    end
    results = $fopen(results_file, "w");
    if (results == 0) begin
      $fatal(1, "xcheck_tb: cannot write %s", results_file);
    end
  end

  // RESET
  // hresetn rises just after an hclk edge, as AHB-Lite releases it, and
  // mc_rst_n with it.
  int ck_mc_edges = 0;
  int hclk_edges = 0;

  always @(posedge ck_mc) ck_mc_edges++;
  always @(posedge hclk) hclk_edges++;

  initial begin
    do begin
      @(posedge hclk);
    end while (ck_mc_edges < RESET_CK_MC_CYCLES || hclk_edges < RESET_HCLK_CYCLES
               || $realtime < RESET_HCLK_CYCLES * HCLK_NS);
    #0.1;
    hresetn = 1'b1;
    mc_rst_n = 1'b1;
    released = 1'b1;
    $fdisplay(results, "release %0.3f ns ck_mc_edges %0d hclk_edges %0d", $realtime, ck_mc_edges, hclk_edges);
  end

  // SAMPLES
  // Every control output is read in both clocks' cycles after the release,
  // and the data outputs beside them for the record.
  task automatic sample(string clock, int cycle);
    $fwrite(results, "sample %s %0d", clock, cycle);
    $fwrite(results, " mesh_req_ready=%b mesh_rsp_valid=%b mesh_rsp_retry=%b",
            mesh_req_ready, mesh_rsp_valid, mesh_rsp_retry);
    $fwrite(results, " mesh_gnt0_valid=%b mesh_gnt1_valid=%b seq0_cmd_valid=%b seq1_cmd_valid=%b",
            mesh_gnt0_valid, mesh_gnt1_valid, seq0_cmd_valid, seq1_cmd_valid);
    $fwrite(results, " ahb_hreadyout=%b ahb_hresp=%b bist_done=%b bist_fail=%b",
            ahb_hreadyout, ahb_hresp, bist_done, bist_fail);
    $fwrite(results, " data:mesh_rsp_tag=%b data:mesh_gnt0_tag=%b data:mesh_gnt0_class=%b",
            mesh_rsp_tag, mesh_gnt0_tag, mesh_gnt0_class);
    $fwrite(results, " data:mesh_gnt1_tag=%b data:mesh_gnt1_class=%b data:seq0_cmd=%b data:seq1_cmd=%b",
            mesh_gnt1_tag, mesh_gnt1_class, seq0_cmd, seq1_cmd);
    $fdisplay(results, " data:ahb_hrdata=%b data:scan_out=%b", ahb_hrdata, scan_out);
  endtask

  // The first sample of each clock comes just before its first edge after
  // the release.
  int cycles;
  int ck_mc_cycle = 0;
  int hclk_cycle = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $fatal(1, "xcheck_tb: +cycles=N is needed");
    end
    wait (released && ck_mc_cycle == cycles);
    ->report_memories;
    #1;
    $fdisplay(results, "done");
    $fclose(results);
    $finish;
  end

  always @(posedge ck_mc) begin
    #(CK_MC_NS - STROBE_NS);
    if (released && ck_mc_cycle < cycles) begin
      sample("ck_mc", ck_mc_cycle);
      ck_mc_cycle++;
    end
  end

  always @(posedge hclk) begin
    #(HCLK_NS - STROBE_NS);
    if (released && ck_mc_cycle < cycles) begin
      sample("hclk", hclk_cycle);
      hclk_cycle++;
    end
  end

endmodule

// Counts the words of one macro that hold a known bit without a write.
module xcheck_memory_probe #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [WIDTH-1:0]        mem [DEPTH]
);

  bit written [DEPTH];
  int writes = 0;
  int unknown_enables = 0;

  always @(posedge clk) begin
    if (xcheck_tb.released && $isunknown({ce_in, we_in & ce_in})) begin
      unknown_enables++;
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      writes++;
      if (!$isunknown(addr_in)) begin
        written[addr_in] = 1'b1;
      end
    end
  end

  initial begin
    int known_bits;
    int written_words;
    @(xcheck_tb.report_memories);
    known_bits = 0;
    written_words = 0;
    for (int word = 0; word < DEPTH; word++) begin
      if (written[word]) begin
        written_words++;
      end else begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (!$isunknown(mem[word][bit_index])) begin
            known_bits++;
          end
        end
      end
    end
    $fdisplay(xcheck_tb.results, "memory %m words %0d written %0d writes %0d known_unwritten_bits %0d unknown_enable_edges %0d",
              DEPTH, written_words, writes, known_bits, unknown_enables);
  end

endmodule

bind fakeram7_256x32 xcheck_memory_probe #(.WIDTH(32), .DEPTH(256), .ADDRESS_BITS(8)) u_xcheck_probe (.*);
bind fakeram7_64x28 xcheck_memory_probe #(.WIDTH(28), .DEPTH(64), .ADDRESS_BITS(6)) u_xcheck_probe (.*);
