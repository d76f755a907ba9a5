// March C- sequencer for the memory BIST of all sixteen macros.
module mcs_mbist_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_mode,     // pin, synchronized here
  output logic               mode_synced,   // also closes the mesh port
  input  logic [3:0]         bist_sel,      // pin, static
  input  logic               start,         // one cycle, from the configuration crossing
  input  logic               port_ready,    // mesh_req_ready
  input  logic               pipe_busy,
  input  logic               fe_idle,
  input  logic [1:0]         be_idle,
  input  logic [15:0]        collar_fail,   // sticky collar flags by macro index
  output mcs_pkg::bist_bus_t bist_bus,
  output logic               idle,
  output logic               busy,
  output logic               done,
  output logic [15:0]        fail,
  output logic [15:0]        pass,
  output logic [13:0]        cycles,
  output logic               refused,       // one cycle
  output logic               bist_fail      // pin
);

  // March elements in order, each over all 256 addresses. DRAIN waits for the last compares.
  localparam logic [2:0] W0_ANY   = 3'd0;
  localparam logic [2:0] R0W1_UP  = 3'd1;
  localparam logic [2:0] R1W0_UP  = 3'd2;
  localparam logic [2:0] R0W1_DN  = 3'd3;
  localparam logic [2:0] R1W0_DN  = 3'd4;
  localparam logic [2:0] R0_ANY   = 3'd5;
  localparam logic [2:0] DRAIN    = 3'd6;

  // The last compare reaches collar_fail four cycles after its operation leaves the
  // sequence state (bus register, unit input register, macro read, compare). Two
  // cycles more allow for one extra register stage on either side of the collars.
  localparam logic [7:0] DRAIN_LAST = 8'd4;

  // START ACCEPTANCE
  logic accept;
  logic quiet;

  mcs_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= fe_idle & be_idle[0] & be_idle[1];
    end
  end

  // A start is judged only once the port is closed, so no header is taken at this edge.
  // idle shows a header three edges after its take, so fe_idle and pipe_busy cover the
  // headers taken two edges and one edge back.
  assign quiet = mode_synced & ~port_ready & ~pipe_busy & fe_idle & idle;

  // A start during a run is ignored without an error.
  assign accept  = start & ~busy & quiet;
  assign refused = start & ~busy & ~quiet;

  // SEQUENCE STATE
  logic       background;   // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic       step;         // second operation of a two-operation element
  logic [7:0] count;
  logic       single;
  logic       last_address;

  assign single       = (element == W0_ANY) | (element == R0_ANY);
  assign last_address = (count == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      background <= 1'b0;
      element    <= W0_ANY;
      step       <= 1'b0;
      count      <= 8'd0;
    end else if (accept) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      background <= 1'b0;
      element    <= W0_ANY;
      step       <= 1'b0;
      count      <= 8'd0;
    end else if (busy) begin
      if (element == DRAIN) begin
        if (count == DRAIN_LAST) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        count <= count + 8'd1;
      end else if (!single && !step) begin
        step <= 1'b1;
      end else begin
        step  <= 1'b0;
        count <= count + 8'd1;
        if (last_address) begin
          if (element != R0_ANY) begin
            element <= element + 3'd1;
          end else if (!background) begin
            background <= 1'b1;
            element    <= W0_ANY;
          end else begin
            element <= DRAIN;
          end
        end
      end
    end
  end

  // OPERATION DECODE
  logic       access;
  logic       write;
  logic       read_value;
  logic       descending;
  logic [7:0] address;

  assign access     = busy & (element != DRAIN);
  assign write      = (element == W0_ANY) | step;
  assign read_value = (element == R1W0_UP) | (element == R1W0_DN);
  assign descending = (element == R0W1_DN) | (element == R1W0_DN);
  assign address    = descending ? ~count : count;

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus.clear        <= accept;
      bist_bus.active       <= busy;
      bist_bus.ce           <= access;
      bist_bus.we           <= access & write;
      bist_bus.compare      <= access & ~write;
      bist_bus.pattern      <= read_value ^ step;
      bist_bus.checkerboard <= background;
      bist_bus.addr         <= address;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 14'd0;
    end else if (accept) begin
      cycles <= 14'd0;
    end else if (busy) begin
      cycles <= cycles + 14'd1;
    end
  end

  assign fail = {16{done}} & collar_fail;
  assign pass = {16{done}} & ~collar_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= fail[bist_sel];
    end
  end

endmodule
