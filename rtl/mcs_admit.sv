// Admission of requests against the class counts, with the granted-tag and owed-tag records and the response.
module mcs_admit #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic [55:0]          cfg_resv,

  // REQUEST IN ADMISSION (T1)
  input  logic                 req_valid,
  input  logic [1:0]           req_class,
  input  logic                 req_token,
  input  logic                 req_subch,
  input  logic [7:0]           req_tag,
  output logic                 req_accept,

  // RESPONSE (T2)
  output logic                 mesh_rsp_valid,
  output logic                 mesh_rsp_retry,
  output logic [7:0]           mesh_rsp_tag,

  // SLOT FREE (F+2)
  input  logic [1:0]           release_valid,
  input  logic [1:0][1:0]      release_class,

  // RETRY LISTS
  input  logic [1:0][3:0]      head_valid,
  output logic [1:0][3:0]      push_valid,
  output logic [15:0]          push_entry,    // {tag, stamp}

  // GRANT ARBITERS
  output logic [1:0][3:0]      eligible,
  input  logic [1:0][3:0]      grant,
  input  logic [1:0][7:0]      grant_tag,

  // STAMP
  input  logic                 mesh_req_ready,
  output logic [7:0]           stamp,
  output logic                 stamp_tick,

  // STATUS
  input  logic                 pipe_busy,
  output logic                 fe_idle,
  output logic [1:0]           err_stale,
  output logic [1:0]           err_overflow,
  output logic [31:0]          accept_count,
  output logic [31:0]          retry_count
);

  localparam logic [9:0] LIST_CAPACITY = 10'd512;

  // COUNTS
  logic [1:0][3:0][6:0] occ;       // entries in use or held for a granted token
  logic [1:0][3:0][6:0] held;      // granted tokens whose resend has not arrived
  logic [1:0][3:0][9:0] owed;      // refused requests in the retry list
  logic [1:0][6:0]      free;      // entries neither in use nor held
  logic [255:0]         granted;   // tags with a grant on record
  logic [255:0]         owed_tag;  // tags waiting in a retry list

  logic [1:0][3:0][6:0] resv;
  logic [1:0][3:0]      within_resv;
  logic [1:0]           any_grant;
  logic [1:0]           entry_left;

  logic                 recorded;
  logic                 resend;
  logic                 room;
  logic                 accept_new;
  logic                 refuse;
  logic                 tag_busy;
  logic                 stale_copy;
  logic                 overflow;
  logic                 logged;
  logic                 clear_record;

  logic                 stamp_run;
  logic [3:0]           stamp_prescale;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        resv[s][c] = cfg_resv[(4*s+c)*7 +: 7];
      end
    end
  end

  // GRANT ELIGIBILITY
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        within_resv[s][c] = (occ[s][c] < resv[s][c]);
        eligible[s][c]    = head_valid[s][c] & within_resv[s][c] & (free[s] != 7'd0);
      end
    end
  end

  assign any_grant[0] = |eligible[0];
  assign any_grant[1] = |eligible[1];

  // ADMISSION
  // The grant goes first, so a new request needs an entry left after this cycle's grant.
  assign entry_left[0] = (free[0] > 7'd1) | ((free[0] == 7'd1) & ~any_grant[0]);
  assign entry_left[1] = (free[1] > 7'd1) | ((free[1] == 7'd1) & ~any_grant[1]);

  assign recorded     = granted[req_tag];
  assign resend       = req_token & recorded & (held[req_subch][req_class] != 7'd0);
  assign room         = within_resv[req_subch][req_class] & (owed[req_subch][req_class] == 10'd0) & entry_left[req_subch];
  assign accept_new   = req_valid & ~resend & room;
  assign req_accept   = (req_valid & resend) | accept_new;
  assign refuse       = req_valid & ~req_accept;
  assign clear_record = req_valid & req_token & recorded;

  // A refusal joins its list only if its tag is neither waiting nor on record, so one tag
  // is never in the lists twice. The lookup reads the registered records only, because a
  // partial bypass of this cycle's changes would let a second copy in. With one copy of a
  // tag no list passes 256 entries, so the overflow case is kept only for the ERROR register.
  assign tag_busy   = owed_tag[req_tag] | granted[req_tag];
  assign stale_copy = refuse & tag_busy;
  assign overflow   = refuse & ~tag_busy & (owed[req_subch][req_class] == LIST_CAPACITY);
  assign logged     = refuse & ~tag_busy & ~overflow;

  always_comb begin
    push_valid = '0;
    push_valid[req_subch][req_class] = logged;
  end

  assign push_entry = {req_tag, stamp};

  // COUNT UPDATE
  // Accept, grant, resend and a freed slot can meet on one count, and every change
  // applies. The stepped values come from the registers and the late decisions only
  // select among them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ  <= '0;
      held <= '0;
      owed <= '0;
      free <= {7'(QUEUE_DEPTH), 7'(QUEUE_DEPTH)};
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic taken_here;
        for (int c = 0; c < 4; c++) begin
          logic here;
          logic freed;
          here  = (req_subch == 1'(s)) && (req_class == 2'(c));
          freed = release_valid[s] && (release_class[s] == 2'(c));
          case ({accept_new & here, grant[s][c], freed})
            3'b001:  occ[s][c] <= occ[s][c] - 7'd1;
            3'b100,
            3'b010:  occ[s][c] <= occ[s][c] + 7'd1;
            3'b110:  occ[s][c] <= occ[s][c] + 7'd2;
            3'b111:  occ[s][c] <= occ[s][c] + 7'd1;
            default: occ[s][c] <= occ[s][c];
          endcase
          case ({grant[s][c], req_valid & resend & here})
            2'b10:   held[s][c] <= held[s][c] + 7'd1;
            2'b01:   held[s][c] <= held[s][c] - 7'd1;
            default: held[s][c] <= held[s][c];
          endcase
          case ({push_valid[s][c], grant[s][c]})
            2'b10:   owed[s][c] <= owed[s][c] + 10'd1;
            2'b01:   owed[s][c] <= owed[s][c] - 10'd1;
            default: owed[s][c] <= owed[s][c];
          endcase
        end
        taken_here = accept_new && (req_subch == 1'(s));
        case ({taken_here, any_grant[s], release_valid[s]})
          3'b001:  free[s] <= free[s] + 7'd1;
          3'b100,
          3'b010:  free[s] <= free[s] - 7'd1;
          3'b110:  free[s] <= free[s] - 7'd2;
          3'b111:  free[s] <= free[s] - 7'd1;
          default: free[s] <= free[s];
        endcase
      end
    end
  end

  // GRANTED-TAG AND OWED-TAG RECORDS
  // A grant moves its tag from owed to granted. A tag in the lists is never on record, so
  // a grant and a push or a record clear never meet on one tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted  <= '0;
      owed_tag <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        logic popped;
        popped = (any_grant[0] && grant_tag[0] == 8'(t)) || (any_grant[1] && grant_tag[1] == 8'(t));
        if (popped) begin
          granted[t]  <= 1'b1;
          owed_tag[t] <= 1'b0;
        end else begin
          if (clear_record && req_tag == 8'(t)) begin
            granted[t] <= 1'b0;
          end
          if (logged && req_tag == 8'(t)) begin
            owed_tag[t] <= 1'b1;
          end
        end
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_rsp_valid <= 1'b0;
      mesh_rsp_retry <= 1'b0;
      mesh_rsp_tag   <= '0;
    end else begin
      mesh_rsp_valid <= req_valid;
      mesh_rsp_retry <= refuse;
      mesh_rsp_tag   <= req_tag;
    end
  end

  // EVENTS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_stale    <= '0;
      err_overflow <= '0;
      accept_count <= '0;
      retry_count  <= '0;
    end else begin
      err_stale[0]    <= ((req_valid & req_token & ~resend) | stale_copy) & ~req_subch;
      err_stale[1]    <= ((req_valid & req_token & ~resend) | stale_copy) & req_subch;
      err_overflow[0] <= overflow & ~req_subch;
      err_overflow[1] <= overflow & req_subch;
      accept_count    <= accept_count + {31'd0, req_accept};
      retry_count     <= retry_count + {31'd0, refuse};
    end
  end

  // STAMP
  // The stamp stays at zero until mesh_req_ready first rises after reset.
  assign stamp_tick = (stamp_run | mesh_req_ready) & (stamp_prescale == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_run      <= 1'b0;
      stamp_prescale <= '0;
      stamp          <= '0;
    end else begin
      stamp_run      <= stamp_run | mesh_req_ready;
      stamp_prescale <= stamp_prescale + {3'd0, stamp_run | mesh_req_ready};
      stamp          <= stamp + {7'd0, stamp_tick};
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_idle <= 1'b0;
    end else begin
      fe_idle <= (occ == '0) & (held == '0) & (owed == '0) & ~pipe_busy;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        assert (int'(free[s]) + int'(occ[s][0]) + int'(occ[s][1]) + int'(occ[s][2]) + int'(occ[s][3]) == QUEUE_DEPTH)
          else $error("free count and occupied counts disagree");
        assert (!(any_grant[s] && free[s] == 7'd0))
          else $error("grant without a free entry");
        assert (!any_grant[s] || (owed_tag[grant_tag[s]] && !granted[grant_tag[s]]))
          else $error("grant of a tag that is not owed or already on record");
        for (int c = 0; c < 4; c++) begin
          assert (!(grant[s][c] && !eligible[s][c]))
            else $error("grant of a list that is not eligible");
          assert (!(head_valid[s][c] && owed[s][c] == 10'd0))
            else $error("head valid with nothing owed");
          assert (!(release_valid[s] && release_class[s] == 2'(c) && occ[s][c] == 7'd0))
            else $error("slot freed in a class with no entry");
          assert (held[s][c] <= occ[s][c])
            else $error("held above occupied");
        end
      end
    end
  end

endmodule
