// Header slices of one subchannel with their port schedule and write buffer.
module mcs_header_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // MBIST
  input  mcs_pkg::bist_bus_t   bist_bus,
  output logic [3:0]           bist_fail,

  // ALLOCATION (T3)
  input  logic                 wr_valid,
  input  logic [5:0]           wr_index,
  input  logic [72:0]          wr_hdr,

  // PICK
  input  logic                 pick_valid,      // P2, the slices read in its first cycle
  input  logic [5:0]           pick_index,
  input  logic                 pick_landing,    // P3
  output logic                 fwd_hit,         // P3, take fwd_hdr instead of the slices
  output logic [72:0]          fwd_hdr,
  output logic [72:0]          read_hdr,        // P3, the header read from the slices

  // ADMISSION
  output logic [2:0]           wbuf_count
);

  import mcs_pkg::*;

  localparam int WORD_BITS = 46;

  // Stored word: opcode, then header bits 31 to 72 (column, source, tag, sideband).
  localparam int UPPER_LSB = HDR_COLUMN_LSB;

  // Word bits per slice.
  localparam int SLICE0_LSB = 0;
  localparam int SLICE1_LSB = 12;
  localparam int SLICE2_LSB = 24;
  localparam int SLICE3_LSB = 35;

  bist_bus_t                        bist_in;

  logic [WORD_BITS-1:0]             wr_word;
  logic [WORD_BITS-1:0]             read_word;
  logic [WORD_BITS-1:0]             fwd_word;

  logic [WBUF_DEPTH-1:0]            slot_valid;
  logic [WBUF_DEPTH-1:0][5:0]       slot_index;
  logic [WBUF_DEPTH-1:0][WORD_BITS-1:0] slot_word;

  logic [WBUF_DEPTH-1:0]            slot_match;
  logic                             buffer_hit;
  logic [WORD_BITS-1:0]             match_word;
  logic [WBUF_DEPTH-1:0]            slot_remove;
  logic [WBUF_DEPTH-1:0]            slot_kept;
  logic [WBUF_DEPTH-1:0]            slot_load;
  logic [WBUF_DEPTH-1:0]            slot_same_index;
  logic [WBUF_DEPTH-1:0]            above_valid;     // the next slot up, empty above the top
  logic [WBUF_DEPTH-1:0][5:0]       above_index;
  logic [WBUF_DEPTH-1:0][WORD_BITS-1:0] above_word;

  logic                             pick_valid_q;
  logic                             read;            // first P2 cycle
  logic                             read_q;          // the slices show the read
  logic [WORD_BITS-1:0]             hold_word;       // header of a pick held in P2

  logic                             head_write;
  logic                             drain;
  logic                             direct;
  logic                             insert;
  logic                             drop;

  logic                             slice_ce;
  logic                             slice_we;
  logic [5:0]                       slice_addr;
  logic [WORD_BITS-1:0]             slice_word;
  logic [3:0][27:0]                 slice_rdata;

  // MBIST INPUT REGISTER
  always_ff @(posedge clk) begin
    bist_in <= bist_bus;
  end

  // WORD FORMAT
  assign wr_word = {wr_hdr[HDR_USED_BITS-1:UPPER_LSB], wr_hdr[HDR_OPCODE_LSB +: 4]};

  always_comb begin
    read_hdr = '0;
    read_hdr[HDR_OPCODE_LSB +: 4] = read_word[3:0];
    read_hdr[HDR_USED_BITS-1:UPPER_LSB] = read_word[WORD_BITS-1:4];
    fwd_hdr = '0;
    fwd_hdr[HDR_OPCODE_LSB +: 4] = fwd_word[3:0];
    fwd_hdr[HDR_USED_BITS-1:UPPER_LSB] = fwd_word[WORD_BITS-1:4];
  end

  // PORT SCHEDULE
  // The slices read once per pick, in its first P2 cycle, and write in every
  // other cycle. A pick that waits in P2 for the command port would otherwise
  // keep the port and let the buffer fill beyond two headers. While the buffer
  // holds a header, new headers queue behind it. In a cycle that drops a
  // forwarded header, slot 0 is still written but stays in the buffer, so the
  // forwarding match never reaches the slices' control pins. It is written
  // again later, which is harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_valid;
      read_q <= read;
    end
  end

  assign read = pick_valid && !pick_valid_q;
  assign head_write = !read && slot_valid[0];
  assign drain = head_write && !drop;
  assign direct = !read && !slot_valid[0] && wr_valid;
  assign insert = wr_valid && !direct;

  assign slice_ce = read || head_write || direct;
  assign slice_we = !read;
  assign slice_addr = read ? pick_index : (head_write ? slot_index[0] : wr_index);
  assign slice_word = head_write ? slot_word[0] : wr_word;

  // FORWARDING
  always_comb begin
    match_word = '0;
    for (int j = 0; j < WBUF_DEPTH; j++) begin
      slot_match[j] = slot_valid[j] && slot_index[j] == pick_index;
      if (slot_match[j]) begin
        match_word = match_word | slot_word[j];
      end
    end
  end

  assign buffer_hit = |slot_match;

  // The buffer does not drain in the read cycle, so in the next cycle a match
  // is exactly the header that the read missed. That header is dropped then,
  // since its entry is never read again.
  assign drop = read_q && buffer_hit;

  // HOLD OF A WAITING PICK
  // The header of the pick is caught in the cycle after the read. A pick that
  // lands later takes it from here through the forwarding path, which keeps
  // the slices' read data on its direct path to the command register.
  always_ff @(posedge clk) begin
    if (read_q) begin
      hold_word <= buffer_hit ? match_word : read_word;
    end
  end

  assign fwd_hit = !read_q || buffer_hit;
  assign fwd_word = read_q ? match_word : hold_word;

  // WRITE BUFFER
  // Slot 0 is the oldest. A removal shifts the younger slots down, and a new
  // header goes into the first free slot after the shift.
  always_comb begin
    for (int j = 0; j < WBUF_DEPTH; j++) begin
      if (j == 0) begin
        slot_remove[j] = drain || (drop && slot_match[j]);
      end else begin
        slot_remove[j] = slot_remove[j-1] || (drop && slot_match[j]);
      end
    end

    above_valid = {1'b0, slot_valid[WBUF_DEPTH-1:1]};
    above_index = {6'd0, slot_index[WBUF_DEPTH-1:1]};
    above_word = {WORD_BITS'(0), slot_word[WBUF_DEPTH-1:1]};

    for (int j = 0; j < WBUF_DEPTH; j++) begin
      slot_kept[j] = slot_remove[j] ? above_valid[j] : slot_valid[j];
      if (j == 0) begin
        slot_load[j] = insert && !slot_kept[j];
      end else begin
        slot_load[j] = insert && !slot_kept[j] && slot_kept[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_kept | slot_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WBUF_DEPTH; j++) begin
      if (slot_load[j]) begin
        slot_index[j] <= wr_index;
        slot_word[j] <= wr_word;
      end else if (slot_remove[j]) begin
        slot_index[j] <= above_index[j];
        slot_word[j] <= above_word[j];
      end
    end
  end

  // BUFFER COUNT
  always_comb begin
    wbuf_count = 3'd0;
    for (int j = 0; j < WBUF_DEPTH; j++) begin
      wbuf_count = wbuf_count + 3'(slot_valid[j]);
    end
  end

  // SLICES
  mcs_sram_64x28 u_slice0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (slice_ce),
    .we        (slice_we),
    .addr      (slice_addr),
    .wdata     (28'(slice_word[SLICE1_LSB-1:SLICE0_LSB])),
    .rdata     (slice_rdata[0]),
    .bist_bus  (bist_in),
    .bist_fail (bist_fail[0])
  );

  mcs_sram_64x28 u_slice1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (slice_ce),
    .we        (slice_we),
    .addr      (slice_addr),
    .wdata     (28'(slice_word[SLICE2_LSB-1:SLICE1_LSB])),
    .rdata     (slice_rdata[1]),
    .bist_bus  (bist_in),
    .bist_fail (bist_fail[1])
  );

  mcs_sram_64x28 u_slice2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (slice_ce),
    .we        (slice_we),
    .addr      (slice_addr),
    .wdata     (28'(slice_word[SLICE3_LSB-1:SLICE2_LSB])),
    .rdata     (slice_rdata[2]),
    .bist_bus  (bist_in),
    .bist_fail (bist_fail[2])
  );

  mcs_sram_64x28 u_slice3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (slice_ce),
    .we        (slice_we),
    .addr      (slice_addr),
    .wdata     (28'(slice_word[WORD_BITS-1:SLICE3_LSB])),
    .rdata     (slice_rdata[3]),
    .bist_bus  (bist_in),
    .bist_fail (bist_fail[3])
  );

  assign read_word = {slice_rdata[3][WORD_BITS-SLICE3_LSB-1:0],
                      slice_rdata[2][SLICE3_LSB-SLICE2_LSB-1:0],
                      slice_rdata[1][SLICE2_LSB-SLICE1_LSB-1:0],
                      slice_rdata[0][SLICE1_LSB-SLICE0_LSB-1:0]};

  // CHECKS
  // Admission keeps the buffer from overflowing, which at two places relies on
  // reads never being in consecutive cycles. The hold is loaded for a pick that
  // is either landing or still in P2. A freed entry has no buffered header
  // left, so a new header never meets an older one of its index.
  always_comb begin
    for (int j = 0; j < WBUF_DEPTH; j++) begin
      slot_same_index[j] = slot_valid[j] && slot_index[j] == wr_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(insert && (&slot_kept)));
      assert (!(read && read_q));
      assert (!(read_q && !pick_landing && !pick_valid));
      assert (!(wr_valid && (|slot_same_index)));
    end
  end

endmodule
