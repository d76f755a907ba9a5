// Token grant arbiter and grant channel of one subchannel.
module mcs_grant (
  input  logic            clk,
  input  logic            rst_n,

  // CONFIGURATION
  input  logic [15:0]     cfg_prio,
  input  logic [7:0]      cfg_shift,

  // STAMP
  input  logic            stamp_tick,   // stamp advances at the end of this cycle

  // LIST HEADS
  input  logic [3:0]      head_valid,
  input  logic [3:0]      eligible,
  input  logic [3:0][7:0] head_tag,
  input  logic [3:0][7:0] head_wait,

  // DECISION
  output logic [3:0]      grant,
  output logic [7:0]      grant_tag,

  // GRANT CHANNEL
  output logic            mesh_gnt_valid,
  output logic [7:0]      mesh_gnt_tag,
  output logic [1:0]      mesh_gnt_class
);

  logic [3:0][7:0]  head_time;   // stamp ticks since the head took over, saturating
  logic [1:0]       pointer;     // round-robin start among capped lists

  logic [3:0]       capped;
  logic [3:0][1:0]  turn;
  logic [3:0][8:0]  aged;
  logic [3:0][16:0] key;
  logic [3:0][3:0]  ahead;       // ahead[c][j]: list c goes ahead of list j
  logic [1:0]       grant_class;

  // HEAD TIME
  // The count restarts at a pop and stays at zero while the list is empty, so it runs from
  // the cycle in which the current head took over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_time <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (grant[c] || !head_valid[c]) begin
          head_time[c] <= 8'd0;
        end else if (stamp_tick && head_time[c] != 8'hFF) begin
          head_time[c] <= head_time[c] + 8'd1;
        end
      end
    end
  end

  // ORDER OF THE LISTS
  // Capped lists go first, in round-robin order from the pointer. The others follow by
  // aged priority without a cap, then the longer wait, then the lower class. The order
  // comes from registered state only, and eligibility enters last.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      capped[c] = ((head_time[c] >> cfg_shift[2*c +: 2]) >= 8'd16);
      turn[c]   = 2'(c) - pointer;
      aged[c]   = {5'd0, cfg_prio[4*c +: 4]} + {1'b0, head_wait[c] >> cfg_shift[2*c +: 2]};
      key[c]    = {aged[c], head_wait[c]};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        if (capped[c] != capped[j]) begin
          ahead[c][j] = capped[c];
        end else if (capped[c]) begin
          ahead[c][j] = (turn[c] < turn[j]);
        end else if (c < j) begin
          ahead[c][j] = (key[c] >= key[j]);
        end else begin
          ahead[c][j] = (key[c] > key[j]);
        end
      end
    end
  end

  // CHOICE
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant[c] = eligible[c];
      for (int j = 0; j < 4; j++) begin
        if (j != c) begin
          grant[c] = grant[c] & (~eligible[j] | ahead[c][j]);
        end
      end
    end
  end

  always_comb begin
    grant_tag   = '0;
    grant_class = '0;
    for (int c = 0; c < 4; c++) begin
      if (grant[c]) begin
        grant_tag   = grant_tag | head_tag[c];
        grant_class = grant_class | 2'(c);
      end
    end
  end

  // ROUND-ROBIN POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|grant) begin
      pointer <= grant_class + 2'd1;
    end
  end

  // GRANT CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_gnt_valid <= 1'b0;
      mesh_gnt_tag   <= '0;
      mesh_gnt_class <= '0;
    end else begin
      mesh_gnt_valid <= |grant;
      mesh_gnt_tag   <= grant_tag;
      mesh_gnt_class <= grant_class;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 4'd1)) == 4'd0)
        else $error("more than one grant in a cycle");
      assert ((|grant) == (|eligible))
        else $error("an eligible list was not granted");
      assert ((eligible & ~head_valid) == 4'd0)
        else $error("list eligible without a head");
    end
  end

endmodule
