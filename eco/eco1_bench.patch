--- a/tb/models/fakeram7_256x32.sv
+++ b/tb/models/fakeram7_256x32.sv
@@ -11,10 +11,12 @@
 
   // PLANTED FAULT
   // +sram_fault=N makes data bit 0 of address 5 stuck at 1 in the macro whose BIST
-  // index is N, found from the instance path.
+  // index is N, found from the instance path. With +sram_fault_ns=T the fault acts
+  // only from T ns on, so that a run before T passes and a run after it fails.
   localparam int FAULT_ADDRESS = 5;
 
-  bit fault;
+  bit  fault;
+  real fault_from_ns;
 
   function automatic int digit_at(string text, int position);
     if (position >= text.len()) begin
@@ -66,10 +68,16 @@
   initial begin
     int selected;
     fault = 1'b0;
+    fault_from_ns = 0.0;
+    void'($value$plusargs("sram_fault_ns=%f", fault_from_ns));
     if ($value$plusargs("sram_fault=%d", selected)) begin
       fault = (bist_index($sformatf("%m")) == selected);
       if (fault) begin
-        $display("fakeram7_256x32 %m: data bit 0 of address %0d stuck at 1", FAULT_ADDRESS);
+        if (fault_from_ns > 0.0) begin
+          $display("fakeram7_256x32 %m: data bit 0 of address %0d stuck at 1 from %0.1f ns", FAULT_ADDRESS, fault_from_ns);
+        end else begin
+          $display("fakeram7_256x32 %m: data bit 0 of address %0d stuck at 1", FAULT_ADDRESS);
+        end
       end
     end
   end
@@ -80,12 +88,12 @@
     if (ce_in) begin
       if (we_in) begin
         mem[addr_in] <= wd_in;
