// The fault case reads a mutant copy of admission.
`ifndef ADMIT
`define ADMIT mcs_admit
`endif

module occupancy_check #(
  parameter int QUEUE_DEPTH = 54
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // MESH, CONFIGURATION AND TEST PINS
  input  logic                  mesh_req_valid,
  input  logic [111:0]          mesh_req_hdr,
  input  logic                  cfg_valid,
  input  logic [55:0]           cfg_resv,
  input  logic [15:0]           cfg_prio,
  input  logic [7:0]            cfg_shift,
  input  logic                  bist_mode,

  // UNITS OUTSIDE THE SCOPE
  input  logic                  bist_busy,
  input  logic [1:0][2:0]       wbuf_count,
  input  logic [1:0][3:0]       head_valid,
  input  logic [3:0][7:0]       head_tag_s1,
  input  logic [3:0][7:0]       head_wait_s1,
  input  logic [3:0]            grant_s0,
  input  logic [7:0]            grant_tag_s0,
  input  logic                  release_valid_s0,
  input  logic [1:0]            release_class_s0,
  input  logic [QUEUE_DEPTH-1:0] hit_update_s1,
  input  logic [QUEUE_DEPTH-1:0] hit_value_s1,
  input  logic                  wr_hit_s1,
  input  logic                  fwd_hit_s1,
  input  logic [72:0]           fwd_hdr_s1,
  input  logic [72:0]           read_hdr_s1,

  // SEQUENCER, SUBCHANNEL 1
  input  logic                  seq1_cmd_ready,
  input  logic [31:0]           seq1_bank_ready
);

  // NETS
  logic                          req_valid;
  logic [1:0]                    req_class;
  logic                          req_token;
  logic                          req_subch;
  logic [7:0]                    req_tag;
  logic                          req_accept;
  logic                          mesh_req_ready;
  logic [1:0]                    alloc_valid;
  logic [1:0]                    wr_valid;
  logic [1:0]                    wr_class;
  logic [4:0]                    wr_bank;
  logic [17:0]                   wr_row;
  logic [72:0]                   wr_hdr;
  logic                          pipe_busy;
  logic                          fe_idle;
  logic [1:0]                    release_valid;
  logic [1:0][1:0]               release_class;
  logic [1:0][3:0]               eligible;
  logic [1:0][3:0]               grant;
  logic [1:0][7:0]               grant_tag;
  logic [7:0]                    stamp;
  logic                          stamp_tick;
  logic [5:0]                    wr_index_s1;
  logic                          free_valid_s1;
  logic [5:0]                    free_index_s1;
  logic [1:0]                    free_class_s1;
  logic [2:0]                    free_group_s1;
  logic [QUEUE_DEPTH-1:0]        entry_waiting_s1;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_bank_s1;
  logic [QUEUE_DEPTH-1:0][17:0]  entry_row_s1;
  logic [QUEUE_DEPTH-1:0][1:0]   entry_class_s1;
  logic [QUEUE_DEPTH-1:0][6:0]   entry_age_s1;
  logic [QUEUE_DEPTH-1:0]        entry_urgent_s1;
  logic [QUEUE_DEPTH-1:0]        entry_hit_s1;
  logic                          pick_valid_s1;
  logic [5:0]                    pick_index_s1;
  logic                          pick_hit_s1;
  logic                          pick_advance_s1;
  logic                          pick_landing_s1;
  logic [4:0]                    pick_bank_s1;
  logic [17:0]                   pick_row_s1;
  logic [1:0]                    pick_class_s1;
  logic                          seq1_cmd_valid;
  logic [71:0]                   seq1_cmd;
  logic                          be_idle_s1;

  // FRONT END
  mcs_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_hdr   (mesh_req_hdr),
    .cfg_valid      (cfg_valid),
    .bist_mode_synced (bist_mode),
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

  `ADMIT #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_admit (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_resv       (cfg_resv),
    .req_valid      (req_valid),
    .req_class      (req_class),
    .req_token      (req_token),
    .req_subch      (req_subch),
    .req_tag        (req_tag),
    .req_accept     (req_accept),
    .mesh_rsp_valid (),
    .mesh_rsp_retry (),
    .mesh_rsp_tag   (),
    .release_valid  (release_valid),
    .release_class  (release_class),
    .head_valid     (head_valid),
    .push_valid     (),
    .push_entry     (),
    .eligible       (eligible),
    .grant          (grant),
    .grant_tag      (grant_tag),
    .mesh_req_ready (mesh_req_ready),
    .stamp          (stamp),
    .stamp_tick     (stamp_tick),
    .pipe_busy      (pipe_busy),
    .fe_idle        (fe_idle),
    .err_stale      (),
    .err_overflow   (),
    .accept_count   (),
    .retry_count    ()
  );

  assign grant[0] = grant_s0;
  assign grant_tag[0] = grant_tag_s0;
  assign release_valid[0] = release_valid_s0;
  assign release_class[0] = release_class_s0;

  mcs_grant u_grant_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .stamp_tick     (stamp_tick),
    .head_valid     (head_valid[1]),
    .eligible       (eligible[1]),
    .head_tag       (head_tag_s1),
    .head_wait      (head_wait_s1),
    .grant          (grant[1]),
    .grant_tag      (grant_tag[1]),
    .mesh_gnt_valid (),
    .mesh_gnt_tag   (),
    .mesh_gnt_class ()
  );

  mcs_free_list #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_free_list_s1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid[1]),
    .wr_index      (wr_index_s1),
    .free_valid    (free_valid_s1),
    .free_index    (free_index_s1),
    .free_class    (free_class_s1),
    .release_valid (release_valid[1]),
    .release_class (release_class[1])
  );

  // BACK END OF SUBCHANNEL 1
  // scan_en is 0 in the func and mbist modes.
  mcs_entry_array #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_entry_array_s1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid[1]),
    .wr_index      (wr_index_s1),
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

  mcs_picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_prio       (cfg_prio),
    .cfg_shift      (cfg_shift),
    .seq_bank_ready (seq1_bank_ready),
    .wr_valid       (wr_valid[1]),
    .wr_index       (wr_index_s1),
    .wr_bank        (wr_bank),
    .entry_waiting  (entry_waiting_s1),
    .entry_bank     (entry_bank_s1),
    .entry_class    (entry_class_s1),
    .entry_age      (entry_age_s1),
    .entry_urgent   (entry_urgent_s1),
    .entry_hit      (entry_hit_s1),
    .pick_advance   (pick_advance_s1),
    .release_valid  (free_valid_s1),
    .release_group  (free_group_s1),
    .pick_valid     (pick_valid_s1),
    .pick_index     (pick_index_s1),
    .pick_hit       (pick_hit_s1)
  );

  mcs_cmd_out u_cmd_out_s1 (
    .clk             (clk),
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
    .free_valid      (free_valid_s1),
    .free_index      (free_index_s1),
    .free_class      (free_class_s1),
    .free_group      (free_group_s1),
    .entries_waiting (|entry_waiting_s1),
    .be_idle         (be_idle_s1)
  );

  // RESET
  // Every reset is held for at least two cycles, the first from power-up.
  logic [1:0] step = 2'd0;
  logic       rst_n_q;
  logic       rst_n_qq;
  logic       waiting_q;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
    rst_n_q <= rst_n;
    rst_n_qq <= rst_n_q;
    waiting_q <= |entry_waiting_s1;
  end

  always_comb begin
    if (step <= 2'd1) begin
      assume (!rst_n);
    end else if (!rst_n_q && rst_n_qq) begin
      assume (!rst_n);
    end
  end

  // GUARANTEE
  // The front end is not idle in the cycle after an entry of subchannel 1 waits.
`ifdef PROVE_GUARANTEE
  always_comb begin
    if (step != 2'd0 && waiting_q) begin
      assert (!fe_idle);
    end
  end
`endif

`ifndef GUARANTEE_ONLY
  // PLACE OF EVERY ENTRY
  // Each index below the queue depth is in exactly one place: the free vector, T3,
  // waiting or picked in P2, P3, the port register, F+1 or F+2.
  logic        landing;
  logic [5:0]  cmd_index;
  logic [1:0]  cmd_class;
  logic        release_s1;
  logic [5:0]  release_index;
  logic [63:0] free_vector;
  logic [63:0] ready_early;
  logic [2:0]  pick_group;
  logic [7:0]  group_hold;
  logic [1:0]  stage2_class;

  assign landing       = u_cmd_out_s1.landing;
  assign cmd_index     = u_cmd_out_s1.cmd_index;
  assign cmd_class     = u_cmd_out_s1.cmd_class;
  assign release_s1    = release_valid[1];
  assign release_index = u_free_list_s1.release_index;
  assign free_vector   = u_free_list_s1.free_vector;
  assign ready_early   = u_picker_s1.ready_early;
  assign pick_group    = u_picker_s1.pick_group;
  assign group_hold    = u_picker_s1.group_hold;
  assign stage2_class  = u_ingress.stage2_hdr[mcs_pkg::HDR_CLASS_LSB +: 2];

  function automatic logic at(logic valid, logic [5:0] index, int i);
    return valid && index == 6'(i);
  endfunction

  logic [QUEUE_DEPTH-1:0][2:0] places;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      places[i] = 3'(free_vector[i])
                + 3'(at(wr_valid[1], wr_index_s1, i))
                + 3'(entry_waiting_s1[i] || at(pick_valid_s1, pick_index_s1, i))
                + 3'(at(landing, pick_index_s1, i))
                + 3'(at(seq1_cmd_valid, cmd_index, i))
                + 3'(at(free_valid_s1, cmd_index, i))
                + 3'(at(release_s1, release_index, i));
    end
  end

  logic places_ok;
  logic entry_places_ok;

  always_comb begin
    places_ok = 1'b1;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      places_ok &= places[i] == 3'd1;
    end
    for (int i = QUEUE_DEPTH; i < 64; i++) begin
      places_ok &= !free_vector[i] && !ready_early[i];
    end
    places_ok &= !wr_valid[1] || wr_index_s1 < 6'(QUEUE_DEPTH);
    places_ok &= !(pick_valid_s1 || landing) || pick_index_s1 < 6'(QUEUE_DEPTH);
    places_ok &= !(seq1_cmd_valid || free_valid_s1) || cmd_index < 6'(QUEUE_DEPTH);
    places_ok &= !release_s1 || release_index < 6'(QUEUE_DEPTH);
    places_ok &= !(pick_valid_s1 && landing) && !(landing && seq1_cmd_valid);
    entry_places_ok = places_ok;

    // PICKER PIPELINE
    // A ready bit or a group winner in flight names a waiting entry, and the hold of a
    // fresh pick masks its entry until the waiting flag has dropped.
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      places_ok &= !ready_early[i] || entry_waiting_s1[i];
    end
    for (int g = 0; g < 8; g++) begin
      if (u_picker_s1.group_key[g][11]) begin
        places_ok &= {3'(g), u_picker_s1.group_position[g]} < 6'(QUEUE_DEPTH);
        places_ok &= entry_waiting_s1[{3'(g), u_picker_s1.group_position[g]}];
      end
    end
    if (pick_valid_s1) begin
      places_ok &= pick_group == entry_bank_s1[pick_index_s1][4:2];
      places_ok &= !entry_waiting_s1[pick_index_s1] || group_hold[pick_group];
    end
  end

  // COUNTS
  // occ of each class is held plus the entries of that class on their way from
  // admission to F+2, and free, the occ and the free vector agree. The entries are
  // counted in groups of eight by ghost counters that step with the writes, the
  // leaves of P3, the allocations and the releases, so that no check sums all entries.
  localparam int GROUPS = (QUEUE_DEPTH + 7) / 8;

  logic [5:0]                  lowest_free;
  logic [GROUPS-1:0][3:0][3:0] group_flight;        // ghost, per class
  logic [GROUPS-1:0][3:0]      group_free;          // ghost
  logic [GROUPS-1:0][3:0][3:0] group_flight_count;
  logic [GROUPS-1:0][3:0]      group_free_count;
  logic [3:0][7:0]             in_flight;
  logic [9:0]                  occupied;
  logic [9:0]                  held;
  logic [9:0]                  vector_count;

  assign lowest_free = u_free_list_s1.lowest_free;

  function automatic logic [3:0] group_reset_free(int g);
    return 4'((QUEUE_DEPTH - 8 * g) >= 8 ? 8 : QUEUE_DEPTH - 8 * g);
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_free[g] <= group_reset_free(g);
        group_flight[g] <= '0;
      end else begin
        group_free[g] <= group_free[g]
                       - 4'(alloc_valid[1] && lowest_free[5:3] == 3'(g))
                       + 4'(release_s1 && release_index[5:3] == 3'(g));
        for (int c = 0; c < 4; c++) begin
          group_flight[g][c] <= group_flight[g][c]
                              + 4'(wr_valid[1] && wr_index_s1[5:3] == 3'(g) && wr_class == 2'(c))
                              - 4'(landing && pick_index_s1[5:3] == 3'(g) && pick_class_s1 == 2'(c));
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free_count[g] = 4'd0;
      for (int c = 0; c < 4; c++) begin
        group_flight_count[g][c] = 4'd0;
      end
      for (int k = 0; k < 8; k++) begin
        if (8 * g + k < QUEUE_DEPTH) begin
          group_free_count[g] += 4'(free_vector[8 * g + k]);
          for (int c = 0; c < 4; c++) begin
            group_flight_count[g][c] += 4'((entry_waiting_s1[8 * g + k] || at(pick_valid_s1, pick_index_s1, 8 * g + k)
                                            || at(landing, pick_index_s1, 8 * g + k))
                                           && entry_class_s1[8 * g + k] == 2'(c));
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      in_flight[c] = 8'(alloc_valid[1] && stage2_class == 2'(c))
                   + 8'(wr_valid[1] && wr_class == 2'(c))
                   + 8'((seq1_cmd_valid || free_valid_s1) && cmd_class == 2'(c))
                   + 8'(release_s1 && release_class[1] == 2'(c));
      for (int g = 0; g < GROUPS; g++) begin
        in_flight[c] += 8'(group_flight[g][c]);
      end
    end
    occupied = 10'd0;
    held = 10'd0;
    for (int c = 0; c < 4; c++) begin
      occupied += 10'(u_admit.occ[1][c]);
      held += 10'(u_admit.held[1][c]);
    end
    vector_count = 10'd0;
    for (int g = 0; g < GROUPS; g++) begin
      vector_count += 10'(group_free[g]);
    end
  end

  logic [3:0] class_ok;       // ghost groups and occ of one class
  logic       totals_ok;
  logic       vector_ok;      // ghost groups of the free vector and its count

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_ok[c] = 8'(u_admit.occ[1][c]) == 8'(u_admit.held[1][c]) + in_flight[c];
      for (int g = 0; g < GROUPS; g++) begin
        class_ok[c] &= group_flight[g][c] == group_flight_count[g][c];
      end
    end
    totals_ok = 10'(u_admit.free[1]) + occupied == 10'(QUEUE_DEPTH);
    vector_ok = vector_count == 10'(u_admit.free[1]) + held + 10'(alloc_valid[1]);
    for (int g = 0; g < GROUPS; g++) begin
      vector_ok &= group_free[g] == group_free_count[g];
    end
  end

  // PROOF TASKS
  // Each task proves its own part in every cycle and assumes the parts of the other
  // tasks in the cycles before. The counting tasks also assume the entry places in the
  // same cycle, which the places task proves from the counts of the cycles before only.
  // The tasks together therefore cover every cycle by induction on time.
  logic places_held;
  logic classes_held;
  logic totals_held;
  logic vector_held;

  always_ff @(posedge clk) begin
    places_held <= !rst_n || places_ok;
    classes_held <= !rst_n || &class_ok;
    totals_held <= !rst_n || totals_ok;
    vector_held <= !rst_n || vector_ok;
  end

  always_comb begin
    if (rst_n) begin
`ifdef PLACES
      assert (places_ok);
      if (step != 2'd0) begin
        assume (vector_held);
      end
`elsif COUNT_CLASS
      assert (class_ok[`COUNT_CLASS]);
      assume (entry_places_ok);
      if (step != 2'd0) begin
        assume (totals_held);
      end
`elsif TOTALS
      assert (totals_ok);
      if (step != 2'd0) begin
        assume (classes_held);
      end
`elsif VECTOR
      assert (vector_ok);
      assume (entry_places_ok);
      if (step != 2'd0) begin
        assume (totals_held);
      end
`endif
    end
  end

`ifdef PROVE_GUARANTEE
  // The guarantee reads the counts of the cycle before, also when this cycle is in reset.
  always_comb begin
    if (step != 2'd0) begin
      assume (classes_held);
    end
  end
`endif

`endif

endmodule
