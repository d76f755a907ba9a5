`timescale 1ns / 10fs

// RESULTS
package gate_reset_pkg;

  localparam int PRINTED_PER_CHECK = 8;

  string checks[$];
  int    failures[string];

  function automatic void declare(string check);
    if (!failures.exists(check)) begin
      checks.push_back(check);
      failures[check] = 0;
    end
  endfunction

  function automatic void fail(string check, string message);
    declare(check);
    failures[check]++;
    if (failures[check] <= PRINTED_PER_CHECK) begin
      $display("FAIL %s: %s at %0.3f ns", check, message, $realtime);
    end
  endfunction

  function automatic void finish(string bench);
    int total = 0;
    foreach (checks[i]) begin
      if (failures[checks[i]] == 0) begin
        $display("PASS %s", checks[i]);
      end else begin
        $display("FAIL %s: %0d failures", checks[i], failures[checks[i]]);
        total += failures[checks[i]];
      end
    end
    if (checks.size() == 0) begin
      $display("RESULT FAIL %s no checks ran", bench);
    end else if (total == 0) begin
      $display("RESULT PASS %s %0d checks", bench, checks.size());
    end else begin
      $display("RESULT FAIL %s %0d failures", bench, total);
    end
  endfunction

endpackage

// A clock gate must pass every edge while its domain's reset is asserted, so
// its gated clock is 1 just after each such edge, never 0 or unknown.
module gate_reset_open_check #(
  parameter string CHECK = "gates_in_reset",
  parameter string GATE = "gate"
) (
  input logic clk,
  input logic reset_n,
  input logic gated_clk
);

  import gate_reset_pkg::*;

  int edges = 0;

  initial declare(CHECK);

  always @(posedge clk) begin
    bit in_reset;
    in_reset = (reset_n === 1'b0);
    #0.05;
    if (in_reset) begin
      edges++;
      if (gated_clk !== 1'b1) begin
        fail(CHECK, $sformatf("%s in %m passed no edge in a reset cycle (gated clock %b)", GATE, gated_clk));
      end
    end
  end

endmodule

// RETRY LIST AND ITS MACRO GATE
module gate_reset_list_tb;

  import gate_reset_pkg::*;

  localparam real CK_MC_NS = 1.0;
  localparam real DRIVE_NS = 0.3;           // inputs change this long after each rising edge
  localparam real STROBE_NS = 0.1;          // the macro pins are read this long before each rising edge
  localparam int  RESET_CYCLES = 16;
  localparam int  FILL = 20;                // five head places, seven macro words and one in the pair register
  localparam int  FILL_WORDS = (FILL - 5) / 2;
  localparam int  REFILL = 9;               // more than the head places, so that the macro is used again
  localparam int  IDLE_CYCLES = 400;
  localparam int  HEAD_TIMEOUT = 20;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [7:0]         stamp = 8'd100;
  logic               stamp_tick = 1'b0;
  logic               request_here = 1'b0;
  logic               push_valid = 1'b0;
  logic [15:0]        push_entry = '0;
  logic               pop = 1'b0;
  mcs_pkg::bist_bus_t bist_bus = '0;

  wire                head_valid;
  wire  [7:0]         head_tag;
  wire  [7:0]         head_wait;
  wire                bist_fail;

  mcs_retry_list dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .stamp        (stamp),
    .stamp_tick   (stamp_tick),
    .request_here (request_here),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .head_wait    (head_wait),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail)
  );

  initial forever #(CK_MC_NS / 2.0) clk = ~clk;

  task automatic next_cycle(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  // GATES DURING THE RESET
  gate_reset_open_check #(.CHECK("list_gates_in_reset"), .GATE("list gate")) u_list_open (
    .clk       (clk),
    .reset_n   (rst_n),
    .gated_clk (dut.u_list_gate.gated_clk)
  );

  gate_reset_open_check #(.CHECK("list_gates_in_reset"), .GATE("macro gate")) u_macro_open (
    .clk       (clk),
    .reset_n   (rst_n),
    .gated_clk (dut.u_sram.u_macro.clk)
  );

  // MACRO CLOCK AND READ DATA
  // The pins are read before each edge, and the rises of the macro clock are
  // counted between two reads, so the gated edge and the strobe never race.
  int  macro_rises = 0;
  int  macro_accesses = 0;
  int  macro_writes = 0;
  int  macro_reads = 0;
  int  held_cycles = 0;
  bit  access_due = 1'b0;
  bit  reset_due = 1'b1;
  bit  read_due = 1'b0;
  int  rises_seen = 0;
  logic [31:0] read_data_last;
  bit  read_data_valid = 1'b0;

  always @(posedge dut.u_sram.u_macro.clk) macro_rises++;

  always @(posedge clk) begin
    #(CK_MC_NS - STROBE_NS);
    if (macro_rises - rises_seen > 1) begin
      fail("macro_clock", $sformatf("%0d rises of the macro clock in one cycle", macro_rises - rises_seen));
    end
    if (macro_rises != rises_seen && !access_due && !reset_due) begin
      fail("macro_clock", "macro clock rose in a cycle with no access and rst_n high");
    end
    if (macro_rises == rises_seen && (access_due || reset_due)) begin
      fail("macro_clock", "macro clock stayed low in an access or reset cycle");
    end
    if (read_data_valid && !read_due && dut.u_sram.u_macro.rd_out !== read_data_last) begin
      fail("macro_read_hold", $sformatf("read data changed from %h to %h with no read", read_data_last,
                                         dut.u_sram.u_macro.rd_out));
    end
    if (read_data_valid && !read_due && dut.u_sram.rdata !== read_data_last) begin
      fail("macro_read_hold", "wrapper read data differs from the held macro data");
    end
    if (read_data_valid && !read_due) begin
      held_cycles++;
    end
    if (read_due) begin
      read_data_valid = 1'b1;
    end
    read_data_last = dut.u_sram.u_macro.rd_out;
    rises_seen = macro_rises;

    access_due = (dut.u_sram.u_macro.ce_in === 1'b1);
    reset_due = (rst_n !== 1'b1);
    read_due = access_due && (dut.u_sram.u_macro.we_in === 1'b0);
    if ($isunknown(dut.u_sram.u_macro.ce_in) && rst_n === 1'b1) begin
      fail("macro_clock", "macro chip enable unknown out of reset");
    end
    if (access_due) begin
      macro_accesses++;
      if (dut.u_sram.u_macro.we_in === 1'b1) begin
        macro_writes++;
      end else begin
        macro_reads++;
      end
    end
  end

  // STIMULUS
  task automatic push(logic [7:0] tag, logic [7:0] entry_stamp);
    request_here = 1'b1;
    push_valid = 1'b1;
    push_entry = {tag, entry_stamp};
    next_cycle();
    request_here = 1'b0;
    push_valid = 1'b0;
    push_entry = '0;
  endtask

  task automatic tick_stamp(int ticks);
    repeat (ticks) begin
      stamp_tick = 1'b1;
      @(posedge clk);
      stamp = stamp + 8'd1;
      #(DRIVE_NS);
      stamp_tick = 1'b0;
    end
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    next_cycle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic expect_empty(string check, int cycles);
    repeat (cycles) begin
      if (head_valid !== 1'b0 || head_wait !== 8'd0) begin
        fail(check, $sformatf("head_valid %b head_wait %h with the list empty", head_valid, head_wait));
      end
      next_cycle();
    end
  endtask

  // Pushes REFILL new entries whose stamps lie behind the static stamp, then
  // pops them one by one. Each must come out in order with its own wait.
  task automatic expect_fresh_list(string check, logic [7:0] first_tag);
    logic [7:0] entry_stamps [REFILL];
    int waited;
    for (int i = 0; i < REFILL; i++) begin
      entry_stamps[i] = stamp - 8'(3 + 7 * i);
      push(first_tag + 8'(i), entry_stamps[i]);
    end
    for (int i = 0; i < REFILL; i++) begin
      waited = 0;
      while (head_valid !== 1'b1 && waited < HEAD_TIMEOUT) begin
        next_cycle();
        waited++;
      end
      if (head_valid !== 1'b1) begin
        fail(check, $sformatf("entry %0d of %0d never reached the head", i, REFILL));
        return;
      end
      if (head_tag !== first_tag + 8'(i) || head_wait !== stamp - entry_stamps[i]) begin
        fail(check, $sformatf("head tag %h wait %0d, expected tag %h wait %0d", head_tag, head_wait,
                              first_tag + 8'(i), 8'(stamp - entry_stamps[i])));
      end
      pop = 1'b1;
      next_cycle();
      pop = 1'b0;
    end
    expect_empty(check, 20);
  endtask

  // Fills the list so that the head places, the pair register and macro words
  // hold entries. The head's wait is then run into saturation, so that a new
  // head after the reset can only show its own wait if the reset cleared it.
  task automatic fill(string check, logic [7:0] first_tag);
    int writes_before;
    writes_before = macro_writes;
    for (int i = 0; i < FILL; i++) begin
      push(first_tag + 8'(i), stamp - 8'd250);
    end
    tick_stamp(10);
    next_cycle(4);
    if (head_valid !== 1'b1 || head_tag !== first_tag || head_wait !== 8'd255) begin
      fail(check, $sformatf("after the fill head_valid %b tag %h wait %0d, expected 1 %h 255",
                            head_valid, head_tag, head_wait, first_tag));
    end
    if (macro_writes - writes_before != FILL_WORDS) begin
      fail(check, $sformatf("%0d word writes during the fill, expected %0d",
                            macro_writes - writes_before, FILL_WORDS));
    end
  endtask

  // Pops the filled list to its end, which shows that the pair register held
  // the last entry
  task automatic drain(string check, logic [7:0] first_tag);
    int waited;
    for (int i = 0; i < FILL; i++) begin
      waited = 0;
      while (head_valid !== 1'b1 && waited < HEAD_TIMEOUT) begin
        next_cycle();
        waited++;
      end
      if (head_valid !== 1'b1 || head_tag !== first_tag + 8'(i)) begin
        fail(check, $sformatf("drain entry %0d: head_valid %b tag %h, expected tag %h",
                              i, head_valid, head_tag, first_tag + 8'(i)));
        return;
      end
      pop = 1'b1;
      next_cycle();
      pop = 1'b0;
    end
  endtask

  // BIST ACCESSES
  // Reads through the collar while the list is empty, so the macro clock is
  // seen to follow the BIST chip enable too.
  task automatic bist_reads();
    int accesses_before;
    accesses_before = macro_accesses;
    bist_bus = '0;
    bist_bus.active = 1'b1;
    next_cycle(2);
    for (int i = 0; i < 12; i++) begin
      bist_bus.ce = (i % 3 != 2);
      bist_bus.addr = 8'(i);
      next_cycle();
    end
    bist_bus = '0;
    bist_bus.active = 1'b1;
    next_cycle(6);
    bist_bus = '0;
    next_cycle(6);
    if (macro_accesses - accesses_before != 8) begin
      fail("macro_clock", $sformatf("%0d macro accesses from 8 BIST reads", macro_accesses - accesses_before));
    end
  endtask

  // SEQUENCE
  initial begin
    declare("list_x_start");
    declare("list_reset_full_one_edge");
    declare("list_reset_full_minimum");
    declare("list_reset_full_idle");
    declare("list_reset_empty_idle");
    declare("macro_clock");
    declare("macro_read_hold");

    // X start, first reset at its minimum length
    #(DRIVE_NS);
    next_cycle(RESET_CYCLES);
    rst_n = 1'b1;
    // head_tag is data, qualified by head_valid, and the head entries have no
    // reset, so it is only recorded here. It is checked wherever head_valid is 1.
    $display("head_tag %b after the first reset", head_tag);
    for (int i = 0; i < 40; i++) begin
      if ($isunknown({head_valid, head_wait, bist_fail})) begin
        fail("list_x_start", $sformatf("output unknown %0d cycles after the release: head_valid %b wait %b bist_fail %b",
                                       i, head_valid, head_wait, bist_fail));
      end else if (head_valid !== 1'b0 || head_wait !== 8'd0 || bist_fail !== 1'b0) begin
        fail("list_x_start", "head_valid, head_wait or bist_fail not 0 after the first reset");
      end
      next_cycle();
    end
    expect_fresh_list("list_x_start", 8'h01);

    bist_reads();

    // Full list, reset for one edge
    fill("list_reset_full_one_edge", 8'h10);
    next_cycle(3);
    apply_reset(1);
    expect_empty("list_reset_full_one_edge", 40);
    expect_fresh_list("list_reset_full_one_edge", 8'h40);

    // Full list, reset at the minimum length
    fill("list_reset_full_minimum", 8'h50);
    next_cycle(3);
    apply_reset(RESET_CYCLES);
    expect_empty("list_reset_full_minimum", 40);
    expect_fresh_list("list_reset_full_minimum", 8'h70);

    // Full list left without a request for many cycles
    fill("list_reset_full_idle", 8'h80);
    next_cycle(IDLE_CYCLES);
    apply_reset(1);
    expect_empty("list_reset_full_idle", 40);
    expect_fresh_list("list_reset_full_idle", 8'hA0);

    // Emptied list left without a request for many cycles, with its gate shut
    fill("list_reset_empty_idle", 8'hB0);
    drain("list_reset_empty_idle", 8'hB0);
    expect_empty("list_reset_empty_idle", IDLE_CYCLES);
    apply_reset(RESET_CYCLES);
    expect_empty("list_reset_empty_idle", 40);
    expect_fresh_list("list_reset_empty_idle", 8'hD0);

    if (u_list_open.edges == 0 || u_macro_open.edges == 0) begin
      fail("list_gates_in_reset", "no reset edge seen at the gates");
    end
    if (macro_reads == 0 || held_cycles == 0) begin
      fail("macro_read_hold", $sformatf("%0d reads and %0d held cycles seen", macro_reads, held_cycles));
    end
    $display("macro accesses %0d (writes %0d, reads %0d), clock rises %0d, held read cycles %0d",
             macro_accesses, macro_writes, macro_reads, macro_rises, held_cycles);
    finish("gate_reset_list_tb");
    $finish;
  end

  initial begin
    #(200000.0);
    fail("list_watchdog", "the sequence did not end");
    finish("gate_reset_list_tb");
    $finish;
  end

endmodule

// OPEN-ROW TABLE
module gate_reset_rowhit_tb;

  import gate_reset_pkg::*;

  localparam real CK_MC_NS = 1.0;
  localparam real DRIVE_NS = 0.3;
  localparam int  RESET_CYCLES = 16;
  localparam int  DEPTH = 4;
  localparam int  OPENED = 6;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   evt_valid = 1'b0;
  logic                   evt_act = 1'b0;
  logic                   evt_all = 1'b0;
  logic [4:0]             evt_bank = '0;
  logic [17:0]            evt_row = '0;
  logic [DEPTH-1:0][4:0]  entry_bank = '0;
  logic [DEPTH-1:0][17:0] entry_row = '0;
  logic [4:0]             wr_bank = '0;
  logic [17:0]            wr_row = '0;

  wire  [DEPTH-1:0]       hit_update;
  wire  [DEPTH-1:0]       hit_value;
  wire                    wr_hit;

  mcs_rowhit #(
    .QUEUE_DEPTH (DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .seq_evt_valid (evt_valid),
    .seq_evt_act   (evt_act),
    .seq_evt_all   (evt_all),
    .seq_evt_bank  (evt_bank),
    .seq_evt_row   (evt_row),
    .entry_bank    (entry_bank),
    .entry_row     (entry_row),
    .hit_update    (hit_update),
    .hit_value     (hit_value),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_hit        (wr_hit)
  );

  initial forever #(CK_MC_NS / 2.0) clk = ~clk;

  task automatic next_cycle(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  logic [4:0]  banks [OPENED] = '{5'd0, 5'd3, 5'd7, 5'd12, 5'd20, 5'd31};

  // GATES DURING THE RESET
  gate_reset_open_check #(.CHECK("rowhit_gates_in_reset"), .GATE("flag gate")) u_flags_open (
    .clk       (clk),
    .reset_n   (rst_n),
    .gated_clk (dut.u_flags_gate.gated_clk)
  );

  for (genvar bank = 0; bank < 32; bank++) begin : g_row_open
    gate_reset_open_check #(.CHECK("rowhit_gates_in_reset"), .GATE("row gate")) u_row_open (
      .clk       (clk),
      .reset_n   (rst_n),
      .gated_clk (dut.g_bank[bank].u_row_gate.gated_clk)
    );
  end

  function automatic logic [17:0] row_of(int bank, int round);
    return 18'(bank * 1021 + round * 7919 + 1);
  endfunction

  task automatic activate(logic [4:0] bank, logic [17:0] row);
    evt_valid = 1'b1;
    evt_act = 1'b1;
    evt_all = 1'b0;
    evt_bank = bank;
    evt_row = row;
    next_cycle();
    evt_valid = 1'b0;
    evt_act = 1'b0;
    evt_bank = '0;
    evt_row = '0;
  endtask

  // The T3 lookup of one bank and row, after the events have settled
  task automatic lookup(string check, logic [4:0] bank, logic [17:0] row, logic expected);
    wr_bank = bank;
    wr_row = row;
    #0.1;
    if (wr_hit !== expected) begin
      fail(check, $sformatf("bank %0d row %h: wr_hit %b, expected %b", bank, row, wr_hit, expected));
    end
    if (hit_update !== '0) begin
      fail(check, $sformatf("hit_update %b with no event", hit_update));
    end
  endtask

  task automatic open_round(int round);
    foreach (banks[i]) begin
      activate(banks[i], row_of(banks[i], round));
    end
    next_cycle(3);
  endtask

  // Every bank opened before the reset must read closed after it, also at
  // its old row, and the table must open again at a new row.
  task automatic reset_round(string check, int round, int reset_cycles);
    open_round(round);
    foreach (banks[i]) begin
      lookup(check, banks[i], row_of(banks[i], round), 1'b1);
    end
    next_cycle(2);

    // The sequencer drives a row with no valid during the reset. Row gates that
    // open in the reset load it, so a bank left open would hit at this row.
    evt_row = row_of(31, round + 1);
    rst_n = 1'b0;
    next_cycle(reset_cycles);
    rst_n = 1'b1;
    next_cycle();
    evt_row = '0;
    next_cycle();
    for (int bank = 0; bank < 32; bank++) begin
      lookup(check, 5'(bank), row_of(bank, round), 1'b0);
      lookup(check, 5'(bank), row_of(31, round + 1), 1'b0);
      lookup(check, 5'(bank), '0, 1'b0);
    end
    next_cycle(4);

    // Entry 0 waits at the new row of bank 3, entry 1 at its old row
    entry_bank[0] = banks[1];
    entry_row[0] = row_of(banks[1], round + 1);
    entry_bank[1] = banks[1];
    entry_row[1] = row_of(banks[1], round);
    entry_bank[2] = banks[2];
    entry_row[2] = row_of(banks[2], round);
    entry_bank[3] = 5'd30;
    entry_row[3] = row_of(30, round);
    activate(banks[1], row_of(banks[1], round + 1));
    if (hit_update !== 4'b0011 || hit_value !== 4'b0001) begin
      fail(check, $sformatf("event to bank %0d applied as hit_update %b hit_value %b, expected 0011 0001",
                            banks[1], hit_update, hit_value));
    end
    next_cycle(3);
    lookup(check, banks[1], row_of(banks[1], round + 1), 1'b1);
    lookup(check, banks[1], row_of(banks[1], round), 1'b0);
    lookup(check, banks[2], row_of(banks[2], round), 1'b0);
    open_round(round + 2);
    foreach (banks[i]) begin
      lookup(check, banks[i], row_of(banks[i], round + 2), 1'b1);
      lookup(check, banks[i], row_of(banks[i], round), 1'b0);
    end

    // Close everything again for the next round
    evt_valid = 1'b1;
    evt_all = 1'b1;
    next_cycle();
    evt_valid = 1'b0;
    evt_all = 1'b0;
    next_cycle(3);
    foreach (banks[i]) begin
      lookup(check, banks[i], row_of(banks[i], round + 2), 1'b0);
    end
  endtask

  initial begin
    declare("rowhit_x_start");
    declare("rowhit_reset_one_edge");
    declare("rowhit_reset_minimum");

    #(DRIVE_NS);
    next_cycle(RESET_CYCLES);
    rst_n = 1'b1;
    next_cycle();
    for (int bank = 0; bank < 32; bank++) begin
      wr_bank = 5'(bank);
      wr_row = row_of(bank, 0);
      #0.1;
      if (wr_hit !== 1'b0 || hit_update !== '0) begin
        fail("rowhit_x_start", $sformatf("bank %0d: wr_hit %b hit_update %b after the first reset",
                                         bank, wr_hit, hit_update));
      end
    end

    reset_round("rowhit_reset_one_edge", 10, 1);
    reset_round("rowhit_reset_minimum", 20, RESET_CYCLES);
    if (u_flags_open.edges < 2 * RESET_CYCLES + 1) begin
      fail("rowhit_gates_in_reset", $sformatf("%0d reset edges seen at the flag gate", u_flags_open.edges));
    end

    finish("gate_reset_rowhit_tb");
    $finish;
  end

  initial begin
    #(100000.0);
    fail("rowhit_watchdog", "the sequence did not end");
    finish("gate_reset_rowhit_tb");
    $finish;
  end

endmodule

// CONFIGURATION CROSSING
module gate_reset_cdc_tb;

  import gate_reset_pkg::*;

  localparam real CK_MC_NS = 1.0;
  localparam real HCLK_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.3;
  localparam int  RESET_CK_MC_CYCLES = 20;  // 20 ns, the longer of 16 ck_mc and 8 hclk cycles
  localparam int  RESET_HCLK_CYCLES = 8;
  localparam int  SWEEP_HCLK_CYCLES = 8;    // from the launch edge past the end of its handshake
  localparam int  PHASES = 10;              // launch edges 0.05 to 0.95 ns after a ck_mc edge
  localparam int  LAND_CK_MC_CYCLES = 64;
  localparam real STATUS_AGE_NS = 9 * CK_MC_NS + 11 * HCLK_NS;

  typedef struct packed {
    logic [55:0] resv;
    logic [15:0] prio;
    logic [7:0]  shift;
  } word_t;

  localparam word_t RESET_WORD = '{resv: {8{7'd16}}, prio: 16'h048C, shift: 8'hAA};

  // Every field differs from the same field of any other word, so a capture
  // that mixes two words matches neither.
  function automatic word_t word_of(int number);
    word_t word;
    word.resv = {8{7'(number % 100 + 20)}};
    word.prio = 16'(number % 100 * 257 + 4369);
    word.shift = 8'(number % 100 + 17);
    return word;
  endfunction

  logic             hclk = 1'b0;
  logic             ck_mc = 1'b0;
  logic             hresetn = 1'b0;
  logic             rst_n = 1'b0;
  logic             cfg_write_h = 1'b0;
  mcs_pkg::status_t status = '0;

  word_t            ahb_word;
  word_t            write_word;

  wire              cfg_busy_h;
  mcs_pkg::status_t status_h;
  wire              cfg_valid;
  wire  [55:0]      cfg_resv;
  wire  [15:0]      cfg_prio;
  wire  [7:0]       cfg_shift;
  wire              bist_start;

  mcs_cfg_cdc dut (
    .scan_en      (1'b0),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .resv_h       (ahb_word.resv),
    .prio_h       (ahb_word.prio),
    .shift_h      (ahb_word.shift),
    .cfg_write_h  (cfg_write_h),
    .bist_start_h (1'b0),
    .cfg_busy_h   (cfg_busy_h),
    .status_h     (status_h),
    .clk          (ck_mc),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_resv     (cfg_resv),
    .cfg_prio     (cfg_prio),
    .cfg_shift    (cfg_shift),
    .bist_start   (bist_start),
    .status       (status)
  );

  // CLOCKS
  // Before each sweep point one low phase of hclk is stretched until a set time
  // after a ck_mc edge, so that the launch edge meets ck_mc at a chosen phase.
  bit  realign = 1'b0;
  real realign_ns = 0.0;

  initial forever #(CK_MC_NS / 2.0) ck_mc = ~ck_mc;

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0);
      if (realign) begin
        @(posedge ck_mc);
        #(realign_ns);
        realign = 1'b0;
      end
    end
  end

  // The bench is left just after the realigned edge
  task automatic realign_hclk(real after_ck_mc_ns);
    realign_ns = after_ck_mc_ns;
    realign = 1'b1;
    wait (!realign);
    #(DRIVE_NS);
  endtask

  // GATES DURING THE RESET
  gate_reset_open_check #(.CHECK("cdc_gates_in_reset"), .GATE("copies gate")) u_copies_open (
    .clk       (ck_mc),
    .reset_n   (rst_n),
    .gated_clk (dut.u_copies_gate.gated_clk)
  );

  gate_reset_open_check #(.CHECK("cdc_gates_in_reset"), .GATE("snapshot gate")) u_snapshot_open (
    .clk       (ck_mc),
    .reset_n   (rst_n),
    .gated_clk (dut.u_snapshot_gate.gated_clk)
  );

  gate_reset_open_check #(.CHECK("cdc_gates_in_reset"), .GATE("held gate")) u_held_open (
    .clk       (hclk),
    .reset_n   (hresetn),
    .gated_clk (dut.u_held_gate.gated_clk)
  );

  gate_reset_open_check #(.CHECK("cdc_gates_in_reset"), .GATE("status copy gate")) u_copy_open (
    .clk       (hclk),
    .reset_n   (hresetn),
    .gated_clk (dut.u_copy_gate.gated_clk)
  );

  task automatic hclk_cycle(int cycles = 1);
    repeat (cycles) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
  endtask

  task automatic ck_mc_cycle(int cycles = 1);
    repeat (cycles) begin
      @(posedge ck_mc);
      #(DRIVE_NS);
    end
  endtask

  // AHB REGISTERS
  // The bench stands in for the register block: a write strobe for one cycle,
  // the new value from the next, and the reset values at hresetn.
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_word <= RESET_WORD;
    end else if (cfg_write_h) begin
      ahb_word <= write_word;
    end
  end

  task automatic ahb_write(word_t word);
    write_word = word;
    cfg_write_h = 1'b1;
    hclk_cycle();
    cfg_write_h = 1'b0;
  endtask

  // STATUS SOURCE
  // A new status word in every ck_mc cycle, numbered so that each field can be
  // traced back to the word it came from.
  int  status_number = 0;
  real status_taken_ns [int];

  function automatic mcs_pkg::status_t status_of(int number);
    mcs_pkg::status_t word;
    word = '0;
    word.idle = number[0];
    word.bist_busy = number[1];
    word.bist_done = number[2];
    word.bist_fail = number[15:0] ^ 16'h5555;
    word.bist_cycles = number[13:0];
    word.accept_count = 32'(number);
    word.retry_count = ~32'(number);
    return word;
  endfunction

  always @(posedge ck_mc) begin
    #(DRIVE_NS);
    status_number++;
    status <= status_of(status_number);
    status_taken_ns[status_number] = $realtime - DRIVE_NS + CK_MC_NS;
  end

  // STATUS COPY
  // The copy reads the reset state from the first hclk edge of hresetn until
  // the first status transfer, and otherwise a whole status word, which must
  // be recent while no reset has acted for a while.
  bit  status_reset_state = 1'b0;
  bit  status_quiet = 1'b0;
  real status_release_ns = 0.0;
  int  status_transfers = 0;
  int  status_after_reset = 0;
  mcs_pkg::status_t status_last;

  function automatic bit carried_zero(mcs_pkg::status_t word);
    return {word.idle, word.bist_busy, word.bist_done, word.bist_fail, word.bist_cycles,
            word.accept_count, word.retry_count} == '0;
  endfunction

  always @(posedge hclk) begin
    bit in_reset;
    in_reset = (hresetn === 1'b0);
    #(DRIVE_NS);
    if ($isunknown({status_h.idle, status_h.bist_busy, status_h.bist_done, status_h.bist_fail,
                    status_h.bist_cycles, status_h.accept_count, status_h.retry_count, cfg_busy_h})) begin
      if (status_release_ns > 0.0) begin
        fail("cdc_status_copy", "status copy or cfg_busy_h unknown after the first reset");
      end
    end else if (in_reset) begin
      status_reset_state = 1'b1;
      if (!carried_zero(status_h)) begin
        fail("cdc_status_copy", "status copy does not read the reset state during hresetn");
      end
    end else if (status_reset_state && carried_zero(status_h)) begin
      if ($realtime - status_release_ns > LAND_CK_MC_CYCLES * CK_MC_NS) begin
        fail("cdc_status_copy", "no status transfer within 64 ck_mc cycles of the release of hresetn");
        status_reset_state = 1'b0;
      end
    end else begin
      if (status_reset_state) begin
        status_after_reset++;
      end
      status_reset_state = 1'b0;
      if (status_h.retry_count !== ~status_h.accept_count
          || status_h.bist_cycles !== status_h.accept_count[13:0]
          || status_h.bist_fail !== (status_h.accept_count[15:0] ^ 16'h5555)
          || {status_h.bist_done, status_h.bist_busy, status_h.idle} !== status_h.accept_count[2:0]) begin
        fail("cdc_status_copy", $sformatf("status copy mixes words: accept %h retry %h cycles %h fail %h",
                                          status_h.accept_count, status_h.retry_count,
                                          status_h.bist_cycles, status_h.bist_fail));
      end else if (status_quiet && status_taken_ns.exists(int'(status_h.accept_count))
                   && $realtime - status_taken_ns[int'(status_h.accept_count)] > STATUS_AGE_NS) begin
        fail("cdc_status_copy", $sformatf("status copy taken %0.1f ns before the read",
                                          $realtime - status_taken_ns[int'(status_h.accept_count)]));
      end
      if (status_h !== status_last) begin
        status_transfers++;
      end
    end
    status_last = status_h;
  end

  // CK_MC COPIES
  // Every value that the copies take is logged with the edge that loaded it.
  typedef struct {
    logic  valid;
    word_t word;
    real   time_ns;
  } capture_t;

  capture_t captures[$];
  logic     copies_last_valid;
  word_t    copies_last;

  always @(posedge ck_mc) begin
    bit in_reset;
    in_reset = (rst_n === 1'b0);
    #(DRIVE_NS);
    if (bist_start !== 1'b0 && rst_n === 1'b1) begin
      fail("cdc_bist_start", $sformatf("bist_start %b with no start written", bist_start));
    end
    if (in_reset) begin
      if (cfg_valid !== 1'b0 || {cfg_resv, cfg_prio, cfg_shift} !== '0) begin
        fail("cdc_ck_mc_reset", $sformatf("copies at a ck_mc reset edge: cfg_valid %b resv %h prio %h shift %h",
                                          cfg_valid, cfg_resv, cfg_prio, cfg_shift));
      end
    end
    if (cfg_valid !== copies_last_valid || {cfg_resv, cfg_prio, cfg_shift} !== copies_last) begin
      captures.push_back('{valid: cfg_valid, word: {cfg_resv, cfg_prio, cfg_shift}, time_ns: $realtime});
    end
    copies_last_valid = cfg_valid;
    copies_last = {cfg_resv, cfg_prio, cfg_shift};
  end

  function automatic string word_name(capture_t capture, word_t earlier, word_t launched, word_t later);
    if (!capture.valid && capture.word == '0) return "cleared";
    if ($isunknown({capture.valid, capture.word})) return "unknown";
    if (!capture.valid) return "invalid";
    if (capture.word == RESET_WORD) return "reset";
    if (capture.word == earlier) return "earlier";
    if (capture.word == launched) return "launched";
    if (capture.word == later) return "written after the launch";
    return "mixed";
  endfunction

  // Loads a word and waits until it is in ck_mc and the crossing is idle
  task automatic load(string check, word_t word);
    int waited = 0;
    ahb_write(word);
    while (!(cfg_valid === 1'b1 && {cfg_resv, cfg_prio, cfg_shift} === word && cfg_busy_h === 1'b0)
           && waited < 4 * LAND_CK_MC_CYCLES) begin
      ck_mc_cycle();
      waited++;
    end
    if (waited >= 4 * LAND_CK_MC_CYCLES) begin
      fail(check, "a configuration write did not land");
    end
    hclk_cycle(4);
  endtask

  // One sweep point: word A is launched, word B is written in the launch
  // cycle, and a reset of one domain asserts DELAY hclk cycles after the
  // launch edge.
  task automatic sweep_point(string check, bit hclk_reset, int delay, int phase, int number);
    word_t earlier;
    word_t launched;
    word_t later;
    word_t final_word;
    string name;
    string names;
    real release_ns;
    int landed;
    int cleared;
    int launched_seen;

    earlier = word_of(number);
    launched = word_of(number + 1);
    later = word_of(number + 2);
    hclk_cycle(2);
    load(check, earlier);
    realign_hclk(CK_MC_NS * (phase + 0.5) / PHASES);
    status_quiet = 1'b1;
    if (cfg_valid !== 1'b1 || cfg_resv == '0) begin
      fail(check, "configuration not loaded before the reset");
    end
    captures.delete();

    // Write A, then B in the cycle in which A launches
    ahb_write(launched);
    ahb_write(later);
    hclk_cycle(delay);
    status_quiet = 1'b0;
    if (hclk_reset) begin
      hresetn = 1'b0;
      hclk_cycle(RESET_HCLK_CYCLES);
      hresetn = 1'b1;
      status_release_ns = $realtime;
    end else begin
      ck_mc_cycle();
      rst_n = 1'b0;
      ck_mc_cycle(RESET_CK_MC_CYCLES);
      rst_n = 1'b1;
    end
    release_ns = $realtime;
    ck_mc_cycle(2 * LAND_CK_MC_CYCLES);
    status_quiet = 1'b1;

    // Judge the log of the copies
    final_word = hclk_reset ? RESET_WORD : later;
    landed = 0;
    cleared = 0;
    launched_seen = 0;
    names = "";
    foreach (captures[i]) begin
      name = word_name(captures[i], earlier, launched, later);
      names = {names, " ", name};
      if (name == "mixed" || name == "unknown" || name == "invalid") begin
        fail(check, $sformatf("ck_mc captured a %s word %h valid %b", name, captures[i].word, captures[i].valid));
      end
      if (name == "launched") begin
        launched_seen = 1;
      end
      if (name == "written after the launch" && !launched_seen && (hclk_reset || captures[i].time_ns <= release_ns)) begin
        fail(check, $sformatf("ck_mc captured word B in place of A, which was launched before B was written (edge at %0.3f ns, reset at launch + %0d hclk)",
                              captures[i].time_ns, delay));
      end
      if (name == "cleared") begin
        cleared = 1;
      end
      if (hclk_reset && name == "cleared") begin
        fail(check, "hresetn alone cleared the ck_mc copies");
      end
      if (!hclk_reset && captures[i].time_ns > release_ns && name != "written after the launch") begin
        fail(check, $sformatf("after the ck_mc reset the copies took the %s word", name));
      end
      if (i > 0 && word_name(captures[i - 1], earlier, launched, later) == (hclk_reset ? "reset" : "written after the launch")
          && (hclk_reset || captures[i - 1].time_ns > release_ns)) begin
        fail(check, $sformatf("copies changed to the %s word after the final word had landed", name));
      end
      if (captures[i].word == final_word && captures[i].valid === 1'b1) begin
        landed = 1;
        if (captures[i].time_ns - release_ns > LAND_CK_MC_CYCLES * CK_MC_NS) begin
          fail(check, $sformatf("final word landed %0.1f ns after the release", captures[i].time_ns - release_ns));
        end
      end
    end
    if (!landed || cfg_valid !== 1'b1 || {cfg_resv, cfg_prio, cfg_shift} !== final_word) begin
      fail(check, $sformatf("%s reset at launch + %0d hclk: copies end at valid %b word %h, expected %h",
                            hclk_reset ? "hclk" : "ck_mc", delay, cfg_valid,
                            {cfg_resv, cfg_prio, cfg_shift}, final_word));
    end
    if (!hclk_reset && !cleared) begin
      fail(check, $sformatf("ck_mc reset at launch + %0d hclk did not clear the copies", delay));
    end
    $display("%s delay %0d phase %0d:%s", check, delay, phase, names);
  endtask

  initial begin
    int number;
    declare("cdc_x_start");
    declare("cdc_ck_mc_reset");
    declare("cdc_sweep_ck_mc_reset");
    declare("cdc_sweep_hclk_reset");
    declare("cdc_status_copy");
    declare("cdc_bist_start");

    // X start, both resets together at the minimum length
    ahb_word = 'x;
    #(DRIVE_NS);
    ck_mc_cycle(RESET_CK_MC_CYCLES);
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    rst_n = 1'b1;
    status_release_ns = $realtime;
    ck_mc_cycle();
    if ($isunknown({cfg_valid, cfg_resv, cfg_prio, cfg_shift, bist_start, cfg_busy_h, status_h})) begin
      fail("cdc_x_start", $sformatf("unknown output after the first reset: cfg_valid %b cfg_busy_h %b bist_start %b",
                                    cfg_valid, cfg_busy_h, bist_start));
    end
    if (cfg_valid !== 1'b0 || cfg_busy_h !== 1'b1 || !carried_zero(status_h)) begin
      fail("cdc_x_start", "cfg_valid, cfg_busy_h or the status copy not at its reset value after the release");
    end
    ck_mc_cycle(LAND_CK_MC_CYCLES);
    if (cfg_valid !== 1'b1 || {cfg_resv, cfg_prio, cfg_shift} !== RESET_WORD || cfg_busy_h !== 1'b0) begin
      fail("cdc_x_start", "reset values not in ck_mc 64 cycles after the release");
    end

    number = 0;
    for (int delay = 0; delay <= SWEEP_HCLK_CYCLES; delay++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        sweep_point("cdc_sweep_ck_mc_reset", 1'b0, delay, phase, number);
        number += 3;
        sweep_point("cdc_sweep_hclk_reset", 1'b1, delay, phase, number);
        number += 3;
      end
    end

    if (u_copies_open.edges == 0 || u_snapshot_open.edges == 0 || u_held_open.edges == 0 || u_copy_open.edges == 0) begin
      fail("cdc_gates_in_reset", "no reset edge seen at one of the gates");
    end
    if (status_transfers < 100 || status_after_reset == 0) begin
      fail("cdc_status_copy", $sformatf("%0d status transfers seen, %0d after an hclk reset",
                                        status_transfers, status_after_reset));
    end
    $display("sweep points %0d, status transfers %0d", 2 * (SWEEP_HCLK_CYCLES + 1) * PHASES, status_transfers);
    finish("gate_reset_cdc_tb");
    $finish;
  end

  initial begin
    #(1000000.0);
    fail("cdc_watchdog", "the sweep did not end");
    finish("gate_reset_cdc_tb");
    $finish;
  end

endmodule
