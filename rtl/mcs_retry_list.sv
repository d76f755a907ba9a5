// Retry list of one subchannel and class: a FIFO of owed tokens in a 256x32 macro with head entries in flops.
module mcs_retry_list (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  // STAMP
  input  logic [7:0]         stamp,
  input  logic               stamp_tick,    // stamp advances at the end of this cycle

  // PUSH AND POP
  input  logic               request_here,  // a request of this list's subchannel and class is in T1
  input  logic               push_valid,
  input  logic [15:0]        push_entry,    // {tag, stamp}
  input  logic               pop,

  // HEAD
  output logic               head_valid,
  output logic [7:0]         head_tag,
  output logic [7:0]         head_wait,     // stamp ticks waited by the head, saturating

  // MBIST
  input  mcs_pkg::bist_bus_t bist_bus,
  output logic               bist_fail
);

  // Five head places let a refill read start while three entries are left, which covers
  // the read latency and a word write on the port at one pop per cycle.
  localparam int         HEADS       = 5;
  localparam logic [2:0] READ_BELOW  = 3'(HEADS - 2);

  // HEAD ENTRIES
  logic [HEADS-1:0][15:0] head_entry;
  logic [2:0]             head_count;
  logic [7:0]             wait_count;

  // TAIL PATH
  logic                   pair_valid;
  logic [15:0]            pair_entry;
  logic                   write_valid;
  logic [15:0]            write_upper;      // newer entry of the word, the older one stays in pair_entry
  logic [7:0]             write_pointer;
  logic [7:0]             read_pointer;
  logic                   landing;          // refill word arrives from the macro this cycle

  // MACRO PORT
  mcs_pkg::bist_bus_t     bist_q;
  logic                   mem_ce;
  logic                   mem_we;
  logic [7:0]             mem_addr;
  logic [31:0]            mem_rdata;

  logic                   macro_empty;
  logic                   read_start;

  // Both outcomes of the grant are prepared, index 1 with a pop and 0 without,
  // and the late pop selects between them.
  logic [1:0]                  word_in_if;
  logic [1:0]                  direct_if;
  logic [1:0]                  pair_move_if;
  logic [1:0][HEADS-1:0][15:0] head_if;
  logic [1:0][2:0]             count_if;
  logic [1:0][7:0]             wait_if;
  logic                        word_in;
  logic                        direct;
  logic                        pair_move;
  logic                        to_pair;
  logic                        to_write;

  logic                   behind_empty;
  logic                   word_next;
  logic [15:0]            lower_in;
  logic [15:0]            upper_in;
  logic [7:0]             stamp_next;
  logic [7:0]             wait_kept;

  // MACRO SCHEDULE
  // Admission logs at most 512 entries in a list and the head is never empty while words
  // wait, so the macro never fills and equal pointers always mean an empty macro.
  assign macro_empty  = (write_pointer == read_pointer);
  assign behind_empty = ~pair_valid & ~write_valid & macro_empty & ~landing;
  assign word_next    = write_valid & macro_empty & ~landing;

  // A word write takes the port first. A refill read starts from registered state only,
  // so that the grant decision does not reach the macro pins in the same cycle.
  assign read_start = ~write_valid & ~macro_empty & ((head_count + (landing ? 3'd2 : 3'd0)) <= READ_BELOW);

  assign mem_ce   = write_valid | read_start;
  assign mem_we   = write_valid;
  assign mem_addr = write_valid ? write_pointer : read_pointer;

  // LIST CLOCK
  // An empty list with no refill under way and no request of its subchannel and
  // class in T1 can take no push or pop, and its wait counter stays 0, so every
  // register below would load its own value. The BIST input register needs an
  // edge only when the broadcast changes. The enable comes from registers alone,
  // not from the push or the pop, which the admission loop decides late.
  logic list_enable;
  logic list_clk;

  assign list_enable = head_valid || pair_valid || write_valid || !macro_empty || landing
                    || request_here || (bist_bus != bist_q) || !rst_n;

  mcs_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else begin
      bist_q <= bist_bus;
    end
  end

  mcs_sram_256x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (mem_ce),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     ({write_upper, pair_entry}),
    .rdata     (mem_rdata),
    .bist_bus  (bist_q),
    .bist_fail (bist_fail)
  );

  // HEAD UPDATE
  // The head takes one of these behind its remaining entries: the refill word, the word
  // on its way to an empty macro, a refusal when nothing is queued behind the head, or a
  // lone pair entry once nothing older is behind it. A word that joins the head is still
  // written to the macro, because the port was set from registered state, and the write
  // pointer stays put.
  assign lower_in   = landing ? mem_rdata[15:0] : ((word_next | pair_valid) ? pair_entry : push_entry);
  assign upper_in   = landing ? mem_rdata[31:16] : write_upper;
  assign stamp_next = stamp + {7'd0, stamp_tick};
  assign wait_kept  = (stamp_tick && wait_count != 8'hFF) ? wait_count + 8'd1 : wait_count;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] left;
      logic       room;
      logic       new_head;
      logic [7:0] head_stamp;
      left = head_count - 3'(p);
      room = (p == 1) || (head_count != 3'(HEADS));
      word_in_if[p]   = word_next & (left <= 3'(HEADS - 2));
      direct_if[p]    = push_valid & room & behind_empty;
      pair_move_if[p] = pair_valid & ~push_valid & ~write_valid & macro_empty & ~landing & room;
      count_if[p]     = left + ((landing | word_in_if[p]) ? 3'd2 : 3'd0) + {2'b00, direct_if[p] | pair_move_if[p]};

      for (int i = 0; i < HEADS; i++) begin
        if (3'(i) < left) begin
          head_if[p][i] = (p == 1 && i < HEADS - 1) ? head_entry[i+1] : head_entry[i];
        end else if (3'(i) == left && (landing | word_in_if[p] | direct_if[p] | pair_move_if[p])) begin
          head_if[p][i] = lower_in;
        end else if (3'(i) == left + 3'd1 && (landing | word_in_if[p])) begin
          head_if[p][i] = upper_in;
        end else begin
          head_if[p][i] = head_entry[i];
        end
      end

      // A new head starts its wait at its age. It keeps 255 when the head before it had
      // saturated, because its own age may then have wrapped.
      new_head   = (count_if[p] != 3'd0) & ((p == 1) | (head_count == 3'd0));
      head_stamp = (p == 1 && head_count >= 3'd2) ? head_entry[1][7:0] : lower_in[7:0];
      if (count_if[p] == 3'd0) begin
        wait_if[p] = 8'd0;
      end else if (new_head && wait_count != 8'hFF) begin
        wait_if[p] = stamp_next - head_stamp;
      end else begin
        wait_if[p] = wait_kept;
      end
    end
  end

  assign word_in   = pop ? word_in_if[1] : word_in_if[0];
  assign direct    = pop ? direct_if[1] : direct_if[0];
  assign pair_move = pop ? pair_move_if[1] : pair_move_if[0];
  assign to_pair   = push_valid & ~direct & ~pair_valid;
  assign to_write  = push_valid & ~direct & pair_valid;

  always_ff @(posedge list_clk) begin
    head_entry <= pop ? head_if[1] : head_if[0];
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      head_count <= '0;
      wait_count <= '0;
    end else begin
      head_count <= pop ? count_if[1] : count_if[0];
      wait_count <= pop ? wait_if[1] : wait_if[0];
    end
  end

  assign head_valid = (head_count != 3'd0);
  assign head_tag   = head_entry[0][15:8];
  assign head_wait  = wait_count;

  // TAIL PATH STATE
  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      write_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      landing       <= 1'b0;
    end else begin
      pair_valid    <= to_pair | (pair_valid & ~to_write & ~pair_move);
      write_valid   <= to_write;
      write_pointer <= write_pointer + {7'd0, write_valid & ~word_in};
      read_pointer  <= read_pointer + {7'd0, read_start};
      landing       <= read_start;
    end
  end

  always_ff @(posedge list_clk) begin
    if (to_pair) begin
      pair_entry <= push_entry;
    end
  end

  // The pair register keeps the older entry through the write cycle. A push in that
  // cycle may load it again, because the macro or the head takes the word at the same edge.
  always_ff @(posedge list_clk) begin
    if (to_write) begin
      write_upper <= push_entry;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid)
        else $error("pop of an empty head");
      assert (head_valid || (!pair_valid && !write_valid && macro_empty && !landing))
        else $error("head empty while entries wait behind it");
      assert (!landing || (head_count - {2'b00, pop}) <= 3'(HEADS - 2))
        else $error("refill word without room in the head");
      assert ((pop ? count_if[1] : count_if[0]) <= 3'(HEADS))
        else $error("head entries overflow");
      assert (!(write_valid && pair_valid))
        else $error("pair entry beside a word write");
      assert (!(write_valid && !word_in && (write_pointer + 8'd1 == read_pointer)))
        else $error("write into a full macro");
    end
  end

endmodule
