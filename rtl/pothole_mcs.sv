// Retry-token request scheduler of one DDR5 channel.
module pothole_mcs #(
  parameter int QUEUE_DEPTH = 54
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

  // NETS
  logic               rst_n;              // ck_mc reset of every unit
  logic               cfg_valid;
  logic [55:0]        cfg_resv;
  logic [15:0]        cfg_prio;
  logic [7:0]         cfg_shift;
  mcs_pkg::bist_bus_t bist_bus;
  logic [55:0]        ahb_resv;           // hclk copies in the register file
  logic [15:0]        ahb_prio;
  logic [7:0]         ahb_shift;
  logic               ahb_cfg_write;
  logic               ahb_bist_start;
  logic               cfg_busy;
  mcs_pkg::status_t   status_h;           // status in hclk, errors as one-cycle events
  mcs_pkg::status_t   status;             // status in ck_mc, errors as one-cycle events
  logic               bist_start;
  logic               bist_refused;
  logic               block_idle;
  logic               bist_busy;
  logic [15:0]        bist_fail_vector;
  logic [15:0]        bist_pass_vector;
  logic [13:0]        bist_cycles;
  logic                 fe_idle;
  logic                 bist_mode_synced;
  logic [1:0]           err_stale;
  logic [1:0]           err_overflow;
  logic [31:0]          accept_count;
  logic [31:0]          retry_count;
  logic [7:0]           bist_fail_rl;
  logic                 req_valid;
  logic [1:0]           req_class;
  logic                 req_token;
  logic                 req_subch;
  logic [7:0]           req_tag;
  logic                 req_accept;
  logic [1:0]           alloc_valid;
  logic                 pipe_busy;
  logic [1:0]           release_valid;
  logic [1:0][1:0]      release_class;
  logic [1:0][3:0]      head_valid;
  logic [1:0][3:0][7:0] head_tag;
  logic [1:0][3:0][7:0] head_wait;
  logic [1:0][3:0]      push_valid;
  logic [1:0][3:0]      request_here;
  logic [15:0]          push_entry;
  logic [1:0][3:0]      eligible;
  logic [1:0][3:0]      grant;
  logic [1:0][7:0]      grant_tag;
  logic [7:0]           stamp;
  logic                 stamp_tick;
  logic [1:0]                    wr_valid;
  logic [1:0][5:0]               wr_index;
  logic [1:0]                    wr_class;
  logic [4:0]                    wr_bank;
  logic [17:0]                   wr_row;
  logic [72:0]                   wr_hdr;
  logic [1:0]                    free_valid;
  logic [1:0][5:0]               free_index;
  logic [1:0][1:0]               free_class;
  logic [1:0][2:0]               wbuf_count;
  logic [1:0]                    be_idle;
  logic [1:0][3:0]               bist_fail_hs;
  logic [QUEUE_DEPTH-1:0]        entry_waiting_s0;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_bank_s0;
  logic [QUEUE_DEPTH-1:0][17:0]  entry_row_s0;
  logic [QUEUE_DEPTH-1:0][1:0]   entry_class_s0;
  logic [QUEUE_DEPTH-1:0][6:0]   entry_age_s0;
  logic [QUEUE_DEPTH-1:0]        entry_urgent_s0;
  logic [QUEUE_DEPTH-1:0]        entry_hit_s0;
  logic [QUEUE_DEPTH-1:0]        hit_update_s0;
  logic [QUEUE_DEPTH-1:0]        hit_value_s0;
  logic                          wr_hit_s0;
  logic                          pick_valid_s0;
  logic [5:0]                    pick_index_s0;
  logic                          pick_hit_s0;
  logic                          pick_advance_s0;
  logic                          pick_landing_s0;
  logic [4:0]                    pick_bank_s0;
  logic [17:0]                   pick_row_s0;
  logic [1:0]                    pick_class_s0;
  logic                          fwd_hit_s0;
  logic [72:0]                   fwd_hdr_s0;
  logic [72:0]                   read_hdr_s0;
  logic [2:0]                    free_group_s0;
  logic [QUEUE_DEPTH-1:0]        entry_waiting_s1;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_bank_s1;
  logic [QUEUE_DEPTH-1:0][17:0]  entry_row_s1;
  logic [QUEUE_DEPTH-1:0][1:0]   entry_class_s1;
  logic [QUEUE_DEPTH-1:0][6:0]   entry_age_s1;
  logic [QUEUE_DEPTH-1:0]        entry_urgent_s1;
  logic [QUEUE_DEPTH-1:0]        entry_hit_s1;
  logic [QUEUE_DEPTH-1:0]        hit_update_s1;
  logic [QUEUE_DEPTH-1:0]        hit_value_s1;
  logic                          wr_hit_s1;
  logic                          pick_valid_s1;
  logic [5:0]                    pick_index_s1;
  logic                          pick_hit_s1;
  logic                          pick_advance_s1;
  logic                          pick_landing_s1;
  logic [4:0]                    pick_bank_s1;
  logic [17:0]                   pick_row_s1;
  logic [1:0]                    pick_class_s1;
  logic                          fwd_hit_s1;
  logic [72:0]                   fwd_hdr_s1;
  logic [72:0]                   read_hdr_s1;
  logic [2:0]                    free_group_s1;

  // CLOCKS, RESETS, CONFIGURATION AND TEST

  mcs_reset_sync u_reset_sync (
    .clk       (ck_mc),
    .rst_in_n  (mc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  mcs_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .resv          (ahb_resv),
    .prio          (ahb_prio),
    .shift         (ahb_shift),
    .cfg_write     (ahb_cfg_write),
    .bist_start    (ahb_bist_start),
    .cfg_busy      (cfg_busy),
    .status        (status_h)
  );

  mcs_cfg_cdc u_cfg_cdc (
    .scan_en      (scan_en),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .resv_h       (ahb_resv),
    .prio_h       (ahb_prio),
    .shift_h      (ahb_shift),
    .cfg_write_h  (ahb_cfg_write),
    .bist_start_h (ahb_bist_start),
    .cfg_busy_h   (cfg_busy),
    .status_h     (status_h),
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_resv     (cfg_resv),
    .cfg_prio     (cfg_prio),
    .cfg_shift    (cfg_shift),
    .bist_start   (bist_start),
    .status       (status)
  );

  mcs_mbist_ctrl u_mbist_ctrl (
    .clk         (ck_mc),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .mode_synced (bist_mode_synced),
    .bist_sel    (bist_sel),
    .start       (bist_start),
    .port_ready  (mesh_req_ready),
    .pipe_busy   (pipe_busy),
    .fe_idle     (fe_idle),
    .be_idle     (be_idle),
    .collar_fail ({bist_fail_hs[1], bist_fail_hs[0], bist_fail_rl}),
    .bist_bus    (bist_bus),
    .idle        (block_idle),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail_vector),
    .pass        (bist_pass_vector),
    .cycles      (bist_cycles),
    .refused     (bist_refused),
    .bist_fail   (bist_fail)
  );

  // STATUS TOWARD HCLK
  assign status.idle         = block_idle;
  assign status.bist_busy    = bist_busy;
  assign status.bist_done    = bist_done;
  assign status.bist_fail    = bist_fail_vector;
  assign status.bist_pass    = bist_pass_vector;
  assign status.bist_cycles  = bist_cycles;
  assign status.accept_count = accept_count;
  assign status.retry_count  = retry_count;
  assign status.errors       = {bist_refused, err_overflow[1], err_overflow[0], err_stale[1], err_stale[0]};

  // FRONT END (CENTRE)

  // INGRESS
  mcs_ingress u_ingress (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_hdr   (mesh_req_hdr),
    .cfg_valid      (cfg_valid),
    .bist_mode_synced (bist_mode_synced),
    .bist_busy      (bist_busy),
    .wbuf_count     (wbuf_count),
    .req_valid      (req_valid),
    .req_class      (req_class),
    .req_token      (req_token),
    .req_subch      (req_subch),
    .req_tag        (req_tag),
    .req_accept     (req_accept),
    .alloc_valid    (alloc_valid),
    .wr_valid       (wr_valid),
    .wr_class       (wr_class),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .wr_hdr         (wr_hdr),
    .pipe_busy      (pipe_busy)
  );

  // ADMISSION
  mcs_admit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_admit (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .cfg_resv       (cfg_resv),
    .req_valid      (req_valid),
    .req_class      (req_class),
    .req_token      (req_token),
    .req_subch      (req_subch),
    .req_tag        (req_tag),
    .req_accept     (req_accept),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_retry (mesh_rsp_retry),
    .mesh_rsp_tag   (mesh_rsp_tag),
    .release_valid  (release_valid),
    .release_class  (release_class),
    .head_valid     (head_valid),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .eligible       (eligible),
    .grant          (grant),
    .grant_tag      (grant_tag),
    .mesh_req_ready (mesh_req_ready),
    .stamp          (stamp),
    .stamp_tick     (stamp_tick),
    .pipe_busy      (pipe_busy),
    .fe_idle        (fe_idle),
    .err_stale      (err_stale),
    .err_overflow   (err_overflow),
    .accept_count   (accept_count),
    .retry_count    (retry_count)
  );

  // FREE LISTS
  mcs_free_list #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_free_list_s0 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid[0]),
    .wr_index      (wr_index[0]),
    .free_valid    (free_valid[0]),
    .free_index    (free_index[0]),
    .free_class    (free_class[0]),
    .release_valid (release_valid[0]),
    .release_class (release_class[0])
  );

  mcs_free_list #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_free_list_s1 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid[1]),
    .wr_index      (wr_index[1]),
    .free_valid    (free_valid[1]),
    .free_index    (free_index[1]),
    .free_class    (free_class[1]),
    .release_valid (release_valid[1]),
    .release_class (release_class[1])
  );

  // RETRY LISTS
  // Each list's clock gate opens for a request of its subchannel and class in
  // T1, taken from the port register ahead of the admission decision.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        request_here[s][c] = req_valid && (req_subch == 1'(s)) && (req_class == 2'(c));
      end
    end
  end

  mcs_retry_list u_retry_list_s0c0 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[0][0]),
    .push_valid   (push_valid[0][0]),
    .push_entry   (push_entry),
    .pop          (grant[0][0]),
    .head_valid   (head_valid[0][0]),
    .head_tag     (head_tag[0][0]),
    .head_wait    (head_wait[0][0]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[0])
  );

  mcs_retry_list u_retry_list_s0c1 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[0][1]),
    .push_valid   (push_valid[0][1]),
    .push_entry   (push_entry),
    .pop          (grant[0][1]),
    .head_valid   (head_valid[0][1]),
    .head_tag     (head_tag[0][1]),
    .head_wait    (head_wait[0][1]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[1])
  );

  mcs_retry_list u_retry_list_s0c2 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[0][2]),
    .push_valid   (push_valid[0][2]),
    .push_entry   (push_entry),
    .pop          (grant[0][2]),
    .head_valid   (head_valid[0][2]),
    .head_tag     (head_tag[0][2]),
    .head_wait    (head_wait[0][2]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[2])
  );

  mcs_retry_list u_retry_list_s0c3 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[0][3]),
    .push_valid   (push_valid[0][3]),
    .push_entry   (push_entry),
    .pop          (grant[0][3]),
    .head_valid   (head_valid[0][3]),
    .head_tag     (head_tag[0][3]),
    .head_wait    (head_wait[0][3]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[3])
  );

  mcs_retry_list u_retry_list_s1c0 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[1][0]),
    .push_valid   (push_valid[1][0]),
    .push_entry   (push_entry),
    .pop          (grant[1][0]),
    .head_valid   (head_valid[1][0]),
    .head_tag     (head_tag[1][0]),
    .head_wait    (head_wait[1][0]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[4])
  );

  mcs_retry_list u_retry_list_s1c1 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[1][1]),
    .push_valid   (push_valid[1][1]),
    .push_entry   (push_entry),
    .pop          (grant[1][1]),
    .head_valid   (head_valid[1][1]),
    .head_tag     (head_tag[1][1]),
    .head_wait    (head_wait[1][1]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[5])
  );

  mcs_retry_list u_retry_list_s1c2 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[1][2]),
    .push_valid   (push_valid[1][2]),
    .push_entry   (push_entry),
    .pop          (grant[1][2]),
    .head_valid   (head_valid[1][2]),
    .head_tag     (head_tag[1][2]),
    .head_wait    (head_wait[1][2]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[6])
  );

  mcs_retry_list u_retry_list_s1c3 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here[1][3]),
    .push_valid   (push_valid[1][3]),
    .push_entry   (push_entry),
    .pop          (grant[1][3]),
    .head_valid   (head_valid[1][3]),
    .head_tag     (head_tag[1][3]),
    .head_wait    (head_wait[1][3]),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_rl[7])
  );

  // GRANT ARBITERS
  mcs_grant u_grant_s0 (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .stamp_tick     (stamp_tick),
    .head_valid     (head_valid[0]),
    .eligible       (eligible[0]),
    .head_tag       (head_tag[0]),
    .head_wait      (head_wait[0]),
    .grant          (grant[0]),
    .grant_tag      (grant_tag[0]),
    .mesh_gnt_valid (mesh_gnt0_valid),
    .mesh_gnt_tag   (mesh_gnt0_tag),
    .mesh_gnt_class (mesh_gnt0_class)
  );

  mcs_grant u_grant_s1 (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .stamp_tick     (stamp_tick),
    .head_valid     (head_valid[1]),
    .eligible       (eligible[1]),
    .head_tag       (head_tag[1]),
    .head_wait      (head_wait[1]),
    .grant          (grant[1]),
    .grant_tag      (grant_tag[1]),
    .mesh_gnt_valid (mesh_gnt1_valid),
    .mesh_gnt_tag   (mesh_gnt1_tag),
    .mesh_gnt_class (mesh_gnt1_class)
  );

  // BACK ENDS (WEST AND EAST HALVES)

  // SUBCHANNEL 0 BACK END

  mcs_entry_array #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_entry_array_s0 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid[0]),
    .wr_index      (wr_index[0]),
    .wr_class      (wr_class),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_hit        (wr_hit_s0),
    .hit_update    (hit_update_s0),
    .hit_value     (hit_value_s0),
    .pick_valid    (pick_valid_s0),
    .pick_index    (pick_index_s0),
    .pick_bank     (pick_bank_s0),
    .pick_row      (pick_row_s0),
    .pick_class    (pick_class_s0),
    .entry_waiting (entry_waiting_s0),
    .entry_bank    (entry_bank_s0),
    .entry_row     (entry_row_s0),
    .entry_class   (entry_class_s0),
    .entry_age     (entry_age_s0),
    .entry_urgent  (entry_urgent_s0),
    .entry_hit     (entry_hit_s0)
  );

  mcs_rowhit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_rowhit_s0 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seq_evt_valid (seq0_evt_valid),
    .seq_evt_act   (seq0_evt_act),
    .seq_evt_all   (seq0_evt_all),
    .seq_evt_bank  (seq0_evt_bank),
    .seq_evt_row   (seq0_evt_row),
    .entry_bank    (entry_bank_s0),
    .entry_row     (entry_row_s0),
    .hit_update    (hit_update_s0),
    .hit_value     (hit_value_s0),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_hit        (wr_hit_s0)
  );

  mcs_picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker_s0 (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .seq_bank_ready (seq0_bank_ready),
    .wr_valid       (wr_valid[0]),
    .wr_index       (wr_index[0]),
    .wr_bank        (wr_bank),
    .entry_waiting  (entry_waiting_s0),
    .entry_bank     (entry_bank_s0),
    .entry_class    (entry_class_s0),
    .entry_age      (entry_age_s0),
    .entry_urgent   (entry_urgent_s0),
    .entry_hit      (entry_hit_s0),
    .pick_advance   (pick_advance_s0),
    .release_valid  (free_valid[0]),
    .release_group  (free_group_s0),
    .pick_valid     (pick_valid_s0),
    .pick_index     (pick_index_s0),
    .pick_hit       (pick_hit_s0)
  );

  mcs_header_store u_header_store_s0 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_hs[0]),
    .wr_valid     (wr_valid[0]),
    .wr_index     (wr_index[0]),
    .wr_hdr       (wr_hdr),
    .pick_valid   (pick_valid_s0),
    .pick_index   (pick_index_s0),
    .pick_landing (pick_landing_s0),
    .fwd_hit      (fwd_hit_s0),
    .fwd_hdr      (fwd_hdr_s0),
    .read_hdr     (read_hdr_s0),
    .wbuf_count   (wbuf_count[0])
  );

  mcs_cmd_out u_cmd_out_s0 (
    .clk             (ck_mc),
    .rst_n           (rst_n),
    .seq_cmd_valid   (seq0_cmd_valid),
    .seq_cmd_ready   (seq0_cmd_ready),
    .seq_cmd         (seq0_cmd),
    .pick_valid      (pick_valid_s0),
    .pick_index      (pick_index_s0),
    .pick_hit        (pick_hit_s0),
    .pick_advance    (pick_advance_s0),
    .pick_landing    (pick_landing_s0),
    .fwd_hit         (fwd_hit_s0),
    .fwd_hdr         (fwd_hdr_s0),
    .read_hdr        (read_hdr_s0),
    .pick_bank       (pick_bank_s0),
    .pick_row        (pick_row_s0),
    .pick_class      (pick_class_s0),
    .free_valid      (free_valid[0]),
    .free_index      (free_index[0]),
    .free_class      (free_class[0]),
    .free_group      (free_group_s0),
    .entries_waiting (|entry_waiting_s0),
    .be_idle         (be_idle[0])
  );

  // SUBCHANNEL 1 BACK END

  mcs_entry_array #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_entry_array_s1 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid[1]),
    .wr_index      (wr_index[1]),
    .wr_class      (wr_class),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_hit        (wr_hit_s1),
    .hit_update    (hit_update_s1),
    .hit_value     (hit_value_s1),
    .pick_valid    (pick_valid_s1),
    .pick_index    (pick_index_s1),
    .pick_bank     (pick_bank_s1),
    .pick_row      (pick_row_s1),
    .pick_class    (pick_class_s1),
    .entry_waiting (entry_waiting_s1),
    .entry_bank    (entry_bank_s1),
    .entry_row     (entry_row_s1),
    .entry_class   (entry_class_s1),
    .entry_age     (entry_age_s1),
    .entry_urgent  (entry_urgent_s1),
    .entry_hit     (entry_hit_s1)
  );

  mcs_rowhit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_rowhit_s1 (
    .clk           (ck_mc),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seq_evt_valid (seq1_evt_valid),
    .seq_evt_act   (seq1_evt_act),
    .seq_evt_all   (seq1_evt_all),
    .seq_evt_bank  (seq1_evt_bank),
    .seq_evt_row   (seq1_evt_row),
    .entry_bank    (entry_bank_s1),
    .entry_row     (entry_row_s1),
    .hit_update    (hit_update_s1),
    .hit_value     (hit_value_s1),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_hit        (wr_hit_s1)
  );

  mcs_picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker_s1 (
    .clk            (ck_mc),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .seq_bank_ready (seq1_bank_ready),
    .wr_valid       (wr_valid[1]),
    .wr_index       (wr_index[1]),
    .wr_bank        (wr_bank),
    .entry_waiting  (entry_waiting_s1),
    .entry_bank     (entry_bank_s1),
    .entry_class    (entry_class_s1),
    .entry_age      (entry_age_s1),
    .entry_urgent   (entry_urgent_s1),
    .entry_hit      (entry_hit_s1),
    .pick_advance   (pick_advance_s1),
    .release_valid  (free_valid[1]),
    .release_group  (free_group_s1),
    .pick_valid     (pick_valid_s1),
    .pick_index     (pick_index_s1),
    .pick_hit       (pick_hit_s1)
  );

  mcs_header_store u_header_store_s1 (
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail_hs[1]),
    .wr_valid     (wr_valid[1]),
    .wr_index     (wr_index[1]),
    .wr_hdr       (wr_hdr),
    .pick_valid   (pick_valid_s1),
    .pick_index   (pick_index_s1),
    .pick_landing (pick_landing_s1),
    .fwd_hit      (fwd_hit_s1),
    .fwd_hdr      (fwd_hdr_s1),
    .read_hdr     (read_hdr_s1),
    .wbuf_count   (wbuf_count[1])
  );

  mcs_cmd_out u_cmd_out_s1 (
    .clk             (ck_mc),
    .rst_n           (rst_n),
    .seq_cmd_valid   (seq1_cmd_valid),
    .seq_cmd_ready   (seq1_cmd_ready),
    .seq_cmd         (seq1_cmd),
    .pick_valid      (pick_valid_s1),
    .pick_index      (pick_index_s1),
    .pick_hit        (pick_hit_s1),
    .pick_advance    (pick_advance_s1),
    .pick_landing    (pick_landing_s1),
    .fwd_hit         (fwd_hit_s1),
    .fwd_hdr         (fwd_hdr_s1),
    .read_hdr        (read_hdr_s1),
    .pick_bank       (pick_bank_s1),
    .pick_row        (pick_row_s1),
    .pick_class      (pick_class_s1),
    .free_valid      (free_valid[1]),
    .free_index      (free_index[1]),
    .free_class      (free_class[1]),
    .free_group      (free_group_s1),
    .entries_waiting (|entry_waiting_s1),
    .be_idle         (be_idle[1])
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL only holds the outputs low.
  assign scan_out = '0;

endmodule
