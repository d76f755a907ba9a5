// Handshake crossings of configuration to ck_mc and of status to hclk.
module mcs_cfg_cdc (
  input  logic             scan_en,

  // HCLK SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic [55:0]      resv_h,
  input  logic [15:0]      prio_h,
  input  logic [7:0]       shift_h,
  input  logic             cfg_write_h,      // one cycle, register holds the new value from the next
  input  logic             bist_start_h,     // one cycle
  output logic             cfg_busy_h,
  output mcs_pkg::status_t status_h,         // errors are one-cycle events

  // CK_MC SIDE
  input  logic             clk,
  input  logic             rst_n,
  output logic             cfg_valid,
  output logic [55:0]      cfg_resv,
  output logic [15:0]      cfg_prio,
  output logic [7:0]       cfg_shift,
  output logic             bist_start,       // one cycle
  input  mcs_pkg::status_t status            // errors are one-cycle events
);

  // FIELDS CARRIED TO HCLK
  typedef struct packed {
    logic        idle;
    logic        bist_busy;
    logic        bist_done;
    logic [15:0] bist_fail;
    logic [13:0] bist_cycles;
    logic [31:0] accept_count;
    logic [31:0] retry_count;
  } carried_t;

  // HANDSHAKES
  logic cfg_req_h;
  logic cfg_ack_h;
  logic cfg_req_c;
  logic cfg_ack_c;
  logic status_req_c;
  logic status_ack_c;
  logic status_req_h;
  logic status_ack_h;

  // RESETS OF THE HANDSHAKES
  // Each side restarts its handshakes while either domain is in reset. The minimum
  // reset length lets both sides see every reset before either one leaves it.
  logic mc_reset_h_n;
  logic h_reset_c_n;
  logic [1:0] h_settle;
  logic link_h_n;
  logic link_c_n;

  // hresetn leaves this synchronizer running, so it shows a ck_mc reset alone. The
  // hclk side still waits two edges after hresetn, which keeps the first status
  // transfer ahead of the first configuration transfer.
  mcs_sync u_mc_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (mc_reset_h_n)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      h_settle <= 2'b00;
    end else begin
      h_settle <= {h_settle[0], 1'b1};
    end
  end

  mcs_sync u_h_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (h_reset_c_n)
  );

  assign link_h_n = hresetn & mc_reset_h_n & h_settle[1];
  assign link_c_n = rst_n & h_reset_c_n;

  // CONFIGURATION, HCLK SIDE
  // dirty asks for a transfer after every write and after a reset of either domain,
  // so the ck_mc copy is loaded again with the defaults or the current values.
  logic        dirty;
  logic        start_pending;
  logic        start_in_flight;
  logic        start_taken;
  logic        cfg_launch;
  logic [55:0] held_resv;
  logic [15:0] held_prio;
  logic [7:0]  held_shift;
  logic        held_start;

  assign cfg_launch      = link_h_n & ~cfg_req_h & ~cfg_ack_h & (dirty | start_pending);
  assign start_in_flight = held_start & cfg_req_h & ~cfg_ack_h;
  assign start_taken     = bist_start_h & ~start_pending & ~start_in_flight;

  // A ck_mc reset drops a start that is not yet launched, as hresetn does. One written
  // in the edges after hresetn waits and goes with the reload.
  always_ff @(posedge hclk) begin
    if (!link_h_n) begin
      cfg_req_h     <= 1'b0;
      dirty         <= 1'b1;
      start_pending <= hresetn & mc_reset_h_n & (start_taken | start_pending);
    end else begin
      if (cfg_launch) begin
        cfg_req_h <= 1'b1;
      end else if (cfg_ack_h) begin
        cfg_req_h <= 1'b0;
      end
      dirty         <= cfg_write_h | (dirty & ~cfg_launch);
      start_pending <= start_taken | (start_pending & ~cfg_launch);
    end
  end

  // Held from the launch until the next launch, which comes only after a full handshake.
  // No launch is made while either reset is active, because ck_mc may still capture a
  // request it caught just before the reset reached it.
  logic held_clk;

  mcs_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (cfg_launch || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (cfg_launch) begin
      held_resv  <= resv_h;
      held_prio  <= prio_h;
      held_shift <= shift_h;
      held_start <= start_pending;
    end
  end

  mcs_sync u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (link_h_n),
    .d     (cfg_ack_c),
    .q     (cfg_ack_h)
  );

  assign cfg_busy_h = dirty | (cfg_req_h & ~cfg_ack_h);

  // CONFIGURATION, CK_MC SIDE
  logic cfg_capture;

  mcs_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (link_c_n),
    .d     (cfg_req_h),
    .q     (cfg_req_c)
  );

  assign cfg_capture = cfg_req_c & ~cfg_ack_c;

  always_ff @(posedge clk) begin
    if (!link_c_n) begin
      cfg_ack_c <= 1'b0;
    end else begin
      cfg_ack_c <= cfg_req_c;
    end
  end

  // An hclk reset alone leaves these alone, so traffic runs on the old values until
  // the defaults arrive.
  logic copies_clk;

  mcs_clock_gate u_copies_gate (
    .clk         (clk),
    .enable      (cfg_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_resv  <= '0;
      cfg_prio  <= '0;
      cfg_shift <= '0;
    end else if (cfg_capture) begin
      cfg_valid <= 1'b1;
      cfg_resv  <= held_resv;
      cfg_prio  <= held_prio;
      cfg_shift <= held_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= cfg_capture & held_start;
    end
  end

  // STATUS, CK_MC SIDE
  // Events are collected between launches and travel with the next snapshot.
  logic       status_launch;
  logic [4:0] collected;
  carried_t   snapshot;
  logic [4:0] snapshot_errors;

  assign status_launch = link_c_n & ~status_req_c & ~status_ack_c;

  always_ff @(posedge clk) begin
    if (!link_c_n) begin
      status_req_c <= 1'b0;
    end else if (status_launch) begin
      status_req_c <= 1'b1;
    end else if (status_ack_c) begin
      status_req_c <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= 5'd0;
    end else if (status_launch) begin
      collected <= 5'd0;
    end else begin
      collected <= collected | status.errors;
    end
  end

  // Loaded only at a launch, which waits out both resets, because hclk learns of a ck_mc
  // reset two edges late and may still capture a request it has already caught.
  // PASS is not carried, since it follows from DONE and FAIL.
  logic snapshot_clk;

  mcs_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (status_launch) begin
      snapshot.idle         <= status.idle;
      snapshot.bist_busy    <= status.bist_busy;
      snapshot.bist_done    <= status.bist_done;
      snapshot.bist_fail    <= status.bist_fail;
      snapshot.bist_cycles  <= status.bist_cycles;
      snapshot.accept_count <= status.accept_count;
      snapshot.retry_count  <= status.retry_count;
      snapshot_errors       <= collected | status.errors;
    end
  end

  mcs_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (link_c_n),
    .d     (status_ack_h),
    .q     (status_ack_c)
  );

  // STATUS, HCLK SIDE
  logic     status_capture;
  carried_t copy;

  mcs_sync u_status_req_sync (
    .clk   (hclk),
    .rst_n (link_h_n),
    .d     (status_req_c),
    .q     (status_req_h)
  );

  assign status_capture = status_req_h & ~status_ack_h;

  always_ff @(posedge hclk) begin
    if (!link_h_n) begin
      status_ack_h <= 1'b0;
    end else begin
      status_ack_h <= status_req_h;
    end
  end

  logic copy_clk;

  mcs_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (status_capture || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      copy <= '0;
    end else if (status_capture) begin
      copy <= snapshot;
    end
  end

  // BIST FIELDS AFTER A START
  // A capture after the start's acknowledge may still carry a snapshot launched before
  // the start reached ck_mc; the second one cannot. A ck_mc reset waits instead for the
  // first capture after the link restarts, which carries the reset state.
  logic start_out;
  logic start_acked;
  logic start_landed;
  logic bist_wait;

  assign start_out = start_pending | (held_start & cfg_req_h);
  assign bist_wait = start_out | start_acked | start_landed;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_acked  <= 1'b0;
      start_landed <= 1'b0;
    end else if (!link_h_n) begin
      start_acked  <= 1'b0;
      start_landed <= bist_wait | bist_start_h;
    end else if (start_pending) begin
      start_acked  <= 1'b0;
      start_landed <= 1'b0;
    end else begin
      start_acked  <= (held_start & cfg_req_h & cfg_ack_h) | (start_acked & ~status_capture);
      start_landed <= (start_acked & status_capture) | (start_landed & ~status_capture);
    end
  end

  assign status_h.idle         = copy.idle;
  assign status_h.bist_busy    = copy.bist_busy | bist_wait;
  assign status_h.bist_done    = copy.bist_done & ~bist_wait;
  assign status_h.bist_fail    = copy.bist_fail & {16{~bist_wait}};
  assign status_h.bist_pass    = {16{copy.bist_done & ~bist_wait}} & ~copy.bist_fail;
  assign status_h.bist_cycles  = copy.bist_cycles;
  assign status_h.accept_count = copy.accept_count;
  assign status_h.retry_count  = copy.retry_count;
  assign status_h.errors       = status_capture ? snapshot_errors : 5'd0;

endmodule
