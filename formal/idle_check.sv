module idle_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               seq_cmd_ready,
  input  logic               pick_valid,
  input  logic [5:0]         pick_index,
  input  logic               pick_hit,
  input  logic               fwd_hit,
  input  logic [72:0]        fwd_hdr,
  input  logic [72:0]        read_hdr,
  input  logic [4:0]         pick_bank,
  input  logic [17:0]        pick_row,
  input  logic [1:0]         pick_class,
  input  logic [53:0]        entry_waiting,
  input  logic               fe_idle,
  input  logic               be_idle_s0,
  input  logic               bist_mode,
  input  logic [3:0]         bist_sel,
  input  logic               start,
  input  logic               port_ready,
  input  logic               pipe_busy,
  input  logic [15:0]        collar_fail
);

  logic [1:0]         step = 2'd0;
  logic               rst_n_q;
  logic               rst_n_qq;
  logic               waiting_q;

  logic               ref_entries_waiting;
  logic               mut_entries_waiting;

  logic               ref_seq_cmd_valid;
  logic [71:0]        ref_seq_cmd;
  logic               ref_pick_advance;
  logic               ref_pick_landing;
  logic               ref_free_valid;
  logic [5:0]         ref_free_index;
  logic [1:0]         ref_free_class;
  logic [2:0]         ref_free_group;
  logic               ref_be_idle;
  logic               mut_seq_cmd_valid;
  logic [71:0]        mut_seq_cmd;
  logic               mut_pick_advance;
  logic               mut_pick_landing;
  logic               mut_free_valid;
  logic [5:0]         mut_free_index;
  logic [1:0]         mut_free_class;
  logic [2:0]         mut_free_group;
  logic               mut_be_idle;

  mcs_pkg::bist_bus_t ref_bist_bus;
  logic               ref_idle;
  logic               ref_busy;
  logic               ref_done;
  logic [15:0]        ref_fail;
  logic [15:0]        ref_pass;
  logic [13:0]        ref_cycles;
  logic               ref_refused;
  logic               ref_bist_fail;
  mcs_pkg::bist_bus_t mut_bist_bus;
  logic               mut_idle;
  logic               mut_busy;
  logic               mut_done;
  logic [15:0]        mut_fail;
  logic [15:0]        mut_pass;
  logic [13:0]        mut_cycles;
  logic               mut_refused;
  logic               mut_bist_fail;

  // PORT OF THE BACK END
  // The reference copy takes the connection of the top level. Mutant 17 ties it to 0
  // at the top level, and mutant 98 changes the module itself.
  assign ref_entries_waiting = |entry_waiting;
`ifdef ENTRIES_WAITING_STUCK_AT_0
  assign mut_entries_waiting = 1'b0;
`else
  assign mut_entries_waiting = |entry_waiting;
