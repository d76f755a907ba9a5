// Directed traffic that drives the block into capped lists and classes, saturated waits and unlogged refusals.
module model_directed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CK_PERIOD   = 1.1765;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  RUN_CYCLES  = 5200;

  // Register values: PRIO 15, 8, 0, 0 with SHIFT 0, so that classes 2 and 3
  // lose every pick until they are capped.
  localparam logic [31:0] PRIO_VALUE  = 32'h0000008F;
  localparam logic [31:0] RESV0_FIRST = 32'h01010101;
  localparam logic [31:0] RESV0_CLASS2 = 32'h01020101;
  localparam logic [31:0] RESV0_RAISED = 32'h03030303;
  localparam logic [31:0] RESV1_VALUE = 32'h40404040;

  // Cycles of the subchannel 0 steps, counted from the start of traffic
  localparam int CLASS2_RAISE  = 100;
  localparam int ALL_RAISE     = 450;
  localparam int BANKS_READY   = 4300;

  localparam int TAG_IDLE = 0;
  localparam int TAG_SENT = 1;
  localparam int TAG_OWED = 2;
  localparam int TAG_GRANTED = 3;
  localparam int TAG_ACCEPTED = 4;

  logic         ck_mc = 0;
  logic         mc_rst_n = 0;
  logic         mesh_req_valid = 0;
  logic         mesh_req_ready;
  logic [111:0] mesh_req_hdr = '0;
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
  logic         seq0_cmd_ready = 1;
  logic [71:0]  seq0_cmd;
  logic [31:0]  seq0_bank_ready = '0;
  logic         seq0_evt_valid = 0;
  logic         seq0_evt_act = 0;
  logic         seq0_evt_all = 0;
  logic [4:0]   seq0_evt_bank = '0;
  logic [17:0]  seq0_evt_row = '0;
  logic         seq1_cmd_valid;
  logic         seq1_cmd_ready = 1;
  logic [71:0]  seq1_cmd;
  logic [31:0]  seq1_bank_ready = '1;
  logic         seq1_evt_valid = 0;
  logic         seq1_evt_act = 0;
  logic         seq1_evt_all = 0;
  logic [4:0]   seq1_evt_bank = '0;
  logic [17:0]  seq1_evt_row = '0;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         ahb_hsel = 0;
  logic         ahb_hwrite = 0;
  logic         ahb_hready = 1;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic         bist_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   bist_sel = '0;
  logic         bist_done;
  logic         bist_fail;

  pothole_mcs u_dut (.*);

  always #(CK_PERIOD / 2.0) ck_mc = ~ck_mc;

  initial begin
    #0.4;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // AHB WRITES
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1;
    ahb_haddr <= address;
    @(posedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= data;
    @(posedge hclk);
  endtask

  // PSEUDO-RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5679;

  function automatic int unsigned next_random(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [111:0] make_header(int unsigned subchannel, int unsigned qos_class, int unsigned tag,
                                               int unsigned bank, int unsigned row, int unsigned column);
    logic [111:0] header;
    header = '0;
    header[3:0] = 4'(tag);
    header[5:4] = 2'(qos_class);
    header[7] = 1'(subchannel);
    header[12:8] = 5'(bank);
    header[30:13] = 18'(row);
    header[41:31] = 11'(column);
    header[49:42] = 8'(tag ^ 8'h5A);
    header[57:50] = 8'(tag);
    header[72:58] = 15'(tag * 3);
    return header;
  endfunction

  // CROSSPOINT STATE
  int           tag_state [256];
  logic [111:0] tag_header [256];
  int           resend_queue [$];
  int           sent_tags [$];
  logic [111:0] script [$];
  int           script_due [$];
  int           cycle = -1;
  bit           traffic_on = 0;
  bit           request_taken = 0;
  int           responses = 0;
  int           refusals = 0;
  int           grants = 0;
  int           commands = 0;

  // Subchannel 0: one accepted request per class, then three refused ones per
  // class, two copies of owed tags and a stale token.
  initial begin
    foreach (tag_state[t]) tag_state[t] = TAG_IDLE;
    for (int c = 0; c < 4; c++) begin
      script.push_back(make_header(0, c, c, 4 * c, 1, c));
      script_due.push_back(2 * c);
    end
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 4; c++) begin
        script.push_back(make_header(0, c, 4 + 4 * k + c, 4 * c + k + 1, 1, k));
        script_due.push_back(8 + 2 * (4 * k + c));
      end
    end
    script.push_back(make_header(0, 0, 4, 1, 1, 0));
    script_due.push_back(40);
    script.push_back(make_header(0, 1, 9, 6, 1, 1));
    script_due.push_back(42);
    script.push_back(make_header(0, 0, 16, 3, 1, 2) | (112'd1 << 6));
    script_due.push_back(44);
  end

  function automatic bit is_copy(logic [111:0] header);
    return (header[57:50] == 8'd4 || header[57:50] == 8'd9) && tag_state[header[57:50]] == TAG_OWED;
  endfunction

  // PORTS, DRIVEN AT THE FALLING EDGE FOR THE CYCLE THAT ENDS AT THE NEXT RISING EDGE
  always @(negedge ck_mc) begin
    if (traffic_on) begin
      cycle++;

      // responses, grants and commands of this cycle
      if (mesh_rsp_valid) begin
        int tag;
        tag = sent_tags.pop_front();
        responses++;
        if (tag >= 0) begin
          if (mesh_rsp_retry) begin
            tag_state[tag] = TAG_OWED;
            refusals++;
          end else begin
            tag_state[tag] = TAG_ACCEPTED;
          end
        end
      end
      if (mesh_gnt0_valid) begin
        tag_state[mesh_gnt0_tag] = TAG_GRANTED;
        resend_queue.push_back(mesh_gnt0_tag);
        grants++;
      end
      if (mesh_gnt1_valid) begin
        tag_state[mesh_gnt1_tag] = TAG_GRANTED;
        resend_queue.push_back(mesh_gnt1_tag);
        grants++;
      end

      seq1_cmd_ready = next_random(16) != 0;
      if (seq0_cmd_valid && seq0_cmd_ready) begin
        tag_state[seq0_cmd[45:38]] = TAG_IDLE;
        commands++;
      end
      if (seq1_cmd_valid && seq1_cmd_ready) begin
        tag_state[seq1_cmd[45:38]] = TAG_IDLE;
        commands++;
      end

      // sequencer inputs
      seq0_bank_ready = (cycle >= BANKS_READY) ? '1 : '0;
      seq1_evt_valid = next_random(6) == 0;
      seq1_evt_all = next_random(20) == 0;
      seq1_evt_act = next_random(4) != 0;
      seq1_evt_bank = 5'(next_random(32));
      seq1_evt_row = 18'(next_random(2));
      seq1_bank_ready = ~(32'd1 << next_random(64));

      // mesh request, held until taken
      if (request_taken) begin
        mesh_req_valid = 0;
        request_taken = 0;
      end
      if (!mesh_req_valid) begin
        if (resend_queue.size() > 0) begin
          int tag;
          tag = resend_queue.pop_front();
          mesh_req_hdr = tag_header[tag] | (112'd1 << 6);
          mesh_req_valid = 1;
        end else if (script.size() > 0 && cycle >= script_due[0]) begin
          mesh_req_hdr = script.pop_front();
          void'(script_due.pop_front());
          mesh_req_valid = 1;
        end else if (next_random(4) != 0) begin
          int tag;
          tag = 32 + next_random(224);
          if (tag_state[tag] == TAG_IDLE) begin
            int unsigned pick;
            int qos_class;
            pick = next_random(10);
            qos_class = (pick < 6) ? 0 : ((pick < 8) ? 2 : 3);
            mesh_req_hdr = make_header(1, qos_class, tag, next_random(32), next_random(2), next_random(2048));
            mesh_req_valid = 1;
          end
        end
      end
      if (mesh_req_valid && mesh_req_ready) begin
        int tag;
        tag = mesh_req_hdr[57:50];
        if (is_copy(mesh_req_hdr)) begin
          sent_tags.push_back(-1);
        end else begin
          sent_tags.push_back(tag);
          tag_state[tag] = TAG_SENT;
          tag_header[tag] = mesh_req_hdr & ~(112'd1 << 6);
        end
        request_taken = 1;
      end
    end
  end

  // RESETS, CONFIGURATION AND THE END OF THE RUN
  initial begin
    #40;
    mc_rst_n = 1;
    @(posedge hclk);
    hresetn <= 1;
    ahb_write(12'h018, PRIO_VALUE);
    ahb_write(12'h010, RESV0_FIRST);
    ahb_write(12'h014, RESV1_VALUE);

    // traffic starts once the last write has landed in ck_mc
    repeat (80) @(posedge ck_mc);
    traffic_on = 1;
    wait (cycle == CLASS2_RAISE);
    ahb_write(12'h010, RESV0_CLASS2);
    wait (cycle == ALL_RAISE);
    ahb_write(12'h010, RESV0_RAISED);
    wait (cycle == RUN_CYCLES);
    $display("DIRECTED DONE %0d cycles, %0d responses (%0d retry), %0d grants, %0d commands",
             cycle, responses, refusals, grants, commands);
    $finish;
  end

endmodule
