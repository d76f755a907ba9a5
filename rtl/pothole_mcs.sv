// Retry-token request scheduler of one DDR5 channel.
module pothole_mcs #(
  parameter int QUEUE_DEPTH = 64
) (
  // MESH CROSSPOINT (NORTH)
  input  logic         ck_mc,
  input  logic         mc_rst_n,
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [111:0] mesh_req_hdr,
  output logic         mesh_rsp_valid,
  output logic         mesh_rsp_retry,
  output logic [7:0]   mesh_rsp_tag,
  output logic         mesh_gnt0_valid,
  output logic [7:0]   mesh_gnt0_tag,
  output logic [1:0]   mesh_gnt0_class,
  output logic         mesh_gnt1_valid,
  output logic [7:0]   mesh_gnt1_tag,
  output logic [1:0]   mesh_gnt1_class,

  // SEQUENCER, SUBCHANNEL 0 (SOUTH)
  output logic         seq0_cmd_valid,
  input  logic         seq0_cmd_ready,
  output logic [71:0]  seq0_cmd,
  input  logic [31:0]  seq0_bank_ready,
  input  logic         seq0_evt_valid,
  input  logic         seq0_evt_act,
  input  logic         seq0_evt_all,
  input  logic [4:0]   seq0_evt_bank,
  input  logic [17:0]  seq0_evt_row,

  // SEQUENCER, SUBCHANNEL 1 (SOUTH)
  output logic         seq1_cmd_valid,
  input  logic         seq1_cmd_ready,
  output logic [71:0]  seq1_cmd,
  input  logic [31:0]  seq1_bank_ready,
  input  logic         seq1_evt_valid,
  input  logic         seq1_evt_act,
  input  logic         seq1_evt_all,
  input  logic [4:0]   seq1_evt_bank,
  input  logic [17:0]  seq1_evt_row,

  // AHB-LITE (WEST)
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST (WEST)
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [3:0]   bist_sel,
  output logic         bist_done,
  output logic         bist_fail
);

endmodule