-        if (fault && int'(addr_in) == FAULT_ADDRESS) begin
+        if (fault && $realtime >= fault_from_ns && int'(addr_in) == FAULT_ADDRESS) begin
           mem[addr_in][0] <= 1'b1;
         end
       end else begin
         rd_out <= mem[addr_in];
-        if (fault && int'(addr_in) == FAULT_ADDRESS) begin
+        if (fault && $realtime >= fault_from_ns && int'(addr_in) == FAULT_ADDRESS) begin
           rd_out[0] <= 1'b1;
         end
       end
--- a/tb/models/fakeram7_64x28.sv
+++ b/tb/models/fakeram7_64x28.sv
@@ -11,10 +11,12 @@
 
   // PLANTED FAULT
   // +sram_fault=N makes data bit 0 of address 5 stuck at 1 in the macro whose BIST
-  // index is N, found from the instance path.
+  // index is N, found from the instance path. With +sram_fault_ns=T the fault acts
+  // only from T ns on, so that a run before T passes and a run after it fails.
   localparam int FAULT_ADDRESS = 5;
 
-  bit fault;
+  bit  fault;
+  real fault_from_ns;
 
   function automatic int digit_at(string text, int position);
     if (position >= text.len()) begin
@@ -66,10 +68,16 @@
   initial begin
     int selected;
     fault = 1'b0;
+    fault_from_ns = 0.0;
+    void'($value$plusargs("sram_fault_ns=%f", fault_from_ns));
     if ($value$plusargs("sram_fault=%d", selected)) begin
       fault = (bist_index($sformatf("%m")) == selected);
       if (fault) begin
-        $display("fakeram7_64x28 %m: data bit 0 of address %0d stuck at 1", FAULT_ADDRESS);
+        if (fault_from_ns > 0.0) begin
+          $display("fakeram7_64x28 %m: data bit 0 of address %0d stuck at 1 from %0.1f ns", FAULT_ADDRESS, fault_from_ns);
+        end else begin
+          $display("fakeram7_64x28 %m: data bit 0 of address %0d stuck at 1", FAULT_ADDRESS);
+        end
       end
     end
   end
@@ -80,12 +88,12 @@
     if (ce_in) begin
       if (we_in) begin
         mem[addr_in] <= wd_in;
-        if (fault && int'(addr_in) == FAULT_ADDRESS) begin
+        if (fault && $realtime >= fault_from_ns && int'(addr_in) == FAULT_ADDRESS) begin
           mem[addr_in][0] <= 1'b1;
         end
       end else begin
         rd_out <= mem[addr_in];
-        if (fault && int'(addr_in) == FAULT_ADDRESS) begin
+        if (fault && $realtime >= fault_from_ns && int'(addr_in) == FAULT_ADDRESS) begin
           rd_out[0] <= 1'b1;
         end
       end
--- a/tb/pothole_mcs_tb.sv
+++ b/tb/pothole_mcs_tb.sv
@@ -2445,11 +2445,361 @@
       bist_state_cycle = cycle;
       bist_seen_low = 0;
     end else begin
-      error_event(ERROR_REFUSED, cycle, 1);
+      // a start written during a ck_mc reset is dropped without an error
+      error_event(ERROR_REFUSED, cycle, mc_up);
     end
   endfunction
 
   // ==========================================================================
+  // BIST STATUS WAIT
+  // From the write of a start that is taken, STATUS reads as a run in progress and
+  // BIST_RESULT as 0 until the answer of that start has come back over the crossing.
+  // ==========================================================================
+  localparam int WAIT_BOUND      = 88;     // write of BIST_START to its answer, ck_mc cycles
+  localparam int DONE_FALL_BOUND = 31;     // write of BIST_START to the fall of bist_done
+  localparam int DONE_FALL_IDLE  = 8;      // the same with no configuration transfer under way
+  localparam int ROUND_TRIP_MAX  = 12;     // status round trip of 8 ck_mc and 8 hclk cycles, in hclk cycles
+  localparam int RUN_CYCLES      = 5125;   // BIST_CYCLES at the end of a full run
+  localparam int MISS_LIMIT      = 8;
+
+  localparam int WAIT_ACCEPT  = 0;
+  localparam int WAIT_REFUSE  = 1;
+  localparam int WAIT_RUNNING = 2;
+  localparam int WAIT_CHANNEL = 3;
+  localparam int WAIT_BUS     = 4;
+
+  localparam int POLL_READ  = 0;
+  localparam int POLL_START = 1;
+  localparam int POLL_WRITE = 2;
+
+  localparam bit [2:0] FIELDS_HELD = 3'b001;   // {BIST_FAIL, BIST_DONE, BIST_BUSY} of a run in progress
+
+  // edges of both clocks and of bist_done
+  int        hclk_rises;
+  real       hclk_rise_ns [256];
+  int        ck_rises;
+  real       ck_first_ns;
+  real       ck_step_ns;
+  real       ck_last_ns;
+  logic      done_last;
+  real       done_fall_ns;
+  real       done_rise_ns;
+
+  // transfers of the BIST tests in bus order
+  int        poll_op [$];
+  int        poll_action [$];
+  int        poll_kind [$];
+  int        poll_last_id;
+  int        poll_starts;         // starts pushed and not yet judged
+
+  // the wait being judged
+  int        hold_kind;
+  int        hold_reset_kind;
+  bit        hold_open;
+  bit        hold_was_open;         // the wait before this start was still open at its write
+  real       hold_write_ns;
+  real       hold_run_ns;           // write of the start that began the run in progress
+  real       hold_reset_ns;         // fall of a reset met by the wait
+  real       hold_release_ns;
+  bit [2:0]  hold_prev_fields;
+  bit [31:0] hold_prev_result;
+  bit [2:0]  hold_new_fields;
+  bit [31:0] hold_new_result;
+  bit [2:0]  hold_now_fields;       // settled state that the next start finds
+  bit [31:0] hold_now_result;
+  bit [31:0] hold_run_expect;       // BIST_RESULT of the next accepted run
+  bit        hold_done_shown;
+  bit        hold_result_shown;
+  int        hold_done_edge;
+  bit        hold_refused_due;
+  bit        hold_fall_due;
+  bit        hold_late_noted;
+  int        hold_bus_phase;        // after hresetn: 0 reset value, 1 previous state, 2 new run
+  int        hold_answer_edge;
+  int        hold_answer_cycles;
+  bit [31:0] hold_last_status;
+  bit [31:0] hold_last_error;
+  bit [31:0] hold_last_result;
+  real       mc_fall_ns;
+  real       mc_rise_ns;
+
+  // figures
+  int        stale_reads;
+  int        bist_polls;
+  int        bist_misses;
+  int        wait_worst;
+  int        wait_count;
+  int        fall_worst;
+  int        fall_count;
+  int        fall_bound = DONE_FALL_BOUND;
+  int        channel_wait_worst;
+  int        channel_count;
+  int        channel_last;
+  int        bus_prev_reads;
+
+  always @(posedge hclk) begin
+    hclk_rises++;
+    hclk_rise_ns[hclk_rises % 256] = $realtime;
+  end
+
+  always @(posedge ck_mc) begin
+    ck_rises++;
+    if (ck_rises == 1) ck_first_ns = $realtime;
+    if (ck_rises == 2) ck_step_ns = $realtime - ck_first_ns;
+    ck_last_ns = $realtime;
+  end
+
+  // bist_done is registered at the rising edge, so the falling edge sees the new value
+  always @(negedge ck_mc) begin
+    if (done_last === 1'b1 && bist_done === 1'b0) done_fall_ns = ck_last_ns;
+    if (done_last === 1'b0 && bist_done === 1'b1) done_rise_ns = ck_last_ns;
+    done_last = bist_done;
+  end
+
+  always @(negedge mc_rst_n) mc_fall_ns = $realtime;
+  always @(posedge mc_rst_n) mc_rise_ns = $realtime;
+
+  function automatic int ck_rises_by(real t);
+    if (ck_rises < 2 || t < ck_first_ns) return 0;
+    return int'($floor((t - ck_first_ns) / ck_step_ns + 0.001)) + 1;
+  endfunction
+
+  // ck_mc rising edges after from_ns, up to and including to_ns
+  function automatic int ck_between(real from_ns, real to_ns);
+    return ck_rises_by(to_ns) - ck_rises_by(from_ns);
+  endfunction
+
+  function automatic void hold_miss(string text);
+    bist_misses++;
+    if (bist_misses <= MISS_LIMIT) fail(text);
+  endfunction
+
+  function automatic void hold_stale(string text);
+    stale_reads++;
+    hold_miss({"stale: ", text});
+  endfunction
+
+  function automatic void hold_start(int kind, real t);
+    hold_was_open = hold_open;
+    hold_open = 1;
+    hold_write_ns = t;
+    hold_late_noted = 0;
+    hold_refused_due = 0;
+    hold_reset_ns = FAR;
+    hold_release_ns = FAR;
+    hold_fall_due = 0;
+    if (kind == WAIT_RUNNING) begin
+      hold_kind = WAIT_RUNNING;
+      return;
+    end
+    hold_kind = kind;
+    hold_prev_fields = hold_now_fields;
+    hold_prev_result = hold_now_result;
+    hold_done_shown = 0;
+    hold_result_shown = 0;
+    hold_bus_phase = 0;
+    if (kind == WAIT_CHANNEL && mc_rst_n === 1'b1) hold_release_ns = mc_rise_ns;
+    if (kind == WAIT_ACCEPT) begin
+      hold_run_ns = t;
+      hold_new_result = hold_run_expect;
+      hold_new_fields = {|hold_run_expect[15:0], 2'b10};
+      hold_fall_due = done_last === 1'b1 || done_fall_ns > t;
+    end
+  endfunction
+
+  // a reset of either domain met by the wait from reset_ns on
+  function automatic void hold_reset(int kind, real reset_ns);
+    hold_reset_kind = kind;
+    hold_reset_ns = reset_ns;
+    hold_release_ns = FAR;
+    hold_open = 1;
+    hold_late_noted = 0;
+    hold_bus_phase = 0;
+    hold_fall_due = 0;
+  endfunction
+
+  function automatic void hold_judge(bit [11:0] a, bit [31:0] v, real t, int edge_index);
+    bit        status;
+    bit [2:0]  f;
+    bit        held;
+    bit        prev;
+    bit        prev_done;
+    bit        fresh;
+    bit        zero;
+    int        rules;
+    int        waited;
+    int        phase;
+    string     name;
+
+    if (a == REG_ERROR) begin
+      hold_last_error = v;
+      if (hold_refused_due && !v[ERROR_REFUSED]) begin
+        hold_stale($sformatf("STATUS showed the previous values %0d ck_mc cycles after a refused BIST start, and ERROR.BIST_REFUSED was still clear after it",
+                           hold_answer_cycles));
+      end
+      hold_refused_due = 0;
+      return;
+    end
+    // BIST_CYCLES is not held, so a refused start leaves the count of the last run readable
+    if (a == REG_BIST_CYCLES && hold_kind == WAIT_REFUSE && hold_prev_fields[1] && hold_reset_ns == FAR && v != RUN_CYCLES) begin
+      hold_miss($sformatf("BIST_CYCLES reads %0d %0d ck_mc cycles after a refused BIST start, expected the %0d of the last run",
+                          v, ck_between(hold_write_ns, t), RUN_CYCLES));
+    end
+    if (a != REG_STATUS && a != REG_BIST_RESULT) return;
+
+    status = a == REG_STATUS;
+    name = status ? "STATUS" : "BIST_RESULT";
+    if (status) hold_last_status = v;
+    else hold_last_result = v;
+    bist_polls++;
+    f = v[3:1];
+    held = status ? f == FIELDS_HELD : v == 0;
+    prev = status ? f == hold_prev_fields : v == hold_prev_result;
+    prev_done = prev && !held && (status ? hold_prev_fields[1] : hold_prev_result != 0);
+    waited = ck_between(hold_write_ns, t);
+    rules = t >= hold_reset_ns ? hold_reset_kind : hold_kind;
+
+    case (rules)
+      WAIT_ACCEPT, WAIT_RUNNING: begin
+        fresh = status ? f == hold_new_fields : v == hold_new_result;
+        if (status ? hold_done_shown : hold_result_shown) begin
+          if (!fresh) hold_miss($sformatf("%s reads %h after the run showed its end, expected %h", name, v,
+                                        status ? 32'(hold_new_fields) << 1 : hold_new_result));
+        end else if (fresh && done_rise_ns > hold_run_ns && t > done_rise_ns) begin
+          if (status) begin
+            hold_done_shown = 1;
+            hold_done_edge = edge_index;
+          end else begin
+            hold_result_shown = 1;
+          end
+        end else if (!held) begin
+          if (prev_done) hold_stale($sformatf("%s reads %h %0d ck_mc cycles after the BIST start, the previous run's value", name, v, waited));
+          else hold_miss($sformatf("%s reads %h %0d ck_mc cycles after the BIST start, expected a run in progress", name, v, waited));
+        end else if (done_rise_ns > hold_run_ns && ck_between(done_rise_ns, t) > STATUS_AGE && !hold_late_noted) begin
+          hold_late_noted = 1;
+          hold_miss($sformatf("%s still reads %h %0d ck_mc cycles after bist_done rose", name, v, ck_between(done_rise_ns, t)));
+        end
+      end
+
+      WAIT_REFUSE: begin
+        if (hold_open) begin
+          if (prev && !held) begin
+            hold_open = 0;
+            hold_answer_edge = edge_index;
+            hold_answer_cycles = waited;
+            hold_refused_due = 1;
+            wait_count++;
+            if (waited > wait_worst) wait_worst = waited;
+            if (waited > WAIT_BOUND) hold_miss($sformatf("the wait of a refused BIST start lasted %0d ck_mc cycles, more than %0d", waited, WAIT_BOUND));
+          end else if (!held) begin
+            hold_miss($sformatf("%s reads %h %0d ck_mc cycles after a refused BIST start, expected the held value or %h", name, v, waited,
+                              status ? 32'(hold_prev_fields) << 1 : hold_prev_result));
+          end else if (waited > WAIT_BOUND && !hold_late_noted) begin
+            hold_late_noted = 1;
+            hold_miss($sformatf("%s still held %0d ck_mc cycles after a refused BIST start", name, waited));
+          end
+        end else if (!prev) begin
+          hold_miss($sformatf("%s reads %h after the wait of a refused BIST start ended, expected the previous value %h", name, v,
+                            status ? 32'(hold_prev_fields) << 1 : hold_prev_result));
+        end
+      end
+
+      WAIT_CHANNEL: begin
+        zero = status ? f == 0 : v == 0;
+        if (hold_open) begin
+          if (zero && !held) begin
+            if (t < hold_release_ns) hold_miss($sformatf("STATUS reads %h during the ck_mc reset, expected the held value until a status after the restart", v));
+            hold_open = 0;
+            channel_count++;
+            channel_last = ck_between(hold_release_ns, t);
+            if (ck_between(hold_release_ns, t) > channel_wait_worst) channel_wait_worst = ck_between(hold_release_ns, t);
+            if (ck_between(hold_release_ns, t) > WAIT_BOUND) hold_miss($sformatf("STATUS held %0d ck_mc cycles after the release of mc_rst_n", ck_between(hold_release_ns, t)));
+          end else if (!held) begin
+            if (prev_done) hold_stale($sformatf("%s reads %h %0d ck_mc cycles after the BIST start, around a ck_mc reset", name, v, waited));
+            else hold_miss($sformatf("%s reads %h %0d ck_mc cycles after the BIST start, around a ck_mc reset", name, v, waited));
+          end else if (t > hold_release_ns && ck_between(hold_release_ns, t) > WAIT_BOUND && !hold_late_noted) begin
+            hold_late_noted = 1;
+            hold_miss($sformatf("%s still held %0d ck_mc cycles after the release of mc_rst_n", name, ck_between(hold_release_ns, t)));
+          end
+        end else if (!zero) begin
+          if (prev_done) hold_stale($sformatf("%s reads %h after the ck_mc reset state was shown", name, v));
+          else hold_miss($sformatf("%s reads %h after the ck_mc reset state was shown", name, v));
+        end
+      end
+
+      WAIT_BUS: begin
+        if (t < hold_release_ns) hold_miss($sformatf("%s read during hresetn", name));
+        if (status) begin
+          if (f == 0 && !v[STATUS_IDLE]) phase = 0;
+          else if (f == hold_prev_fields) phase = 1;
+          else if (f == FIELDS_HELD) phase = 2;
+          else phase = 3;
+          if (phase == 3) begin
+            hold_miss($sformatf("STATUS reads %h after hresetn, expected 0x00000010, the previous state or a run", v));
+          end else if (phase < hold_bus_phase) begin
+            if (phase == 1 && hold_prev_fields[1]) hold_stale($sformatf("STATUS reads %h after hresetn, once the new run had shown", v));
+            else hold_miss($sformatf("STATUS reads %h after hresetn, after it had shown the ck_mc state", v));
+          end else begin
+            hold_bus_phase = phase;
+          end
+          if (phase == 1) bus_prev_reads++;
+        end else begin
+          if (v != 0 && v != hold_prev_result) hold_miss($sformatf("BIST_RESULT reads %h after hresetn, expected 0 or %h", v, hold_prev_result));
+          else if (v != 0 && hold_bus_phase == 2) hold_stale($sformatf("BIST_RESULT reads %h after hresetn, once the new run had shown", v));
+          else if (v != 0 && hold_bus_phase == 0) hold_bus_phase = 1;
+        end
+      end
+
+      default: ;
+    endcase
+  endfunction
+
+  // completed transfers of the BIST tests, judged in bus order
+  function automatic void poll_collect();
+    int  id;
+    int  action;
+    int  kind;
+    int  edge_index;
+    real t;
+    while (poll_op.size() > 0 && ops_done > poll_op[0]) begin
+      id = poll_op.pop_front();
+      action = poll_action.pop_front();
+      kind = poll_kind.pop_front();
+      edge_index = op_aph_edge[id % AHB_SLOTS] + 2;
+      t = hclk_rise_ns[edge_index % 256];
+      if (action == POLL_START) begin
+        poll_starts--;
+        hold_start(kind, t);
+      end
+      else if (action == POLL_READ) hold_judge(op_addr[id % AHB_SLOTS], op_result[id % AHB_SLOTS], t, edge_index);
+    end
+    if (hold_fall_due && done_fall_ns > hold_write_ns) begin
+      hold_fall_due = 0;
+      fall_count++;
+      if (ck_between(hold_write_ns, done_fall_ns) > fall_worst) fall_worst = ck_between(hold_write_ns, done_fall_ns);
+      if (ck_between(hold_write_ns, done_fall_ns) > fall_bound) begin
+        hold_miss($sformatf("bist_done fell %0d ck_mc cycles after the BIST start, more than %0d", ck_between(hold_write_ns, done_fall_ns), fall_bound));
+      end
+    end else if (hold_fall_due && ck_between(hold_write_ns, ck_last_ns) > fall_bound + 1) begin
+      hold_fall_due = 0;
+      hold_miss($sformatf("bist_done still high %0d ck_mc cycles after an accepted BIST start", fall_bound + 1));
+    end
+  endfunction
+
+  function automatic void print_wait_figures();
+    $display("FIGURE stale_bist_reads %0d", stale_reads);
+    $display("FIGURE bist_polls %0d", bist_polls);
+    if (wait_count > 0) $display("FIGURE bist_wait_cycles %0d", wait_worst);
+    if (fall_count > 0) $display("FIGURE bist_done_fall_cycles %0d", fall_worst);
+    $display("NOTE %0d refused starts answered, %0d falls of bist_done measured, %0d waits ended by a ck_mc reset (longest %0d cycles after the release)",
+             wait_count, fall_count, channel_count, channel_wait_worst);
+    if (bus_prev_reads > 0) $display("NOTE %0d reads after hresetn showed the previous run's state", bus_prev_reads);
+    if (bist_misses > MISS_LIMIT) fail($sformatf("%0d BIST status misses in all, the first %0d shown", bist_misses, MISS_LIMIT));
+    if (bist_polls == 0) fail("no BIST status read was judged");
+  endfunction
+
+
+  // ==========================================================================
   // TESTS AND THEIR STEPS
   // Static methods of a class stay functions of their own in Verilator, where tasks of the
   // module would be copied into every caller.
@@ -4545,6 +4895,530 @@
       read_all_status();
     endtask
 
+    // ==========================================================================
+    // BIST STATUS WAIT TESTS
+    // ==========================================================================
+    static function bit [11:0] poll_addr(int pattern, int i);
+      case (pattern)
+        1: return (i % 2 == 0) ? REG_STATUS : REG_BIST_RESULT;
+        2: case (i % 6)
+             0, 2, 4: return REG_STATUS;
+             1: return REG_ERROR;
+             3: return REG_BIST_RESULT;
+             default: return REG_BIST_CYCLES;
+           endcase
+        default: return REG_STATUS;
+      endcase
+    endfunction
+
+    static function void poll_push(int action, bit [11:0] addr, bit [31:0] data = 0, int kind = WAIT_ACCEPT);
+      // The general BIST checks judge settled values only, so a start begins their settling
+      // time again. The start travels with a configuration transfer, which CFG_BUSY may show.
+      if (action == POLL_START) begin
+        bist_state_cycle = cycle;
+        last_cfg_cycle = cycle;
+        poll_starts++;
+      end
+      poll_last_id = ahb_push(action != POLL_READ, addr, data);
+      poll_op.push_back(poll_last_id);
+      poll_action.push_back(action);
+      poll_kind.push_back(kind);
+    endfunction
+
+    // One transfer in the next hclk cycle. It is pushed at the falling edge, so the master
+    // starts it at the next rising edge and the bus carries a transfer in every cycle.
+    static task poll_slot(int action, bit [11:0] addr, bit [31:0] data = 0, int kind = WAIT_ACCEPT);
+      @(negedge hclk);
+      poll_collect();
+      poll_push(action, addr, data, kind);
+    endtask
+
+    static task poll_idle(int count);
+      repeat (count) begin
+        @(negedge hclk);
+        poll_collect();
+      end
+    endtask
+
+    static task poll_settle();
+      int waited;
+      waited = 0;
+      while (poll_op.size() > 0 && waited < 100) begin
+        @(negedge hclk);
+        poll_collect();
+        waited++;
+      end
+      if (poll_op.size() > 0) fail("bench: BIST poll transfers did not complete");
+    endtask
+
+    static task poll_reads(int count, int pattern, int gap_max = 0);
+      for (int i = 0; i < count; i++) begin
+        if (gap_max > 0) poll_idle(random_below(gap_max + 1));
+        poll_slot(POLL_READ, poll_addr(pattern, i));
+      end
+    endtask
+
+    static task poll_until(int target_cycle, int pattern, int gap_max);
+      int i;
+      i = 0;
+      while (cycle < target_cycle) begin
+        if (gap_max > 0) poll_idle(random_below(gap_max + 1));
+        poll_slot(POLL_READ, poll_addr(pattern, i));
+        i++;
+      end
+    endtask
+
+    // The write of the start ends its data phase at hclk edge target, with reads in every cycle before it.
+    static task start_at(int target, int kind, int pattern);
+      int i;
+      i = 0;
+      forever begin
+        @(negedge hclk);
+        poll_collect();
+        if (hclk_rises + 3 >= target) break;
+        poll_push(POLL_READ, poll_addr(pattern, i));
+        i++;
+      end
+      if (hclk_rises + 3 != target) fail($sformatf("bench: BIST start ends at hclk edge %0d, wanted %0d", hclk_rises + 3, target));
+      if (poll_starts != 0) fail("bench: BIST start pushed before the last one was judged");
+      poll_push(POLL_START, REG_CTRL, 32'h1, kind);
+    endtask
+
+    // The run polled with gaps until bist_done rises, then back to back on STATUS until
+    // STATUS shows its end, which leaves hold_done_edge on a status landing.
+    static task poll_to_done(int pattern, int gap_max);
+      int i;
+      int limit;
+      i = 0;
+      limit = cycle + BIST_BOUND + 2 * CFG_BOUND;
+      while (!hold_done_shown) begin
+        if (cycle > limit) begin
+          fail("STATUS did not show the end of the BIST run");
+          return;
+        end
+        if (done_last === 1'b1 && done_rise_ns > hold_run_ns) begin
+          poll_slot(POLL_READ, REG_STATUS);
+        end else begin
+          if (gap_max > 0) poll_idle(random_below(gap_max + 1));
+          poll_slot(POLL_READ, poll_addr(pattern, i));
+        end
+        i++;
+      end
+    endtask
+
+    static task run_settled();
+      hold_now_fields = hold_new_fields;
+      hold_now_result = hold_new_result;
+    endtask
+
+    // Reads until a refused start has shown the previous values and ERROR has been read
+    // after them, then ERROR.BIST_REFUSED is cleared.
+    static task refused_answer();
+      int i;
+      i = 0;
+      while ((poll_starts > 0 || hold_open || hold_refused_due) && i < 3 * WAIT_BOUND) begin
+        poll_slot(POLL_READ, poll_addr(2, i));
+        i++;
+      end
+      if (hold_open) fail("a refused BIST start never showed the previous values");
+      poll_slot(POLL_WRITE, REG_ERROR, 32'h10);
+    endtask
+
+    static task bist_enter();
+      bit [31:0] value;
+      tick(100);
+      reg_read(REG_STATUS, value);
+      if (!value[STATUS_IDLE]) fail("STATUS.IDLE low before BIST with the block drained");
+      bist_mode = 1;
+      tick(8);
+    endtask
+
+    static task accepted_run(int pattern, int gap_max);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+      poll_reads(4, pattern);
+      if (bist_state != 1) fail("bench: BIST start not expected to be accepted");
+      poll_to_done(pattern, gap_max);
+      run_settled();
+    endtask
+
+    // Landings of the status copy, seen as steps of BIST_CYCLES read in every hclk cycle of a run.
+    static task status_round_trip(output int longest);
+      int last_edge;
+      int shortest;
+      bit [31:0] last_value;
+      int id;
+      int edge_index;
+      longest = 0;
+      shortest = FAR;
+      last_edge = -1;
+      last_value = 0;
+      for (int i = 0; i < 120; i++) begin
+        @(negedge hclk);
+        poll_collect();
+        id = ahb_push(0, REG_BIST_CYCLES, 0);
+        poll_op.push_back(id);
+        poll_action.push_back(POLL_WRITE);
+        poll_kind.push_back(0);
+        if (i >= 3 && ops_done > id - 3) begin
+          edge_index = op_aph_edge[(id - 3) % AHB_SLOTS] + 2;
+          if (op_result[(id - 3) % AHB_SLOTS] != last_value) begin
+            if (last_edge >= 0 && edge_index - last_edge > longest) longest = edge_index - last_edge;
+            if (last_edge >= 0 && edge_index - last_edge < shortest) shortest = edge_index - last_edge;
+            last_edge = edge_index;
+            last_value = op_result[(id - 3) % AHB_SLOTS];
+          end
+        end
+      end
+      $display("NOTE status landings %0d to %0d hclk cycles apart during a run", shortest, longest);
+      if (longest == 0) fail("bench: no landing of the status copy seen during a BIST run");
+      if (longest > ROUND_TRIP_MAX) fail($sformatf("status round trip of %0d hclk cycles, longer than the %0d that the sweeps cover", longest, ROUND_TRIP_MAX));
+    endtask
+
+    // Two runs polled by STATUS.BIST_DONE alone, with a fault planted between them.
+    static task rerun_poll(int gap_max, bit [15:0] fail_expected, output bit [31:0] result);
+      int limit;
+      limit = cycle + BIST_BOUND + 2 * CFG_BOUND;
+      while (!hold_last_status[STATUS_BIST_DONE] && cycle < limit) begin
+        // bist_fail of the old results stays judged until the bench has taken the start
+        if (bist_state == 1) bist_expect_fail = fail_expected;
+        if (gap_max > 0) poll_idle(random_below(gap_max + 1));
+        poll_slot(POLL_READ, REG_STATUS);
+      end
+      if (!hold_last_status[STATUS_BIST_DONE]) fail("STATUS.BIST_DONE never read 1 after the BIST start");
+      poll_settle();
+      if (bist_state == 1) bist_expect_fail = fail_expected;
+      poll_slot(POLL_READ, REG_BIST_RESULT);
+      poll_settle();
+      result = op_result[poll_last_id % AHB_SLOTS];
+    endtask
+
+    static task test_bist_rerun();
+      real fault_ns;
+      int gap_max;
+      bit [15:0] fault_bit;
+      bit [31:0] result;
+      bit [31:0] value;
+
+      fault_ns = 0.0;
+      void'($value$plusargs("sram_fault_ns=%f", fault_ns));
+      gap_max = 0;
+      void'($value$plusargs("poll_gap=%d", gap_max));
+      if (sram_fault < 0 || sram_fault > 15 || fault_ns <= 0.0) begin
+        fail("bist_rerun needs +sram_fault=N (0 to 15) and +sram_fault_ns=T");
+        return;
+      end
+      fault_bit = 16'(1 << sram_fault);
+      fall_bound = DONE_FALL_IDLE;
+
+      wait_up();
+      bist_enter();
+      bist_expect_fail = 0;
+      hold_run_expect = 32'hFFFF_0000;
+      hold_last_status = 0;
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+      rerun_poll(gap_max, 16'h0, result);
+      if (result != 32'hFFFF_0000) fail($sformatf("first BIST run: BIST_RESULT = %h, expected ffff0000", result));
+      if (!hold_done_shown) poll_to_done(0, gap_max);
+      run_settled();
+      if ($realtime >= fault_ns) fail($sformatf("bench: first BIST run ended at %0.1f ns, after the fault planted at %0.1f ns", $realtime, fault_ns));
+      while ($realtime < fault_ns + 20.0) tick();
+
+      // second run with macro sram_fault stuck
+      hold_run_expect = {~fault_bit, fault_bit};
+      hold_last_status = 0;
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+      rerun_poll(gap_max, fault_bit, result);
+      if (bist_expect_fail != fault_bit) fail("bench: second BIST start not taken");
+      $display("NOTE second BIST run polled by STATUS.BIST_DONE with gaps of up to %0d hclk cycles: BIST_RESULT %h", gap_max, result);
+      if (result != {~fault_bit, fault_bit}) fail($sformatf("second BIST run: BIST_RESULT = %h, expected %h", result, {~fault_bit, fault_bit}));
+      if (!hold_done_shown) poll_to_done(0, gap_max);
+      run_settled();
+      tick(20);
+      reg_read(REG_BIST_CYCLES, value);
+      for (int m = 0; m < 16; m++) begin
+        bist_sel = m;
+        tick(12);
+      end
+      bist_sel = 0;
+      bist_mode = 0;
+      print_wait_figures();
+    endtask
+
+    // Accepted starts in every hclk cycle of two status round trips after a landing.
+    static task test_bist_phase();
+      int longest;
+      fall_bound = DONE_FALL_IDLE;
+      wait_up();
+      bist_enter();
+      bist_expect_fail = 0;
+      hold_run_expect = 32'hFFFF_0000;
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+      poll_reads(40, 1, 20);
+      status_round_trip(longest);
+      poll_to_done(1, 20);
+      run_settled();
+      for (int k = 4; k <= 4 + 2 * ROUND_TRIP_MAX; k++) begin
+        start_at(hold_done_edge + k, WAIT_ACCEPT, 1);
+        poll_reads(60, 1);
+        poll_to_done(1, 20);
+        run_settled();
+      end
+      $display("NOTE %0d accepted starts, 4 to %0d hclk cycles after a landing of the status copy", 2 * ROUND_TRIP_MAX + 1, 4 + 2 * ROUND_TRIP_MAX);
+      poll_settle();
+      bist_mode = 0;
+      print_wait_figures();
+    endtask
+
+    // Accepted starts behind a configuration write, in every hclk cycle of its transfer and the next.
+    static task test_bist_cfg_phase();
+      bit [11:0] addr;
+      bit [31:0] data;
+      wait_up();
+      bist_enter();
+      bist_expect_fail = 0;
+      hold_run_expect = 32'hFFFF_0000;
+      accepted_run(1, 20);
+      for (int j = 1; j <= 1 + 2 * ROUND_TRIP_MAX; j++) begin
+        addr = (j % 2) ? REG_RESV0 : REG_PRIO;
+        if (j % 2) data = (j % 4 == 1) ? resv_word(12, 12, 12, 12) : RESV_DEFAULT;
+        else data = (j % 4 == 2) ? prio_word(3, 9, 6, 1, 1, 0, 3, 2) : PRIO_DEFAULT;
+        poll_slot(POLL_WRITE, addr, data);
+        poll_reads(j - 1, 1);
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+        poll_reads(60, 1);
+        poll_to_done(1, 20);
+        run_settled();
+      end
+      $display("NOTE %0d accepted starts, 1 to %0d hclk cycles after a configuration write", 2 * ROUND_TRIP_MAX + 1, 1 + 2 * ROUND_TRIP_MAX);
+      poll_settle();
+      bist_mode = 0;
+      print_wait_figures();
+    endtask
+
+    // Refused starts at every phase, a refusal for traffic, second starts, starts during a run.
+    static task test_bist_cases();
+      bit [31:0] value;
+      int normal;
+      int restarts;
+      int first;
+
+      wait_up();
+      tick(100);
+
+      // refused with bist_mode = 0 before any run, so the previous values are 0
+      for (int k = 0; k < 3; k++) begin
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+        refused_answer();
+        poll_idle(k);
+      end
+
+      // a run that passes, then refused starts swept over the status transfer
+      bist_enter();
+      bist_expect_fail = 0;
+      hold_run_expect = 32'hFFFF_0000;
+      accepted_run(1, 20);
+      normal = bist_measured;
+      poll_settle();
+      bist_mode = 0;
+      tick(8);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+      refused_answer();
+      for (int k = 12; k <= 12 + 2 * ROUND_TRIP_MAX; k++) begin
+        start_at(hold_answer_edge + k, WAIT_REFUSE, 2);
+        refused_answer();
+        if (bist_state != 2) fail("bench: BIST start with bist_mode = 0 not expected to be refused");
+      end
+
+      // and over the configuration transfer
+      for (int j = 1; j <= 1 + 2 * ROUND_TRIP_MAX; j++) begin
+        poll_slot(POLL_WRITE, (j % 2) ? REG_RESV1 : REG_PRIO, (j % 2) ? resv_word(8 + j, 16, 16, 16) : PRIO_DEFAULT);
+        poll_reads(j - 1, 2);
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+        refused_answer();
+      end
+
+      // refused because entries are queued when bist_mode rises
+      poll_settle();
+      sequencers(1, 1);
+      for (int i = 0; i < 4; i++) void'(xp_send(0, 1, 4 * i + 1, 7));
+      tick(30);
+      bist_mode = 1;
+      tick(8);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+      refused_answer();
+      poll_settle();
+      if (bist_state != 2) fail("bench: BIST start with entries queued not expected to be refused");
+      bist_mode = 0;
+      tick(4);
+      sequencers(0, 0);
+      drain();
+      tick(20);
+
+      // a second write of BIST_START while the first waits behind a configuration transfer
+      poll_slot(POLL_WRITE, REG_RESV1, RESV_DEFAULT);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+      poll_slot(POLL_WRITE, REG_CTRL, 32'h1);
+      refused_answer();
+
+      // a second start after the first has been judged, while the wait of the first goes on
+      restarts = 0;
+      for (int d = 1; d <= 10; d++) begin
+        hold_last_error = 0;
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+        for (int i = 0; i < 3 * WAIT_BOUND && (poll_starts > 0 || (!hold_last_error[ERROR_REFUSED] && hold_open)); i++) begin
+          poll_slot(POLL_READ, (i % 2) ? REG_STATUS : REG_ERROR);
+        end
+        poll_slot(POLL_WRITE, REG_ERROR, 32'h10);
+        poll_reads(d, 0);
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_REFUSE);
+        poll_settle();
+        if (hold_was_open) restarts++;
+        refused_answer();
+      end
+      $display("NOTE %0d of 10 second starts met the wait of the first after its refusal", restarts);
+      if (restarts == 0) fail("no second BIST start met the wait of the first after the first was judged");
+
+      // starts during a run, one of them while the wait of the run's start goes on
+      bist_mode = 1;
+      tick(8);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+      first = cycle;
+      poll_reads(20, 1);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_RUNNING);
+      poll_reads(60, 1);
+      poll_until(first + 1000, 1, 20);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_RUNNING);
+      poll_reads(60, 1);
+      poll_until(first + 4000, 1, 20);
+      poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_RUNNING);
+      poll_reads(60, 1);
+      if (bist_state != 1) fail("bench: the starts meant for a BIST run came after its end");
+      poll_to_done(1, 20);
+      run_settled();
+      poll_settle();
+      $display("NOTE BIST run with three starts written into it: %0d cycles to bist_done, %0d for a run alone", bist_measured, normal);
+      if (bist_measured > normal + 8) fail($sformatf("a start written during a BIST run restarted it: %0d cycles to bist_done, %0d alone", bist_measured, normal));
+      tick(ERROR_SETTLE);
+      reg_read(REG_ERROR, value);
+      if (value[ERROR_REFUSED]) fail("ERROR.BIST_REFUSED set by a start written during a BIST run");
+      bist_mode = 0;
+      print_wait_figures();
+    endtask
+
+    // hresetn and mc_rst_n while a start is on its way, and a start written in a ck_mc reset.
+    static task test_bist_reset();
+      int offsets [7] = '{1, 3, 6, 10, 16, 24, 32};
+      bit [31:0] value;
+      bit ran;
+      int runs;
+      string how;
+      int prev_reads;
+      int ran_prev_reads;
+
+      wait_up();
+      bist_enter();
+      bist_expect_fail = 0;
+      hold_run_expect = 32'hFFFF_0000;
+      accepted_run(1, 20);
+
+      // hresetn alone, the last two with the start waiting behind a configuration write
+      runs = 0;
+      prev_reads = 0;
+      ran_prev_reads = 0;
+      for (int i = 0; i < 8; i++) begin
+        if (i >= 6) poll_slot(POLL_WRITE, REG_RESV0, resv_word(12, 12, 12, 12));
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+        poll_reads(i >= 6 ? i - 5 : offsets[i], 1);
+        poll_settle();
+        hreset_request = 8;
+        @(negedge hresetn);
+        hold_reset(WAIT_BUS, $realtime);
+        @(posedge hresetn);
+        hold_release_ns = $realtime;
+        bist_state_cycle = cycle;
+        poll_reads(50, 1);
+        poll_settle();
+        ran = done_fall_ns > hold_write_ns;
+        how = ran ? "ran" : "was dropped";
+        $display("NOTE hresetn %0d ck_mc cycles after the BIST start: the start %s, %0d reads of the previous run's state after the release",
+                 ck_between(hold_write_ns, hold_reset_ns), how, bus_prev_reads - prev_reads);
+        if (ran) ran_prev_reads += bus_prev_reads - prev_reads;
+        prev_reads = bus_prev_reads;
+        if (ran && hold_bus_phase != 2) fail("after hresetn the BIST start ran, but STATUS never showed the run");
+        if (!ran && hold_bus_phase != 1) fail($sformatf("after hresetn the BIST start was dropped, but STATUS never showed the previous state (phase %0d)", hold_bus_phase));
+        hold_reset_ns = FAR;
+        if (ran) begin
+          runs++;
+          poll_to_done(1, 20);
+          run_settled();
+        end else begin
+          // the bench took the start as accepted at its write
+          bist_state = 2;
+          bist_state_cycle = cycle;
+        end
+        poll_settle();
+      end
+      $display("NOTE %0d of 8 starts met by hresetn ran, and STATUS showed the previous run's state after the release in %0d reads of those", runs, ran_prev_reads);
+
+      // mc_rst_n alone
+      for (int i = 0; i < 7; i++) begin
+        // The two reads more let the write end and be judged before the reset falls.
+        poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_ACCEPT);
+        poll_reads(offsets[i] + 2, 1);
+        fork
+          channel_reset(RESET_MIN_NS, 0.3);
+          begin
+            wait (mc_rst_n === 1'b0);
+            if (poll_starts != 0) fail("bench: ck_mc reset before the BIST start was judged");
+            hold_reset(WAIT_CHANNEL, $realtime);
+            bist_mode = 0;
+            wait (mc_rst_n === 1'b1);
+            hold_release_ns = $realtime;
+          end
+          poll_reads(120, 1);
+        join
+        poll_settle();
+        $display("NOTE mc_rst_n %0d ck_mc cycles after the BIST start, reset state read %0d cycles after the release",
+                 ck_between(hold_write_ns, hold_reset_ns), channel_last);
+        if (hold_open) fail("STATUS never showed the ck_mc reset state after mc_rst_n in the wait of a BIST start");
+        wait_up();
+        tick(ERROR_SETTLE);
+        reg_read(REG_ERROR, value);
+        if (value[ERROR_REFUSED]) fail("ERROR.BIST_REFUSED set by a BIST start met by mc_rst_n");
+        hold_now_fields = 0;
+        hold_now_result = 0;
+        bist_enter();
+        accepted_run(1, 20);
+      end
+
+      // a start written during mc_rst_n
+      fork
+        channel_reset(RESET_MIN_NS, 0.3);
+        begin
+          wait (mc_rst_n === 1'b0);
+          wait (mc_rst_n === 1'b1);
+          hold_release_ns = $realtime;
+        end
+        begin
+          wait (mc_rst_n === 1'b0);
+          bist_mode = 0;
+          poll_reads(2, 1);
+          poll_slot(POLL_START, REG_CTRL, 32'h1, WAIT_CHANNEL);
+          poll_reads(120, 1);
+        end
+      join
+      poll_settle();
+      $display("NOTE BIST start written %0d ck_mc cycles into mc_rst_n, reset state read %0d cycles after the release",
+               ck_between(mc_fall_ns, hold_write_ns), channel_last);
+      if (hold_write_ns > mc_rise_ns) fail("bench: BIST start not written during the ck_mc reset");
+      if (hold_open) fail("STATUS never showed the ck_mc reset state after a BIST start written during mc_rst_n");
+      wait_up();
+      tick(ERROR_SETTLE);
+      reg_read(REG_ERROR, value);
+      if (value[ERROR_REFUSED]) fail("ERROR.BIST_REFUSED set by a BIST start written during mc_rst_n");
+      print_wait_figures();
+    endtask
+
     static task finish_run();
       tick(8);
       print_latencies();
@@ -4749,6 +5623,10 @@
       "reset_sweep": watchdog_cycles = 30000;
       "storm":       watchdog_cycles = 120000;
       "picks":       watchdog_cycles = 32000;
+      "bist_rerun":  watchdog_cycles = 30000;
+      "bist_phase", "bist_cfg_phase": watchdog_cycles = 200000;
+      "bist_cases":  watchdog_cycles = 60000;
+      "bist_reset":  watchdog_cycles = 140000;
       default:       watchdog_cycles = 24000;
     endcase
 
@@ -4770,7 +5648,8 @@
     mc_rst_n = 1;
     mc_release_cycle = cycle;
     if (!(test_name inside {"workload", "mbist", "resets", "reset_sweep", "storm", "same_cycle", "reservations",
-                            "tokens", "picks", "random"})) begin
+                            "tokens", "picks", "random", "bist_rerun", "bist_phase", "bist_cfg_phase", "bist_cases",
+                            "bist_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       bench::finish_run();
     end
@@ -4789,6 +5668,11 @@
       "reservations": bench::test_reservations();
       "tokens":       bench::test_tokens();
       "picks":        bench::test_picks();
+      "bist_rerun":     bench::test_bist_rerun();
+      "bist_phase":     bench::test_bist_phase();
+      "bist_cfg_phase": bench::test_bist_cfg_phase();
+      "bist_cases":     bench::test_bist_cases();
+      "bist_reset":     bench::test_bist_reset();
       default:        bench::test_random();
     endcase
     bench::finish_run();
Only in b/tb: pothole_mcs_tb.sv.orig
