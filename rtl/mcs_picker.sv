// Entry picker of one subchannel.
module mcs_picker #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // CONFIGURATION
  input  logic [15:0]                   cfg_prio,
  input  logic [7:0]                    cfg_shift,

  // SEQUENCER
  input  logic [31:0]                   seq_bank_ready,

  // ALLOCATION (T3)
  input  logic                          wr_valid,
  input  logic [5:0]                    wr_index,
  input  logic [4:0]                    wr_bank,

  // ENTRIES
  input  logic [QUEUE_DEPTH-1:0]        entry_waiting,
  input  logic [QUEUE_DEPTH-1:0][4:0]   entry_bank,
  input  logic [QUEUE_DEPTH-1:0][1:0]   entry_class,
  input  logic [QUEUE_DEPTH-1:0][6:0]   entry_age,
  input  logic [QUEUE_DEPTH-1:0]        entry_urgent,
  input  logic [QUEUE_DEPTH-1:0]        entry_hit,

  // COMMAND PORT
  input  logic                          pick_advance,    // the pick in P2 moves on to P3
  input  logic                          release_valid,   // a command was taken in the previous cycle
  input  logic [2:0]                    release_group,

  // PICK IN P2 AND P3
  output logic                          pick_valid,      // a pick is in P2
  output logic [5:0]                    pick_index,
  output logic                          pick_hit
);

  localparam int ENTRIES = 64;
  localparam int GROUPS = 8;
  localparam int CLASSES = 4;

  // Key, most important first: ready, class rank (2), urgent, row hit, age (7).
  localparam int KEY_READY = 11;
  localparam int KEY_HIT = 7;

  typedef struct packed {
    logic [11:0] key;
    logic [5:0]  index;
  } entry_key_t;

  typedef struct packed {
    logic [11:0] key;
    logic [5:0]  index;
    logic [2:0]  group;
    logic [1:0]  qos_class;
  } candidate_t;

  // The right-hand side must be strictly higher, so the lower index wins a
  // tie. The ready bits steer the choice on their own, so that the fields of
  // entries that were never written cannot make a select unknown.
  function automatic logic takes_high(logic [11:0] low, logic [11:0] high);
    return high[KEY_READY] && (!low[KEY_READY] || high > low);
  endfunction

  function automatic entry_key_t higher_entry(entry_key_t low, entry_key_t high);
    return takes_high(low.key, high.key) ? high : low;
  endfunction

  function automatic candidate_t higher_candidate(candidate_t low, candidate_t high);
    return takes_high(low.key, high.key) ? high : low;
  endfunction

  logic [31:0]                    bank_ready;
  logic [GROUPS-1:0]              group_hold;
  logic [2:0]                     pick_group;

  logic [CLASSES-1:0][7:0]        starve;
  logic [1:0]                     turn;            // round-robin pointer of the capped classes
  logic [CLASSES-1:0]             capped;
  logic [CLASSES-1:0][4:0]        aged;
  logic [CLASSES-1:0][1:0]        turn_distance;
  logic [CLASSES-1:0][1:0]        class_rank_next;
  logic [CLASSES-1:0][1:0]        class_rank;

  logic [ENTRIES-1:0]             ready_next;
  logic [ENTRIES-1:0]             ready_early;     // registered a cycle ahead of P0
  logic [ENTRIES-1:0]             ready;
  entry_key_t [ENTRIES-1:0]       entry_key;
  logic [ENTRIES-1:0][2:0]        padded_group;
  logic [ENTRIES-1:0][1:0]        padded_class;
  logic [CLASSES-1:0]             class_ready_next;
  logic [CLASSES-1:0]             class_ready;

  entry_key_t [GROUPS-1:0][3:0]   level1;
  entry_key_t [GROUPS-1:0][1:0]   level2;
  entry_key_t [GROUPS-1:0]        level3;

  logic [GROUPS-1:0][11:0]        group_key;
  logic [GROUPS-1:0][2:0]         group_position;

  candidate_t [GROUPS-1:0]        candidate;
  candidate_t [3:0]               level4;
  candidate_t [1:0]               level5;
  candidate_t                     winner;
  logic                           commit;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    bank_ready <= seq_bank_ready;
  end

  // CLASS RANK
  // A class whose aged term has reached 16 is capped. Capped classes rank
  // first, in round-robin order from the turn pointer, and the others follow
  // by PRIO + aged term. Only the uncapped sum is needed, so it stays 5 bits.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [7:0] boost;
      boost = starve[c] >> cfg_shift[2*c +: 2];
      capped[c] = |boost[7:4];
      aged[c] = {1'b0, cfg_prio[4*c +: 4]} + {1'b0, boost[3:0]};
      turn_distance[c] = 2'(c) - turn;
    end

    for (int c = 0; c < CLASSES; c++) begin
      class_rank_next[c] = 2'd0;
      for (int d = 0; d < CLASSES; d++) begin
        logic above;
        if (capped[c] != capped[d]) begin
          above = capped[c];
        end else if (capped[c]) begin
          above = turn_distance[c] < turn_distance[d];
        end else begin
          above = aged[c] > aged[d] || (aged[c] == aged[d] && c < d);
        end
        if (d != c && above) begin
          class_rank_next[c] = class_rank_next[c] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    class_rank <= class_rank_next;
  end

  // READY, ONE CYCLE AHEAD
  // An entry written in T3 takes its bank from the write, so that it is a
  // candidate in T4. A picked entry is covered by the hold of its bank group.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    if (i < QUEUE_DEPTH) begin : g_used
      logic       written;
      logic [4:0] bank;

      assign written = wr_valid && wr_index == 6'(i);
      assign bank = written ? wr_bank : entry_bank[i];
      assign ready_next[i] = (written || entry_waiting[i])
                          && bank_ready[bank]
                          && !group_hold[bank[4:2]];
    end else begin : g_unused
      assign ready_next[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_early <= '0;
    end else begin
      ready_early <= ready_next;
    end
  end

  // P0: KEYS
  // The hold of the pick in P2 is not yet in the ready bits, so its bank
  // group, and with it the picked entry, is masked here.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_key
    if (i < QUEUE_DEPTH) begin : g_used
      assign ready[i] = ready_early[i] && !(pick_valid && entry_bank[i][4:2] == pick_group);
      assign entry_key[i].key = {ready[i], class_rank[entry_class[i]], entry_urgent[i], entry_hit[i], entry_age[i]};
      assign padded_group[i] = entry_bank[i][4:2];
      assign padded_class[i] = entry_class[i];
    end else begin : g_unused
      assign ready[i] = 1'b0;
      assign entry_key[i].key = '0;
      assign padded_group[i] = '0;
      assign padded_class[i] = '0;
    end
    assign entry_key[i].index = 6'(i);
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_ready_next[c] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        class_ready_next[c] = class_ready_next[c] || (ready[i] && entry_class[i] == 2'(c));
      end
    end
  end

  // P0: FIRST THREE TREE LEVELS
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        level1[g][k] = higher_entry(entry_key[8*g + 2*k], entry_key[8*g + 2*k + 1]);
      end
      for (int k = 0; k < 2; k++) begin
        level2[g][k] = higher_entry(level1[g][2*k], level1[g][2*k + 1]);
      end
      level3[g] = higher_entry(level2[g][0], level2[g][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_key[g] <= level3[g].key;
      group_position[g] <= level3[g].index[2:0];
    end
    class_ready <= class_ready_next;
  end

  // P1: LAST THREE TREE LEVELS
  // Bank group and class of each group winner are read from the entries here,
  // which is safe because a waiting entry's fields do not change.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate[g].key = group_key[g];
      candidate[g].index = {3'(g), group_position[g]};
      candidate[g].group = padded_group[8*g + int'(group_position[g])];
      candidate[g].qos_class = padded_class[8*g + int'(group_position[g])];
    end
    for (int k = 0; k < 4; k++) begin
      level4[k] = higher_candidate(candidate[2*k], candidate[2*k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      level5[k] = higher_candidate(level4[2*k], level4[2*k + 1]);
    end
    winner = higher_candidate(level5[0], level5[1]);
  end

  // A new pick waits until P2 is free, which also spaces picks two cycles apart.
  assign commit = winner.key[KEY_READY] && !pick_valid;

  // PICK AND HOLD STATE
  // A bank group is held from its pick until the cycle after its command is
  // taken. The ready bits then follow bank_ready from the third cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      group_hold <= '0;
    end else begin
      pick_valid <= commit || (pick_valid && !pick_advance);
      for (int g = 0; g < GROUPS; g++) begin
        if (commit && winner.group == 3'(g)) begin
          group_hold[g] <= 1'b1;
        end else if (release_valid && release_group == 3'(g)) begin
          group_hold[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pick_index <= winner.index;
      pick_group <= winner.group;
      pick_hit <= winner.key[KEY_HIT];
    end
  end

  // STARVE COUNTERS AND TURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve <= '0;
      turn <= 2'd0;
    end else if (commit) begin
      turn <= winner.qos_class + 2'd1;
      for (int c = 0; c < CLASSES; c++) begin
        if (winner.qos_class == 2'(c)) begin
          starve[c] <= '0;
        end else if (class_ready[c] && starve[c] != 8'hFF) begin
          starve[c] <= starve[c] + 8'd1;
        end
      end
    end
  end

endmodule