`endif

  mcs_cmd_out u_ref_cmd_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_cmd_valid   (ref_seq_cmd_valid),
    .seq_cmd_ready   (seq_cmd_ready),
    .seq_cmd         (ref_seq_cmd),
    .pick_valid      (pick_valid),
    .pick_index      (pick_index),
    .pick_hit        (pick_hit),
    .pick_advance    (ref_pick_advance),
    .pick_landing    (ref_pick_landing),
    .fwd_hit         (fwd_hit),
    .fwd_hdr         (fwd_hdr),
    .read_hdr        (read_hdr),
    .pick_bank       (pick_bank),
    .pick_row        (pick_row),
    .pick_class      (pick_class),
    .free_valid      (ref_free_valid),
    .free_index      (ref_free_index),
    .free_class      (ref_free_class),
    .free_group      (ref_free_group),
    .entries_waiting (ref_entries_waiting),
    .be_idle         (ref_be_idle)
  );

  mcs_cmd_out_mutant u_mut_cmd_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_cmd_valid   (mut_seq_cmd_valid),
    .seq_cmd_ready   (seq_cmd_ready),
    .seq_cmd         (mut_seq_cmd),
    .pick_valid      (pick_valid),
    .pick_index      (pick_index),
    .pick_hit        (pick_hit),
    .pick_advance    (mut_pick_advance),
    .pick_landing    (mut_pick_landing),
    .fwd_hit         (fwd_hit),
    .fwd_hdr         (fwd_hdr),
    .read_hdr        (read_hdr),
    .pick_bank       (pick_bank),
    .pick_row        (pick_row),
    .pick_class      (pick_class),
    .free_valid      (mut_free_valid),
    .free_index      (mut_free_index),
    .free_class      (mut_free_class),
    .free_group      (mut_free_group),
    .entries_waiting (mut_entries_waiting),
    .be_idle         (mut_be_idle)
  );

  mcs_mbist_ctrl u_ref_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .mode_synced (),
    .bist_sel    (bist_sel),
    .start       (start),
    .port_ready  (port_ready),
    .pipe_busy   (pipe_busy),
    .fe_idle     (fe_idle),
    .be_idle     ({ref_be_idle, be_idle_s0}),
    .collar_fail (collar_fail),
    .bist_bus    (ref_bist_bus),
    .idle        (ref_idle),
    .busy        (ref_busy),
    .done        (ref_done),
    .fail        (ref_fail),
    .pass        (ref_pass),
    .cycles      (ref_cycles),
    .refused     (ref_refused),
    .bist_fail   (ref_bist_fail)
  );

  mcs_mbist_ctrl u_mut_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .mode_synced (),
    .bist_sel    (bist_sel),
    .start       (start),
    .port_ready  (port_ready),
    .pipe_busy   (pipe_busy),
    .fe_idle     (fe_idle),
    .be_idle     ({mut_be_idle, be_idle_s0}),
    .collar_fail (collar_fail),
    .bist_bus    (mut_bist_bus),
    .idle        (mut_idle),
    .busy        (mut_busy),
    .done        (mut_done),
    .fail        (mut_fail),
    .pass        (mut_pass),
    .cycles      (mut_cycles),
    .refused     (mut_refused),
    .bist_fail   (mut_bist_fail)
  );

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
    rst_n_q <= rst_n;
    rst_n_qq <= rst_n_q;
    waiting_q <= |entry_waiting;
  end

  // START
  // Both copies leave the same power-up state through a reset of at least two cycles.
  always_comb begin
    if (step == 2'd0) begin
      assume (u_ref_cmd_out.seq_cmd_valid == u_mut_cmd_out.seq_cmd_valid);
      assume (u_ref_cmd_out.landing == u_mut_cmd_out.landing);
      assume (u_ref_cmd_out.free_valid == u_mut_cmd_out.free_valid);
      assume (u_ref_cmd_out.cmd_opcode == u_mut_cmd_out.cmd_opcode);
      assume (u_ref_cmd_out.cmd_bank == u_mut_cmd_out.cmd_bank);
      assume (u_ref_cmd_out.cmd_row == u_mut_cmd_out.cmd_row);
      assume (u_ref_cmd_out.cmd_column == u_mut_cmd_out.cmd_column);
      assume (u_ref_cmd_out.cmd_tag == u_mut_cmd_out.cmd_tag);
      assume (u_ref_cmd_out.cmd_hit == u_mut_cmd_out.cmd_hit);
      assume (u_ref_cmd_out.cmd_class == u_mut_cmd_out.cmd_class);
      assume (u_ref_cmd_out.cmd_source == u_mut_cmd_out.cmd_source);
      assume (u_ref_cmd_out.cmd_sideband == u_mut_cmd_out.cmd_sideband);
      assume (u_ref_cmd_out.cmd_index == u_mut_cmd_out.cmd_index);
      assume (u_ref_cmd_out.be_idle == u_mut_cmd_out.be_idle);
      assume (u_ref_mbist.u_mode_sync.sync_stage1 == u_mut_mbist.u_mode_sync.sync_stage1);
      assume (u_ref_mbist.u_mode_sync.sync_stage2 == u_mut_mbist.u_mode_sync.sync_stage2);
      assume (u_ref_mbist.idle == u_mut_mbist.idle);
      assume (u_ref_mbist.busy == u_mut_mbist.busy);
      assume (u_ref_mbist.done == u_mut_mbist.done);
      assume (u_ref_mbist.background == u_mut_mbist.background);
      assume (u_ref_mbist.element == u_mut_mbist.element);
      assume (u_ref_mbist.step == u_mut_mbist.step);
      assume (u_ref_mbist.count == u_mut_mbist.count);
      assume (u_ref_mbist.bist_bus == u_mut_mbist.bist_bus);
      assume (u_ref_mbist.cycles == u_mut_mbist.cycles);
      assume (u_ref_mbist.bist_fail == u_mut_mbist.bist_fail);
    end
    if (step <= 2'd1) begin
      assume (!rst_n);
    end else if (!rst_n_q && rst_n_qq) begin
      assume (!rst_n);
    end
  end

  // ASSUMED GUARANTEE OF THE FRONT END
  // Proved by occupancy_check: the front end is never idle in the cycle after an entry
  // of subchannel 1 waits.
  // The fault case leaves it out, and the proof must then fail.
`ifndef WITHOUT_GUARANTEE
  always_comb begin
    if (step != 2'd0 && waiting_q) begin
      assume (!fe_idle);
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    if (step != 2'd0) begin
      assert (ref_seq_cmd_valid == mut_seq_cmd_valid);
      assert (ref_seq_cmd == mut_seq_cmd);
      assert (ref_pick_advance == mut_pick_advance);
      assert (ref_pick_landing == mut_pick_landing);
      assert (ref_free_valid == mut_free_valid);
      assert (ref_free_index == mut_free_index);
      assert (ref_free_class == mut_free_class);
      assert (ref_free_group == mut_free_group);
      assert (ref_bist_bus == mut_bist_bus);
      assert (ref_idle == mut_idle);
      assert (ref_busy == mut_busy);
      assert (ref_done == mut_done);
      assert (ref_fail == mut_fail);
      assert (ref_pass == mut_pass);
      assert (ref_cycles == mut_cycles);
      assert (ref_refused == mut_refused);
      assert (ref_bist_fail == mut_bist_fail);
    end
  end

endmodule
