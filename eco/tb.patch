--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -540,6 +540,43 @@
   int model_magnitude [2][SAMPLE_MAX];
   int model_reduction [SAMPLE_MAX];
 
+  // Split hold. Each line of a case's hold.hex is {block[15:0], action[7:0], timing[7:0]}: a CTRL
+  // value, or one reset alone, placed against the end of the block.
+  localparam int HOLD_EVENT_MAX = 64;
+  localparam int HOLD_MID = 0;
+  localparam int HOLD_FIRST = 1;
+  localparam int HOLD_AFTER = 2;
+  localparam int HOLD_LOOP = 3;
+  localparam int HOLD_END = 4;
+  localparam int HOLD_CORE_RESET = 'h10;
+  localparam int HOLD_REGISTER_RESET = 'h20;
+
+  // Cycles that one held-block check takes, eleven register reads
+  localparam int HELD_CHECK_CYCLES = 150;
+
+  logic [31:0] hold_memory [HOLD_EVENT_MAX];
+  int hold_count = 0;
+  bit block_held [BLOCK_MAX];
+  int write_latency = -1;
+  int cfg_edge_parity = 0;
+  int next_held_check = 0;
+  int held_run = 0;
+  int longest_held_run = 0;
+  int held_checked = 0;
+  logic [31:0] last_held_words [8];
+  bit first_at_c5 [2];
+  bit after_at_c6 [2];
+
+  // First cycle of each bvalid pulse
+  int bvalid_first_cycle = -1;
+  logic bvalid_before = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (s_axil_bvalid === 1'b1 && bvalid_before !== 1'b1)
+      bvalid_first_cycle = core_cycle();
+    bvalid_before = s_axil_bvalid;
+  end
+
   // Test sequences. They live in a class so that the simulator compiles each one as its own
   // function instead of inlining every call.
   class bench_runs;
@@ -907,7 +944,7 @@
           cfg_table[(address - ADDR_WINDOW) / 4] = int'(data[15:0]);
         else
           case (address)
-            ADDR_CTRL: cfg_ctrl = int'(data[0]);
+            ADDR_CTRL: cfg_ctrl = int'(data[1:0]);
             ADDR_THRESHOLD: cfg_threshold = int'(data[16:0]);
             ADDR_HALF_WINDOW: cfg_half_window = int'(data[7:0]);
             ADDR_SKEW0: cfg_skew[0] = int'(data[7:0]);
@@ -1740,7 +1777,7 @@
       axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, response);
       read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL strobe without byte 0");
       write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY, "CTRL");
