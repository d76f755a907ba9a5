// Port trace of the ck_mc side of pothole_mcs, one line per rising edge, for the reference model.
module port_trace (
  input logic         ck_mc,
  input logic         mc_rst_n,
  input logic         rst_n,
  input logic         cfg_valid,
  input logic [55:0]  cfg_resv,
  input logic [15:0]  cfg_prio,
  input logic [7:0]   cfg_shift,
  input logic         bist_mode,
  input logic         mesh_req_valid,
  input logic         mesh_req_ready,
  input logic [111:0] mesh_req_hdr,
  input logic         mesh_rsp_valid,
  input logic         mesh_rsp_retry,
  input logic [7:0]   mesh_rsp_tag,
  input logic         mesh_gnt0_valid,
  input logic [7:0]   mesh_gnt0_tag,
  input logic [1:0]   mesh_gnt0_class,
  input logic         mesh_gnt1_valid,
  input logic [7:0]   mesh_gnt1_tag,
  input logic [1:0]   mesh_gnt1_class,
  input logic         seq0_cmd_valid,
  input logic         seq0_cmd_ready,
  input logic [71:0]  seq0_cmd,
  input logic [31:0]  seq0_bank_ready,
  input logic         seq0_evt_valid,
  input logic         seq0_evt_act,
  input logic         seq0_evt_all,
  input logic [4:0]   seq0_evt_bank,
  input logic [17:0]  seq0_evt_row,
  input logic         seq1_cmd_valid,
  input logic         seq1_cmd_ready,
  input logic [71:0]  seq1_cmd,
  input logic [31:0]  seq1_bank_ready,
  input logic         seq1_evt_valid,
  input logic         seq1_evt_act,
  input logic         seq1_evt_all,
  input logic [4:0]   seq1_evt_bank,
  input logic [17:0]  seq1_evt_row
);

  int    trace_file;
  string trace_name;
  int    edge_count;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_name)) trace_name = "port_trace.txt";
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) $fatal(1, "port trace: cannot open %s", trace_name);
    $fwrite(trace_file, "# edge pin_rst rst cfg resv prio shift bist req_valid req_ready hdr rsp_valid rsp_retry rsp_tag");
    $fwrite(trace_file, " gnt0 gnt0_tag gnt0_class gnt1 gnt1_tag gnt1_class");
    for (int s = 0; s < 2; s++) begin
      $fwrite(trace_file, " cmd%0d_valid cmd%0d_ready cmd%0d bank_ready%0d evt%0d act%0d all%0d evt_bank%0d evt_row%0d",
              s, s, s, s, s, s, s, s, s);
    end
    $fwrite(trace_file, "\n");
    edge_count = 0;
  end

  // Values are sampled at the edge that ends the cycle, before the registers move.
  always @(posedge ck_mc) begin
    $fwrite(trace_file, "%0d %b %b %b %h %h %h %b %b %b %h %b %b %h %b %h %h %b %h %h",
            edge_count, mc_rst_n, rst_n, cfg_valid, cfg_resv, cfg_prio, cfg_shift, bist_mode,
            mesh_req_valid, mesh_req_ready, mesh_req_hdr[72:0], mesh_rsp_valid, mesh_rsp_retry, mesh_rsp_tag,
            mesh_gnt0_valid, mesh_gnt0_tag, mesh_gnt0_class, mesh_gnt1_valid, mesh_gnt1_tag, mesh_gnt1_class);
    $fwrite(trace_file, " %b %b %h %h %b %b %b %h %h", seq0_cmd_valid, seq0_cmd_ready, seq0_cmd, seq0_bank_ready,
            seq0_evt_valid, seq0_evt_act, seq0_evt_all, seq0_evt_bank, seq0_evt_row);
    $fwrite(trace_file, " %b %b %h %h %b %b %b %h %h\n", seq1_cmd_valid, seq1_cmd_ready, seq1_cmd, seq1_bank_ready,
            seq1_evt_valid, seq1_evt_act, seq1_evt_all, seq1_evt_bank, seq1_evt_row);
    edge_count++;
  end

  final $fclose(trace_file);

endmodule

bind pothole_mcs port_trace u_port_trace (.*);
