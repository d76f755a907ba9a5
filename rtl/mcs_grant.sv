// Token grant arbiter and grant channel of one subchannel.
module mcs_grant (
  input  logic            clk,
  input  logic            rst_n,

  // CONFIGURATION
  input  logic [15:0]     cfg_prio,
  input  logic [7:0]      cfg_shift,

  // LIST HEADS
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

  logic [3:0][7:0]  shifted;
  logic [3:0][4:0]  aged;
  logic [3:0][12:0] key;
  logic [1:0]       grant_class;

  // AGED PRIORITY
  // The wait term stops at 16, so a list that keeps losing overtakes any base priority.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      shifted[c] = head_wait[c] >> cfg_shift[2*c +: 2];
      aged[c]    = {1'b0, cfg_prio[4*c +: 4]} + ((shifted[c] > 8'd16) ? 5'd16 : shifted[c][4:0]);
      key[c]     = {aged[c], head_wait[c]};
    end
  end

  // CHOICE
  // Highest aged priority, then the longer wait, then the lower class.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant[c] = eligible[c];
      for (int j = 0; j < 4; j++) begin
        if (j < c) begin
          grant[c] = grant[c] & ~(eligible[j] & (key[j] >= key[c]));
        end else if (j > c) begin
          grant[c] = grant[c] & ~(eligible[j] & (key[j] > key[c]));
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
    end
  end

endmodule