-      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL set");
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL set");
       read_register(ADDR_STATUS, data);
       expect_that(data[STATUS_IDLE] === 1'b0, "STATUS.IDLE set while enabled");
       write_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL");
@@ -2520,11 +2557,631 @@
       start_case("r3_two_peaks", 1, 1, 1'b0);
       finish_case("r3_two_peaks after BIST", 1'b0, 1'b0, 1'b0);
     endtask
+
+    // Split hold
+
+    task automatic load_hold_events(input string name);
+      string path;
+      path = {cases_dir, "/", name, "/hold.hex"};
+      foreach (hold_memory[i])
+        hold_memory[i] = '1;
+      hold_count = 0;
+      if (!file_exists(path)) begin
+        expect_that(1'b0, $sformatf("case %s has no hold.hex", name));
+        return;
+      end
+      $readmemh(path, hold_memory);
+      while (hold_count < HOLD_EVENT_MAX && hold_memory[hold_count] !== '1)
+        hold_count++;
+      expect_that(hold_count > 0 && split_count > 0, $sformatf("case %s: %0d hold writes, %0d blocks tracked", name,
+                                                             hold_count, split_count));
+    endtask
+
+    function automatic int hold_block(input int event_index);
+      return int'(hold_memory[event_index][31:16]);
+    endfunction
+
+    function automatic int hold_action(input int event_index);
+      return int'(hold_memory[event_index][15:8]);
+    endfunction
+
+    function automatic int hold_timing(input int event_index);
+      return int'(hold_memory[event_index][7:0]);
+    endfunction
+
+    // A write with bvalid up to c + 5 decides its block, one from c + 6 on leaves it to the old value
+    function automatic void plan_hold(input int initial_ctrl);
+      int value;
+      int decided;
+      value = initial_ctrl;
+      for (int block = 0; block < BLOCK_MAX; block++) begin
+        for (int i = 0; i < hold_count; i++) begin
+          decided = hold_timing(i) == HOLD_MID || hold_timing(i) == HOLD_FIRST ? hold_block(i) : hold_block(i) + 1;
+          if (hold_action(i) < HOLD_CORE_RESET && decided == block)
+            value = hold_action(i);
+        end
+        block_held[block] = value[1];
+      end
+      next_held_check = 0;
+      held_run = 0;
+    endfunction
+
+    function automatic int model_k(input int block);
+      return block < 0 ? 0 : split_k(split_memory[block]);
+    endfunction
+
+    // Cycle c in which the last sample of a block is on the output
+    function automatic int block_end_cycle(input int block);
+      return got_cycle[0][0] + (block + 1) * block_size() - 1;
+    endfunction
+
+    // Parity of the core cycles that start on a rising edge of clk_cfg, the only ones in which
+    // bvalid can rise, counted from the last core reset
+    task automatic find_cfg_phase();
+      @(negedge clk_core);
+      cfg_edge_parity = (core_cycle() + (clk_cfg == 1'b1 ? 0 : 1)) % 2;
+    endtask
+
+    function automatic bit cfg_edge_cycle(input int cycle);
+      return cycle % 2 == cfg_edge_parity;
+    endfunction
+
+    function automatic int hold_target(input int block, input int timing);
+      int c;
+      int cycle;
+      c = block_end_cycle(block);
+      case (timing)
+        HOLD_MID: cycle = c - 64;
+        HOLD_FIRST: cycle = c + 4;
+        HOLD_AFTER: cycle = c + 6;
+        HOLD_LOOP: cycle = c + 8;
+        HOLD_END: cycle = c + 40;
+        default: begin
+          expect_that(1'b0, $sformatf("hold.hex: timing %0d of block %0d is unknown", timing, block));
+          cycle = c + 40;
+        end
+      endcase
+      if (!cfg_edge_cycle(cycle))
+        cycle++;
+      return cycle;
+    endfunction
+
+    // Core cycles from the requests of a write to its first bvalid, with a write that changes nothing
+    task automatic measure_write_latency(input logic [31:0] ctrl_value);
+      int requested;
+      cfg_drive();
+      requested = core_cycle() + 2;
+      write_expect(ADDR_CTRL, ctrl_value, OKAY, "write latency");
+      @(negedge clk_core);
+      write_latency = bvalid_first_cycle - requested;
+      expect_that(write_latency >= 2 && write_latency % 2 == 0 && write_latency < 20,
+                  $sformatf("CTRL write took %0d cycles to bvalid", write_latency));
+      note($sformatf("CTRL write: bvalid %0d cycles after the requests", write_latency));
+    endtask
+
+    // A CTRL write whose bvalid is first high in cycle target
+    task automatic write_ctrl_at(input logic [31:0] value, input int target, input string label);
+      int requested;
+      requested = target - write_latency;
+      if (core_cycle() > requested - 2 || !cfg_edge_cycle(target)) begin
+        expect_that(1'b0, $sformatf("%s: write for cycle %0d cannot start in time (cycle %0d)", label, target,
+                                    core_cycle()));
+        return;
+      end
+      while (core_cycle() < requested - 2)
+        @(negedge clk_core);
+      write_expect(ADDR_CTRL, value, OKAY, label);
+      @(negedge clk_core);
+      expect_that(bvalid_first_cycle == target, $sformatf("%s: bvalid first high in cycle %0d, not %0d", label,
+                                                          bvalid_first_cycle, target));
+    endtask
+
+    // One held block end: k and both weights stay while the energies and BLOCK_COUNT move on
+    task automatic check_held_block(input int block, input string label);
+      int size;
+      int k;
+      logic [31:0] count_before;
+      logic [31:0] count_after;
+      logic [31:0] split_value;
+      logic [31:0] words [8];
+      longint error_sum [2];
+      longint signal_sum [2];
+      longint x;
+      longint y;
+      longint error_part;
+      longint signal_part;
+      bit moved;
+      size = block_size();
+      wait_outputs((block + 1) * size + 24, 2 * size, {label, " held block"});
+      poll_pause = 1'b1;
+      wait (!poll_busy);
+      read_register(ADDR_BLOCK_COUNT, count_before);
+      for (int i = 0; i < 8; i++)
+        read_register(ADDR_ERROR0_LO + 12'(4 * i), words[i]);
+      read_register(ADDR_SPLIT, split_value);
+      read_register(ADDR_BLOCK_COUNT, count_after);
+      poll_pause = 1'b0;
+      expect_that(count_before == block + 1 && count_after == block + 1,
+                  $sformatf("%s: BLOCK_COUNT %0d and %0d after held block %0d", label, count_before, count_after, block));
+      k = split_k(split_value[7:0]);
+      expect_that(k == model_k(block - 1) && model_k(block) == model_k(block - 1) &&
+                  split_value === {16'(16384 + 256 * k), 10'b0, split_value[5:0]},
+                  $sformatf("%s: SPLIT 0x%08h after held block %0d, k was %0d", label, split_value, block,
+                            model_k(block - 1)));
+      for (int band = 0; band < 2; band++) begin
+        error_sum[band] = 0;
+        signal_sum[band] = 0;
+        for (int i = block * size; i < (block + 1) * size; i++) begin
+          error_part = 0;
+          signal_part = 0;
+          for (int part = 0; part < 2; part++) begin
+            x = longint'($signed(interpolated[band][i][16 * part +: 16]));
+            y = longint'($signed(got[band][i][16 * part +: 16]));
+            error_part += (x - y) * (x - y);
+            signal_part += x * x;
+          end
+          error_sum[band] += error_part >>> 8;
+          signal_sum[band] += signal_part >>> 8;
+        end
+        expect_that({words[4 * band + 1][7:0], words[4 * band]} === error_sum[band][39:0] &&
+                    {words[4 * band + 3][7:0], words[4 * band + 2]} === signal_sum[band][39:0] &&
+                    words[4 * band + 1][31:8] === '0 && words[4 * band + 3][31:8] === '0,
+                    $sformatf("%s: band %0d held block %0d E/S read %0h/%0h, expected %0h/%0h", label, band, block,
+                              {words[4 * band + 1][7:0], words[4 * band]}, {words[4 * band + 3][7:0], words[4 * band + 2]},
+                              error_sum[band][39:0], signal_sum[band][39:0]));
+      end
+      moved = 1'b0;
+      foreach (words[i])
+        if (words[i] !== last_held_words[i])
+          moved = 1'b1;
+      expect_that(moved, $sformatf("%s: energies of held block %0d read as those of the block before", label, block));
+      last_held_words = words;
+    endtask
+
+    // Held block ends whose check fits before limit_cycle, in order
+    task automatic check_held_blocks(input int limit_cycle, input string label);
+      int start;
+      while (next_held_check < split_count) begin
+        start = core_cycle() > block_end_cycle(next_held_check) + 25 ? core_cycle() :
+                block_end_cycle(next_held_check) + 25;
+        if (start + HELD_CHECK_CYCLES > limit_cycle)
+          return;
+        if (!block_held[next_held_check]) begin
+          held_run = 0;
+        end else if (start + HELD_CHECK_CYCLES < block_end_cycle(next_held_check + 1)) begin
+          check_held_block(next_held_check, label);
+          held_checked++;
+          held_run++;
+          if (held_run > longest_held_run)
+            longest_held_run = held_run;
+        end
+        next_held_check++;
+      end
+    endtask
+
+    // The case's CTRL writes in order, each with its readback; returns at a reset or the end
+    task automatic run_hold_events(input string label, output int stop_index);
+      int block;
+      int action;
+      int timing;
+      int target;
+      string event_label;
+      logic [31:0] data;
+      stop_index = hold_count;
+      for (int i = 0; i < hold_count; i++) begin
+        block = hold_block(i);
+        action = hold_action(i);
+        timing = hold_timing(i);
+        target = hold_target(block, timing);
+        if (action >= HOLD_CORE_RESET) begin
+          check_held_blocks(target - 8, label);
+          stop_index = i;
+          return;
+        end
+        check_held_blocks(target - write_latency - 8, label);
+        event_label = $sformatf("%s: CTRL = %0d on block %0d (timing %0d, bvalid at c + %0d)", label, action, block,
+                                timing, target - block_end_cycle(block));
+        write_ctrl_at(action, target, event_label);
+        if (timing == HOLD_FIRST && target == block_end_cycle(block) + 5)
+          first_at_c5[action[1]] = 1'b1;
+        if (timing == HOLD_AFTER && target == block_end_cycle(block) + 6)
+          after_at_c6[action[1]] = 1'b1;
+        poll_pause = 1'b1;
+        wait (!poll_busy);
+        read_expect(ADDR_CTRL, action, OKAY, event_label);
+
+        // k that the block ended with, once its step would have landed
+        if (timing != HOLD_MID) begin
+          while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
+            @(negedge clk_core);
+          read_register(ADDR_SPLIT, data);
+          expect_that(split_k(data[7:0]) == model_k(block),
+                      $sformatf("%s: SPLIT k = %0d after the block, expected %0d (before it %0d)", event_label,
+                                split_k(data[7:0]), model_k(block), model_k(block - 1)));
+          read_expect(ADDR_CTRL, action, OKAY, {event_label, ", as the step lands"});
+        end
+
+        // ENABLE cleared with the hold set: no peak is on its way, so the engine goes idle
+        if (action == 2)
+          wait_status_bit(STATUS_IDLE, 1'b1, 400, event_label);
+        if (action[0]) begin
+          read_register(ADDR_STATUS, data);
+          expect_that(data[STATUS_IDLE] === 1'b0, $sformatf("%s: IDLE set while enabled", event_label));
+        end
+        poll_pause = 1'b0;
+        note($sformatf("%s: k %0d to %0d", event_label, model_k(block - 1), model_k(block)));
+      end
+    endtask
+
+    // Outputs left one a cycle since the first, so block ends are where block_end_cycle puts them
+    function automatic void check_output_cadence(input string label);
+      int gaps;
+      gaps = 0;
+      for (int j = 1; j < got_count[0] && j < SAMPLE_MAX; j++)
+        if (got_cycle[0][j] != got_cycle[0][0] + j)
+          gaps++;
+      expect_that(gaps == 0 && got_count[0] > 0, $sformatf("%s: %0d outputs off the cadence of one a cycle", label,
+                                                            gaps));
+    endfunction
+
+    // Every output so far against the case and SPLIT against the blocks that ended before now
+    task automatic check_hold_traffic(input string label);
+      int seen;
+      stop_poller();
+      seen = got_count[0] < got_count[1] ? got_count[0] : got_count[1];
+      void'(compare_band(0, label, 0, 0, seen, 1'b1));
+      void'(compare_band(1, label, 0, 0, seen, 1'b1));
+      check_output_cadence(label);
+      split_count = seen / block_size();
+      check_split_records(label, 1'b0);
+      note($sformatf("%s: %0d outputs and %0d blocks against the case, k %0d at the end", label, seen, split_count,
+                     model_k(split_count - 1)));
+    endtask
+
+    // CTRL: both bits, strobes of byte 0, and the refusals of ENABLE during BIST and with TABLE_INVALID
+    task automatic check_hold_register();
+      logic [1:0] response;
+      logic [1:0] read_response;
+      logic [31:0] data;
+      logic [31:0] ctrl_data;
+      int duration;
+      string label;
+      label = "CTRL";
+      full_reset();
+      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
+      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL reset value");
+
+      // Writes of other registers, one with bit 1 set while SPLIT_HOLD is clear and one with it clear while
+      // SPLIT_HOLD is set, must leave CTRL alone. Both get their reset values, which the cases that follow assume.
+      write_expect(ADDR_THRESHOLD, 32'h0001_FFFF, OKAY, "THRESHOLD");
+      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after a THRESHOLD write");
+      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD alone");
+      write_expect(ADDR_LIMIT0, 32'd2621, OKAY, "LIMIT0");
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD after a LIMIT0 write");
+      write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "both bits");
+      axi_write(ADDR_CTRL, 32'h0, 4'hE, response);
+      expect_that(response === OKAY, $sformatf("CTRL write without byte 0 answered %02b", response));
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL strobe without byte 0");
+      axi_write(ADDR_CTRL, 32'h0000_FFFE, 4'h1, response);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL byte 0 alone, SPLIT_HOLD");
+      axi_write(ADDR_CTRL, 32'hFFFF_FF01, 4'h1, response);
+      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL byte 0 alone, ENABLE");
+      axi_write(ADDR_CTRL, 32'h0000_0303, 4'h2, response);
+      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL byte 1 alone");
+
+      // rst_cfg_n alone with both bits set, then CTRL written and read in the first cycle after it
+      write_expect(ADDR_CTRL, 32'h3, OKAY, label);
+      axi_watch = 1'b1;
+      #(period_ns * 0.37);
+      rst_cfg_n_request = 1'b0;
+      -> reset_change;
+      repeat (10) cfg_drive();
+      #(period_ns * 0.2);
+      rst_cfg_n_request = 1'b1;
+      -> reset_change;
+      axi_watch = 1'b0;
+      fork
+        axi_write(ADDR_CTRL, 32'h2, 4'hF, response);
+        axi_read(ADDR_CTRL, ctrl_data, read_response);
+      join
+
+      // arready is still low in this cycle, so the read is taken after the write and sees it, not the
+      // reset value or the value before the reset
+      expect_that(response === OKAY && read_response === OKAY && ctrl_data === 32'h2,
+                  $sformatf("CTRL access in the first cycle after rst_cfg_n: %02b %02b 0x%08h", response,
+                            read_response, ctrl_data));
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL written in the first cycle after rst_cfg_n");
+      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL clear");
+      wait_status_bit(STATUS_IDLE, 1'b1, 400, "idle after CTRL");
+
+      // during a BIST run ENABLE is refused, SPLIT_HOLD alone is not
+      label = "CTRL during BIST";
+      gap_allowed = 1'b1;
+      tap_reset();
+      tap_instruction(IR_BIST_START, 1'b0, label);
+      wait_status_bit(STATUS_BIST_ACTIVE, 1'b1, 200, label);
+      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
+      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", refused write sets no SPLIT_HOLD"});
+      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", SPLIT_HOLD alone"});
+      write_expect(ADDR_CTRL, 32'h1, SLVERR, label);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused write clears no SPLIT_HOLD"});
+      read_register(ADDR_STATUS, data);
+      expect_that(data[STATUS_BIST_ACTIVE] === 1'b1, $sformatf("%s: BIST over before the writes (0x%08h)", label, data));
+      wait_bist_done(label, duration);
+
+      // after the run, with TABLE_INVALID
+      label = "CTRL with TABLE_INVALID";
+      read_register(ADDR_STATUS, data);
+      expect_that(data[STATUS_TABLE_INVALID] === 1'b1 && data[STATUS_BIST_ACTIVE] === 1'b0,
+                  $sformatf("%s: STATUS 0x%08h after BIST", label, data));
+      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused write keeps SPLIT_HOLD"});
+      axi_write(ADDR_CTRL, 32'h0000_0001, 4'h1, response);
+      expect_that(response === SLVERR, $sformatf("%s: strobed ENABLE answered %02b", label, response));
+      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused strobed write keeps SPLIT_HOLD"});
+      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", SPLIT_HOLD cleared"});
+      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
+      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", refused write sets no SPLIT_HOLD"});
+      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
+      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", SPLIT_HOLD alone"});
+      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
+      tap_instruction(IR_IDCODE, 1'b0, label);
+    endtask
+
+    // Case split_hold: hold set and cleared around block ends in traffic, then rst_core_n alone
+    // with the hold set. Returns with the core in reset.
+    task automatic hold_in_traffic();
+      string label;
+      int stop_index;
+      int reset_cycle;
+      label = "split_hold";
+      start_case("split_hold", 1, 0, 1'b0);
+      load_hold_events("split_hold");
+      expect_that(cfg_ctrl == 1, $sformatf("%s: setup leaves CTRL at %0d", label, cfg_ctrl));
+      plan_hold(cfg_ctrl);
+      interpolate(0, cfg_skew[0]);
+      interpolate(1, cfg_skew[1]);
+      wait_outputs(20, 2000, label);
+      find_cfg_phase();
+      measure_write_latency(cfg_ctrl);
+      start_poller();
+      longest_held_run = 0;
+      held_checked = 0;
+      first_at_c5 = '{1'b0, 1'b0};
+      after_at_c6 = '{1'b0, 1'b0};
+      run_hold_events(label, stop_index);
+      expect_that(stop_index < hold_count && hold_action(stop_index) == HOLD_CORE_RESET,
+                  $sformatf("%s: the writes do not end in a core reset", label));
+      expect_that(first_at_c5[0] && first_at_c5[1] && after_at_c6[0] && after_at_c6[1],
+                  $sformatf("%s: bvalid in c + 5 for a clear %0b and a set %0b, in c + 6 for a clear %0b and a set %0b",
+                            label, first_at_c5[0], first_at_c5[1], after_at_c6[0], after_at_c6[1]));
+      expect_that(longest_held_run >= 3, $sformatf("%s: at most %0d held block ends checked in a row", label,
+                                                   longest_held_run));
+      note($sformatf("%s: %0d held block ends checked, at most %0d in a row", label, held_checked, longest_held_run));
+      reset_cycle = hold_target(hold_block(stop_index), HOLD_MID);
+      while (core_cycle() < reset_cycle)
+        @(negedge clk_core);
+      check_hold_traffic(label);
+      expect_that(block_held[split_count - 1] && model_k(split_count - 1) != 0,
+                  $sformatf("%s: core reset without the hold set or with k at 0", label));
+
+      // rst_core_n alone mid-traffic, with the hold set and k away from 0
+      gap_allowed = 1'b1;
+      assert_core_reset();
+      stream_on = 1'b0;
+      junk_inputs = 1'b1;
+      note($sformatf("%s: rst_core_n with SPLIT_HOLD set and k = %0d", label, model_k(split_count - 1)));
+    endtask
+
+    // CTRL through the core reset, then case split_hold_reset from cycle 0 with the hold kept,
+    // ending with rst_cfg_n alone and the outcomes after it
+    task automatic hold_after_core_reset();
+      string label;
+      int stop_index;
+      int reset_block;
+      int kept_k;
+      int expected_k;
+      int direction;
+      int target;
+      logic [31:0] data;
+      logic [31:0] ctrl_data;
+      logic [1:0] read_response;
+      logic [1:0] write_response;
+      label = "split_hold_reset";
+
+      // during the core reset CTRL is kept and can be written
+      repeat (3) cfg_drive();
+      read_register(ADDR_STATUS, data);
+      expect_that(data[STATUS_CORE_RESET] === 1'b1, $sformatf("STATUS 0x%08h without CORE_RESET in a core reset", data));
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL kept in the core reset");
+      read_expect(ADDR_SPLIT, 32'h0, SLVERR, "SPLIT in the core reset");
+      write_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL in the core reset");
+      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL written in the core reset");
+      write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL in the core reset");
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL written in the core reset");
+
+      // the next case keeps the registers of the last one
+      load_case("split_hold_reset");
+      load_hold_events("split_hold_reset");
+      read_expect(ADDR_THRESHOLD, cfg_threshold, OKAY, {label, " setup"});
+      read_expect(ADDR_HALF_WINDOW, cfg_half_window, OKAY, {label, " setup"});
+      read_expect(ADDR_SKEW0, cfg_skew[0], OKAY, {label, " setup"});
+      read_expect(ADDR_SKEW1, cfg_skew[1], OKAY, {label, " setup"});
+      read_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, {label, " setup"});
+      read_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, {label, " setup"});
+      read_expect(ADDR_LIMIT1, cfg_limit[1], OKAY, {label, " setup"});
+      read_expect(ADDR_CTRL, cfg_ctrl, OKAY, {label, " setup"});
+      plan_hold(cfg_ctrl);
+      interpolate(0, cfg_skew[0]);
+      interpolate(1, cfg_skew[1]);
+
+      // first register cycle after the core reset: SPLIT_HOLD kept, ENABLE off and on again
+      junk_inputs = 1'b0;
+      release_core_reset();
+      gap_allowed = 1'b0;
+      stream_on = 1'b1;
+      fork
+        axi_write(ADDR_CTRL, 32'h2, 4'hF, write_response);
+        axi_read(ADDR_CTRL, ctrl_data, read_response);
+      join
+      expect_that(write_response === OKAY && read_response === OKAY && ctrl_data === 32'h3,
+                  $sformatf("CTRL access in the first cycle after rst_core_n: %02b %02b 0x%08h", write_response,
+                            read_response, ctrl_data));
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL written in the first cycle after rst_core_n");
+      read_expect(ADDR_SPLIT, 32'h4000_0000, OKAY, "SPLIT after rst_core_n");
+      write_expect(ADDR_CTRL, 32'h3, OKAY, "enable again after rst_core_n");
+      expect_that(bvalid_first_cycle < 400, $sformatf("%s: engine enabled again only in cycle %0d", label,
+                                                       bvalid_first_cycle));
+      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL after rst_core_n");
+
+      // held from block 0, released, stepping, held again
+      wait_outputs(20, 2000, label);
+      find_cfg_phase();
+      start_poller();
+      longest_held_run = 0;
+      held_checked = 0;
+      run_hold_events(label, stop_index);
+      expect_that(stop_index < hold_count && hold_action(stop_index) == HOLD_REGISTER_RESET,
+                  $sformatf("%s: the writes do not end in a register reset", label));
+      expect_that(longest_held_run >= 3, $sformatf("%s: only %0d held block ends at k = 0 checked", label,
+                                                   longest_held_run));
+      note($sformatf("%s: %0d held block ends checked, at most %0d in a row", label, held_checked, longest_held_run));
+      reset_block = hold_block(stop_index);
+      target = hold_target(reset_block, HOLD_END);
+      while (core_cycle() < target)
+        @(negedge clk_core);
+      check_hold_traffic(label);
+      kept_k = model_k(reset_block);
+      expect_that(block_held[reset_block] && kept_k != 0 && split_count == reset_block + 1,
+                  $sformatf("%s: register reset after block %0d with k = %0d", label, split_count - 1, kept_k));
+
+      // rst_cfg_n alone just after a held block end, short enough to rewrite BLOCK_LEN before the next block
+      axi_watch = 1'b1;
+      #(period_ns * 0.37);
+      rst_cfg_n_request = 1'b0;
+      -> reset_change;
+      repeat (10) cfg_drive();
+      #(period_ns * 0.2);
+      rst_cfg_n_request = 1'b1;
+      -> reset_change;
+      axi_watch = 1'b0;
+
+      // first register cycle after it: CTRL back to zero, then SPLIT_HOLD written again
+      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL read in the first cycle after rst_cfg_n");
+      write_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD after rst_cfg_n");
+      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD written after rst_cfg_n");
+      write_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, "after rst_cfg_n");
+      write_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, "after rst_cfg_n");
+      write_expect(ADDR_LIMIT1, cfg_limit[1], OKAY, "after rst_cfg_n");
+      read_expect(ADDR_THRESHOLD, 32'h1FFFF, OKAY, "reset value after rst_cfg_n");
+      read_expect(ADDR_HALF_WINDOW, 32'h0, OKAY, "reset value after rst_cfg_n");
+      write_expect(ADDR_CTRL, 32'h0, OKAY, "SPLIT_HOLD cleared after rst_cfg_n");
+      expect_that(core_cycle() < block_end_cycle(reset_block) + block_size() - 20,
+                  $sformatf("%s: BLOCK_LEN written again only in cycle %0d", label, core_cycle()));
+
+      // k kept, and no step over two block ends until ENABLE is written
+      for (int block = reset_block + 1; block <= reset_block + 2; block++) begin
+        while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
+          @(negedge clk_core);
+        read_expect(ADDR_SPLIT, {16'(16384 + 256 * kept_k), 10'b0, 6'(kept_k)}, OKAY,
+                    $sformatf("k kept after rst_cfg_n, block %0d", block));
+        read_expect(ADDR_BLOCK_COUNT, block + 1, OKAY, $sformatf("blocks after rst_cfg_n, block %0d", block));
+      end
+
+      // ENABLE written in mid-block: that block steps, toward band 0 with the higher limit and no error
+      direction = cfg_limit[0] > cfg_limit[1] ? 1 : -1;
+      write_ctrl_at(32'h1, hold_target(reset_block + 3, HOLD_MID), "ENABLE after rst_cfg_n");
+      for (int block = reset_block + 3; block <= reset_block + 5; block++) begin
+        while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
+          @(negedge clk_core);
+        expected_k = kept_k + direction * (block == reset_block + 5 ? 2 : 1);
+        read_expect(ADDR_SPLIT, {16'(16384 + 256 * expected_k), 10'b0, 6'(expected_k)}, OKAY,
+                    $sformatf("step after ENABLE, block %0d", block));
+      end
+      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL at the end");
+      note($sformatf("%s: k %0d kept through rst_cfg_n, %0d after ENABLE", label, kept_k, kept_k + 2 * direction));
+    endtask
+
+    task automatic test_split_hold();
+      check_hold_register();
+      hold_in_traffic();
+      hold_after_core_reset();
+    endtask
+
+    // Run selection
+    task automatic run_named(input string name);
+      case (name)
+        "workload": test_workload();
+        "full_load": test_full_load();
+        "directed": test_directed();
+        "split": test_split();
+        "changes": test_changes();
+        "stream": test_stream();
+        "regs": test_regs();
+        "reset_core": test_reset_core();
+        "reset_cfg": test_reset_cfg();
+        "reset_tap": test_reset_tap();
+        "tap": test_tap();
+        "bist": test_bist();
+        "split_hold": test_split_hold();
+        default: expect_that(1'b0, $sformatf("unknown run '%s'", name));
+      endcase
+    endtask
+
+    // Back to the state of time 0: all three resets asserted and the watches off. trst_n is
+    // released as at the start, and the other two are left for the next run to release.
+    task automatic restart_bench();
+      stop_poller();
+      poll_pause = 1'b0;
+      stream_on = 1'b0;
+      junk_inputs = 1'b0;
+      monitor_on = 1'b0;
+      gap_allowed = 1'b0;
+      axi_watch = 1'b0;
+      axi_protocol_watch = 1'b0;
+      tdo_watch = 1'b0;
+      tap_tms_request = 1'b1;
+      tap_tdi_request = 1'b0;
+      @(negedge clk_core);
+      #(period_ns * 0.3);
+      rst_core_n_request = 1'b0;
+      rst_cfg_n_request = 1'b0;
+      trst_n_request = 1'b0;
+      -> reset_change;
+      wait_core_cycles(12);
+      #(period_ns * 0.2);
+      trst_n_request = 1'b1;
+      -> reset_change;
+    endtask
+
+    // A second run after the first has made all its checks. The errors of both count toward the
+    // verdict, so the combined run passes only if both parts do.
+    task automatic run_then(input string name);
+      string first_name;
+      int checks_before;
+      int errors_before;
+      first_name = test_name;
+      $display("%s: %0d checks, %0d errors", first_name, check_count, error_count);
+      checks_before = check_count;
+      errors_before = error_count;
+      restart_bench();
+      test_name = name;
+      run_named(name);
+      expect_that(check_count > checks_before, $sformatf("run '%s' after '%s' made no checks", name, first_name));
+      $display("%s: %0d checks, %0d errors", name, check_count - checks_before, error_count - errors_before);
+      test_name = {first_name, " then ", name};
+    endtask
   endclass
 
   // Run selection and watchdog
   initial begin
     bench_runs runs;
+    string then_name;
     runs = new;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
@@ -2535,21 +3192,9 @@
     #100.0;
     trst_n_request = 1'b1;
     -> reset_change;
-    case (test_name)
-      "workload": runs.test_workload();
-      "full_load": runs.test_full_load();
-      "directed": runs.test_directed();
-      "split": runs.test_split();
-      "changes": runs.test_changes();
-      "stream": runs.test_stream();
-      "regs": runs.test_regs();
-      "reset_core": runs.test_reset_core();
-      "reset_cfg": runs.test_reset_cfg();
-      "reset_tap": runs.test_reset_tap();
-      "tap": runs.test_tap();
-      "bist": runs.test_bist();
-      default: expect_that(1'b0, $sformatf("unknown run '%s'", test_name));
-    endcase
+    runs.run_named(test_name);
+    if ($value$plusargs("then=%s", then_name))
+      runs.run_then(then_name);
     finish_bench();
   end
 
