// Retry list of one subchannel and class: a FIFO of owed tokens in a 256x32 macro with head entries in flops.
module mcs_retry_list (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // STAMP
  input  logic [7:0]         stamp,
  input  logic               stamp_tick,    // stamp advances at the end of this cycle

  // PUSH AND POP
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

  localparam int HEADS = 4;

  // HEAD ENTRIES
  logic [HEADS-1:0][15:0] head_entry;
  logic [2:0]             head_count;
  logic [7:0]             wait_count;

  // TAIL PATH
  logic                   pair_valid;
  logic [15:0]            pair_entry;
  logic                   write_valid;
  logic [15:0]            write_upper;      // newer entry of the word, the older one stays in pair_entry
  logic [8:0]             write_pointer;
  logic [8:0]             read_pointer;
  logic                   landing;          // refill word arrives from the macro this cycle

  // MACRO PORT
  mcs_pkg::bist_bus_t     bist_q;
  logic                   mem_ce;
  logic                   mem_we;
  logic [7:0]             mem_addr;
  logic [31:0]            mem_rdata;

  logic                   macro_empty;
  logic                   behind_empty;
  logic                   read_start;
  logic [8:0]             write_pointer_next;
  logic [8:0]             read_pointer_next;
  logic                   tail_empty_next;

  // Both outcomes of the grant are prepared, index 1 with a pop and 0 without,
  // and the late pop selects between them.
  logic [1:0]                        direct_if;
  logic [1:0]                        pair_move_if;
  logic [1:0][HEADS-1:0][15:0]       head_if;
  logic [1:0][2:0]                   count_if;
  logic [1:0][7:0]                   wait_if;
  logic                              direct;
  logic                              pair_move;
  logic                              to_pair;
  logic                              to_write;
  logic                              pair_valid_next;

  logic [7:0]             stamp_next;
  logic [7:0]             wait_second;
  logic [7:0]             wait_landing;
  logic [7:0]             wait_push;
  logic [7:0]             wait_pair;
  logic [7:0]             wait_kept;

  assign macro_empty  = (write_pointer == read_pointer);
  assign behind_empty = ~pair_valid & ~write_valid & macro_empty & ~landing;

  // MACRO SCHEDULE
  // A word write takes the port first. A refill read starts from registered state only,
  // so that the grant decision does not reach the macro pins in the same cycle.
  assign read_start = ~write_valid & ~macro_empty & ((head_count + (landing ? 3'd2 : 3'd0)) <= 3'd2);

  assign mem_ce   = write_valid | read_start;
  assign mem_we   = write_valid;
  assign mem_addr = write_valid ? write_pointer[7:0] : read_pointer[7:0];

  always_ff @(posedge clk) begin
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

  // CANDIDATE WAITS
  assign stamp_next   = stamp + {7'd0, stamp_tick};
  assign wait_second  = stamp_next - head_entry[1][7:0];
  assign wait_landing = stamp_next - mem_rdata[7:0];
  assign wait_push    = stamp_next - push_entry[7:0];
  assign wait_pair    = stamp_next - pair_entry[7:0];
  assign wait_kept    = (stamp_tick && wait_count != 8'hFF) ? wait_count + 8'd1 : wait_count;

  assign write_pointer_next = write_pointer + {8'd0, write_valid};
  assign read_pointer_next  = read_pointer + {8'd0, read_start};
  assign tail_empty_next    = ~read_start & (write_pointer_next == read_pointer_next);

  // HEAD UPDATE
  // A refusal enters the head flops only when nothing is queued behind them, so it can
  // be granted from the next cycle. Otherwise it pairs up and goes to the macro. A lone
  // entry in the pair register moves up once nothing older is behind the head.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] left;
      logic       room;
      logic       nonempty;
      logic       new_head;
      logic       empty_next;
      left = head_count - 3'(p);
      room = (p == 1) || (head_count != 3'(HEADS));
      direct_if[p]    = push_valid & room & behind_empty;
      pair_move_if[p] = pair_valid & ~push_valid & ~write_valid & macro_empty & ~landing & room;
      count_if[p]     = left + (landing ? 3'd2 : 3'd0) + {2'b00, direct_if[p]} + {2'b00, pair_move_if[p]};

      for (int i = 0; i < HEADS; i++) begin
        if (3'(i) < left) begin
          head_if[p][i] = (p == 1 && i < HEADS - 1) ? head_entry[i+1] : head_entry[i];
        end else if (landing && 3'(i) == left) begin
          head_if[p][i] = mem_rdata[15:0];
        end else if (landing && 3'(i) == left + 3'd1) begin
          head_if[p][i] = mem_rdata[31:16];
        end else if (direct_if[p] && 3'(i) == left) begin
          head_if[p][i] = push_entry;
        end else if (pair_move_if[p] && 3'(i) == left) begin
          head_if[p][i] = pair_entry;
        end else begin
          head_if[p][i] = head_entry[i];
        end
      end

      // The wait follows the head in stamp ticks. While the head flops are empty between a
      // pop and a refill it keeps counting for the popped head, so a saturated wait carries
      // over to the next head as its upper bound.
      nonempty   = (left != 3'd0) | landing | direct_if[p] | pair_move_if[p];
      new_head   = nonempty & ((p == 1) | (head_count == 3'd0));
      empty_next = ~nonempty & tail_empty_next & ~(push_valid & ~direct_if[p]);
      if (empty_next) begin
        wait_if[p] = 8'd0;
      end else if (new_head && wait_count != 8'hFF) begin
        if (p == 1 && head_count >= 3'd2) begin
          wait_if[p] = wait_second;
        end else if (landing) begin
          wait_if[p] = wait_landing;
        end else if (direct_if[p]) begin
          wait_if[p] = wait_push;
        end else begin
          wait_if[p] = wait_pair;
        end
      end else begin
        wait_if[p] = wait_kept;
      end
    end
  end

  assign direct    = pop ? direct_if[1] : direct_if[0];
  assign pair_move = pop ? pair_move_if[1] : pair_move_if[0];
  assign to_pair   = push_valid & ~direct & ~pair_valid;
  assign to_write  = push_valid & ~direct & pair_valid;

  assign pair_valid_next = to_pair | (pair_valid & ~to_write & ~pair_move);

  always_ff @(posedge clk) begin
    head_entry <= pop ? head_if[1] : head_if[0];
  end

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      write_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      landing       <= 1'b0;
    end else begin
      pair_valid    <= pair_valid_next;
      write_valid   <= to_write;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      landing       <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (to_pair) begin
      pair_entry <= push_entry;
    end
  end

  // The pair register keeps the older entry through the write cycle. A push in that
  // cycle may load it again, because the macro takes the word at the same edge.
  always_ff @(posedge clk) begin
    if (to_write) begin
      write_upper <= push_entry;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid)
        else $error("pop of an empty head");
      assert (!landing || (head_count - {2'b00, pop}) <= 3'd2)
        else $error("refill word without room in the head");
      assert ((pop ? count_if[1] : count_if[0]) <= 3'(HEADS))
        else $error("head entries overflow");
      assert (!(write_valid && (write_pointer[7:0] == read_pointer[7:0]) && (write_pointer[8] != read_pointer[8])))
        else $error("write into a full macro");
    end
  end

endmodule
