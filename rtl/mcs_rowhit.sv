// Open-row table of one subchannel and the row-hit updates it drives.
module mcs_rowhit #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SEQUENCER EVENTS
  input  logic                          seq_evt_valid,
  input  logic                          seq_evt_act,
  input  logic                          seq_evt_all,
  input  logic [4:0]                    seq_evt_bank,
  input  logic [17:0]                   seq_evt_row,

  // ENTRIES
  input  logic [QUEUE_DEPTH-1:0][4:0]   entry_bank,
  input  logic [QUEUE_DEPTH-1:0][17:0]  entry_row,
  output logic [QUEUE_DEPTH-1:0]        hit_update,
  output logic [QUEUE_DEPTH-1:0]        hit_value,

  // ENTRY WRITTEN IN T3
  input  logic [4:0]                    wr_bank,
  input  logic [17:0]                   wr_row,
  output logic                          wr_hit
);

  localparam int BANKS = 32;

  logic              evt_valid;
  logic              evt_act;
  logic              evt_all;
  logic [4:0]        evt_bank;
  logic [17:0]       evt_row;
  logic              evt_opens;

  logic [BANKS-1:0]        bank_open;
  logic [BANKS-1:0][17:0]  open_row;

  logic              wr_event;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= seq_evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    evt_act <= seq_evt_act;
    evt_all <= seq_evt_all;
    evt_bank <= seq_evt_bank;
    evt_row <= seq_evt_row;
  end

  // A precharge of all banks wins over the act flag.
  assign evt_opens = evt_act && !evt_all;

  // OPEN-ROW TABLE
  // The table holds between events, so its flags and each bank's row sit behind
  // clock gates, open at an event and while the reset is asserted.
  logic flags_clk;

  mcs_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (evt_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (!rst_n) begin
      bank_open <= '0;
    end else if (evt_valid) begin
      if (evt_all) begin
        bank_open <= '0;
      end else begin
        bank_open[evt_bank] <= evt_act;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        row_clk;
    logic [17:0] row;

    mcs_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((evt_valid && evt_opens && evt_bank == 5'(b)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= evt_row;
    end

    assign open_row[b] = row;
  end

  // QUEUED ENTRIES
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hit_update[i] = evt_valid && (evt_all || entry_bank[i] == evt_bank);
      hit_value[i] = evt_opens && entry_row[i] == evt_row;
    end
  end

  // ENTRY BEING WRITTEN
  assign wr_event = evt_valid && (evt_all || wr_bank == evt_bank);
  assign wr_hit = wr_event ? (evt_opens && wr_row == evt_row)
                           : (bank_open[wr_bank] && open_row[wr_bank] == wr_row);

endmodule
