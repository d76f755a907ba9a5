// Scheduling state of the request queue of one subchannel.
module mcs_entry_array #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ALLOCATION (T3)
  input  logic                          wr_valid,
  input  logic [5:0]                    wr_index,
  input  logic [1:0]                    wr_class,
  input  logic [4:0]                    wr_bank,
  input  logic [17:0]                   wr_row,
  input  logic                          wr_hit,

  // ROW EVENTS
  input  logic [QUEUE_DEPTH-1:0]        hit_update,
  input  logic [QUEUE_DEPTH-1:0]        hit_value,

  // PICK IN P2 AND P3
  input  logic                          pick_valid,
  input  logic [5:0]                    pick_index,
  output logic [4:0]                    pick_bank,
  output logic [17:0]                   pick_row,
  output logic [1:0]                    pick_class,

  // ENTRY STATE
  output logic [QUEUE_DEPTH-1:0]        entry_waiting,   // valid and not yet picked
  output logic [QUEUE_DEPTH-1:0][4:0]   entry_bank,
  output logic [QUEUE_DEPTH-1:0][17:0]  entry_row,
  output logic [QUEUE_DEPTH-1:0][1:0]   entry_class,
  output logic [QUEUE_DEPTH-1:0][6:0]   entry_age,
  output logic [QUEUE_DEPTH-1:0]        entry_urgent,    // age has reached 127
  output logic [QUEUE_DEPTH-1:0]        entry_hit
);

  localparam logic [6:0] AGE_MAX = 7'd127;
  localparam logic [6:0] AGE_BEFORE_MAX = 7'd126;

  logic [QUEUE_DEPTH-1:0] written;
  logic [QUEUE_DEPTH-1:0] picked;

  // DECODE
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      written[i] = wr_valid && (wr_index == 6'(i));
      picked[i] = pick_valid && (pick_index == 6'(i));
    end
  end

  // WAITING FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
    end else begin
      entry_waiting <= (entry_waiting & ~picked) | written;
    end
  end

  // FIELDS WRITTEN AT ALLOCATION
  // Each entry's bank, row and class sit behind their own clock gate, since
  // they change only when the entry is allocated.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        alloc_clk;
    logic [4:0]  bank;
    logic [17:0] row;
    logic [1:0]  qos_class;

    mcs_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      bank <= wr_bank;
      row <= wr_row;
      qos_class <= wr_class;
    end

    assign entry_bank[i] = bank;
    assign entry_row[i] = row;
    assign entry_class[i] = qos_class;
  end

  // AGE
  // The urgent flag keeps a 7-input AND out of the picker's first stage.
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (written[i]) begin
          entry_age[i] <= '0;
          entry_urgent[i] <= 1'b0;
        end else if (entry_age[i] != AGE_MAX) begin
          entry_age[i] <= entry_age[i] + 7'd1;
          entry_urgent[i] <= (entry_age[i] == AGE_BEFORE_MAX);
        end
      end
    end
  end

  // ROW HIT
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (written[i]) begin
        entry_hit[i] <= wr_hit;
      end else if (hit_update[i]) begin
        entry_hit[i] <= hit_value[i];
      end
    end
  end

  // FIELDS OF THE PICKED ENTRY
  assign pick_bank = (int'(pick_index) < QUEUE_DEPTH) ? entry_bank[pick_index] : '0;
  assign pick_row = (int'(pick_index) < QUEUE_DEPTH) ? entry_row[pick_index] : '0;
  assign pick_class = (int'(pick_index) < QUEUE_DEPTH) ? entry_class[pick_index] : '0;

endmodule
