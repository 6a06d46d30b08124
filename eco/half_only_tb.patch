--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -15,6 +15,7 @@
   localparam real DRIVE_DELAY = 0.2;       // inputs change this long after the clock edge
   localparam real APB_HALF_PERIOD = 10.0;
   localparam int SHORT_RESETS = 24;
+  localparam int QUARTER_WRITE = 200;      // cycles from a handshake into the quarter phase, either lane count
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -22,6 +23,8 @@
   localparam logic [11:0] ADDR_WIDTH = 12'h010;
   localparam logic [11:0] ADDR_LAMBDA = 12'h100;
   localparam logic [31:0] WIDTH_RESET = 32'd80;
+  localparam logic [31:0] CTRL_ENABLE = 32'h1;
+  localparam logic [31:0] CTRL_HALF_ONLY = 32'h2;
 
   // PORTS
   logic clk = 1'b0;
@@ -156,7 +159,9 @@
   logic [65:0] strip_beats [0:MAX_STRIPS * STRIP_BEATS - 1];
   logic [63:0] mb_beats [0:MAX_COMMANDS * MB_BEATS - 1];
   logic [47:0] commands [0:MAX_COMMANDS - 1];
-  logic [175:0] expected [0:MAX_COMMANDS - 1];
+  logic [175:0] expected [0:MAX_COMMANDS - 1];        // outcome of the mode each command runs in
+  logic [175:0] expected_full [0:MAX_COMMANDS - 1];
+  logic [175:0] expected_half [0:MAX_COMMANDS - 1];   // half phase winners only
   int strip_count = 0;
   int command_count = 0;
   int switch_index = 0;
@@ -242,16 +247,19 @@
     end
   endtask
 
+  // The copy's cases carry the half-only results that the patched model writes.
+  localparam string CASE_FOLDER = "build/half_only/tests/cases/";
+
   task automatic load_case(string name);
     string folder;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     case_name = name;
     for (int i = 0; i < 4; i++)
       case_counts[i] = '1;
     $readmemh({folder, "counts.hex"}, case_counts);
     if (case_counts[3] === '1) begin
-      fail($sformatf("case %s not found under tests/cases", name));
+      fail($sformatf("case %s not found under %s", name, CASE_FOLDER));
       abort_run();
     end
     strip_count = int'(case_counts[0]);
@@ -270,7 +278,19 @@
     $readmemh({folder, "strips.hex"}, strip_beats);
     $readmemh({folder, "mbs.hex"}, mb_beats);
     $readmemh({folder, "cmds.hex"}, commands);
-    $readmemh({folder, "results.hex"}, expected);
+    // No result has every bit set, since cost16 never reaches bits 111:110.
+    for (int k = 0; k < MAX_COMMANDS; k++) begin
+      expected_full[k] = '1;
+      expected_half[k] = '1;
+    end
+    $readmemh({folder, "results.hex"}, expected_full);
+    $readmemh({folder, "results_half.hex"}, expected_half);
+    for (int k = 0; k < result_count; k++)
+      if (expected_full[k] === '1 || expected_half[k] === '1) begin
+        fail($sformatf("case %s: result %0d or its half-only result missing", name, k));
+        abort_run();
+      end
+    set_expected(0);
     map_rows();
     note($sformatf("case %s: %0d strips, %0d commands, lambda switch at %0d", name, strip_count,
                    command_count, switch_index));
@@ -390,8 +410,66 @@
     results_taken = 0;
   endtask
 
+  // HALF_ONLY
+  // The bench follows CTRL through its own writes. A command takes the bit at the edge after
+  // its handshake, and a write lands between the apb_clk edge that ends its setup phase and its
+  // response. A command accepted in that time has an open mode, unless the write also sets
+  // ENABLE, because then no command can be accepted before the write lands.
+  bit half_only = 1'b0;                    // +half_only
+  logic [1:0] ctrl_now = 2'b00;            // CTRL as the core holds it between writes
+  logic [1:0] ctrl_written = 2'b00;
+  bit ctrl_busy = 1'b0;                    // CTRL write past its setup phase, not yet answered
+  bit ctrl_reset_seen = 1'b0;              // core reset while the write was in flight
+  bit half_next = 1'b0;                    // mode of the next command to be accepted
+  bit command_half [0:MAX_COMMANDS - 1];
+  int half_results = 0;                    // half-only results checked
+  int half_distinct = 0;                   // of those, results that the quarter phase would change
+
+  function automatic void set_expected(int first);
+    for (int k = first; k < MAX_COMMANDS; k++) begin
+      command_half[k] = half_next;
+      expected[k] = half_next ? expected_half[k] : expected_full[k];
+    end
+  endfunction
+
+  function automatic void ctrl_write_start(logic [31:0] value);
+    ctrl_busy = 1'b1;
+    ctrl_written = value[1:0];
+    ctrl_reset_seen = 1'b0;
+    if (!ctrl_now[0] && value[0]) begin
+      half_next = value[1];
+      set_expected(commands_taken);
+    end
+  endfunction
+
+  function automatic void ctrl_write_end(bit done);
+    ctrl_busy = 1'b0;
+    if (done && !ctrl_reset_seen)
+      ctrl_now = ctrl_written;
+    half_next = ctrl_now[1];
+    set_expected(commands_taken);
+  endfunction
+
+  function automatic string mode_name(bit half);
+    string name;
+
+    name = half ? "half-only" : "full search";
+    return name;
+  endfunction
+
+  // A straddling command must tell the two outcomes apart, or its check sees nothing.
+  function automatic void expect_distinct(int k, string what);
+    if (k >= command_count || expected_half[k] === expected_full[k])
+      fail($sformatf("command %0d of case %s gives the same result in both modes, so %s is not seen", k,
+                     case_name, what));
+  endfunction
+
   always @(negedge rst_n) begin
     enable_off = 1'b1;
+    ctrl_now = 2'b00;
+    ctrl_reset_seen = 1'b1;
+    half_next = 1'b0;
+    set_expected(commands_taken);
     #0.1;
     a_ready_reset_async: assert (!(ref_ready || mb_ready || cmd_ready))
       else fail("ready still high after rst_n fell");
@@ -424,9 +502,15 @@
                      measured, latency));
     end
 
+    if (command_half[results_taken]) begin
+      half_results++;
+      if (expected_half[results_taken] !== expected_full[results_taken])
+        half_distinct++;
+    end
     if (cb.res_data !== expected[results_taken]) begin
       mismatches++;
-      fail($sformatf("result %0d of case %s differs:%s", results_taken, case_name,
+      fail($sformatf("result %0d of case %s (%s) differs:%s", results_taken, case_name,
+                     mode_name(command_half[results_taken]),
                      result_difference(cb.res_data, expected[results_taken])));
       if (mismatches == 1) begin
         $display("  got     %s", result_text(cb.res_data));
@@ -531,6 +615,9 @@
         fail("command accepted beyond the case");
       else
         handshake[commands_taken] = cycle;
+      if (ctrl_busy && ctrl_written[1] != half_next)
+        fail($sformatf("command %0d accepted while a CTRL write of HALF_ONLY was in flight, so its mode is open",
+                       commands_taken));
       commands_taken++;
       progress_cycle = cycle;
     end
@@ -776,6 +863,8 @@
     apb_pwdata = value;
 
     @(apb_cb);
+    if (write && address == ADDR_CTRL)
+      ctrl_write_start(value);
     if (apb_reset_seen) begin
       dropped = 1'b1;
     end
@@ -800,6 +889,11 @@
         end
       end
     end
+    if (write && address == ADDR_CTRL) begin
+      if (dropped)
+        fail("CTRL write dropped by an APB reset, which the bench cannot follow");
+      ctrl_write_end(!error && !dropped);
+    end
 
     #(DRIVE_DELAY);
     apb_psel = 1'b0;
@@ -878,7 +972,7 @@
     #(DRIVE_DELAY);
   endtask
 
-  task automatic configure(bit second_table);
+  task automatic configure(bit second_table, bit half_only_set = 1'b0);
     for (int q = 0; q < 52; q++)
       apb_write(ADDR_LAMBDA + 12'(4 * q), 32'(second_table ? lambda2_table[q] : lambda_table[q]));
     for (int ch = 0; ch < 4; ch++)
@@ -886,7 +980,7 @@
     apb_read_expect(ADDR_WIDTH + 12'(4 * strip_channel(0)), 32'(width_table[strip_channel(0)]));
     apb_read_expect(ADDR_LAMBDA + 12'(4 * 51), 32'(second_table ? lambda2_table[51] : lambda_table[51]));
     enable_off = 1'b0;
-    apb_write(ADDR_CTRL, 32'h1);
+    apb_write(ADDR_CTRL, half_only_set ? CTRL_ENABLE | CTRL_HALF_ONLY : CTRL_ENABLE);
   endtask
 
   // A QP that no command of the case uses, so writes to its LAMBDA leave the results alone.
@@ -925,17 +1019,60 @@
 
   // TESTS
   // Traffic is offered from the start, so every port is seen waiting while ENABLE is 0.
-  task automatic run_case(string name);
+  task automatic run_case(string name, bit half_span = 1'b0);
     load_case(name);
     start_segment();
     fork
       play();
-      configure(1'b0);
+      begin
+        configure(1'b0);
+        if (half_span)
+          half_only_span(command_count / 3, 2 * command_count / 3);
+      end
     join
     wait_results();
     check_order();
   endtask
 
+  // Commands first to last run half-only. Each write starts right after a handshake, so the
+  // command accepted there keeps its mode while the write lands, and the next one takes the new.
+  task automatic half_only_span(int first, int last);
+    wait (commands_taken >= first);
+    apb_align();
+    expect_distinct(first - 1, "a sample of the bit after the context load");
+    expect_distinct(first, "the new bit");
+    apb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_HALF_ONLY);
+
+    wait (commands_taken > last);
+    apb_align();
+    expect_distinct(last, "a sample of the bit after the context load");
+    expect_distinct(last + 1, "the new bit");
+    apb_write(ADDR_CTRL, CTRL_ENABLE);
+
+    if (command_half[first - 1] || !command_half[first] || !command_half[last] || command_half[last + 1])
+      fail($sformatf("commands %0d to %0d ran in modes %b %b .. %b %b, planned 0 1 .. 1 0", first - 1, last + 1,
+                     command_half[first - 1], command_half[first], command_half[last], command_half[last + 1]));
+    note($sformatf("HALF_ONLY set after command %0d was accepted and cleared after command %0d", first - 1, last));
+  endtask
+
+  // An access in the first apb_clk cycle after a reset is served, or ends at once with pslverr.
+  task automatic read_ctrl_first_cycle(string reset_name);
+    logic [31:0] data;
+    bit error;
+    bit dropped;
+    int waits;
+
+    apb_transfer(1'b0, ADDR_CTRL, '0, data, error, dropped, waits);
+    if (dropped || (error && waits != 0))
+      fail($sformatf("CTRL read right after %s: pslverr %b, dropped %b, %0d wait states", reset_name, error,
+                     dropped, waits));
+    else if (!error && data !== 32'(ctrl_now))
+      fail($sformatf("CTRL read right after %s gave 0x%08h, expected 0x%08h", reset_name, data, 32'(ctrl_now)));
+    else
+      note($sformatf("CTRL read right after %s %s", reset_name,
+                     error ? "ended with pslverr" : $sformatf("gave 0x%08h", data)));
+  endtask
+
   task automatic register_defaults();
     apb_read_expect(ADDR_CTRL, 32'h0);
     for (int ch = 0; ch < 4; ch++)
@@ -949,6 +1086,8 @@
     apb_write(ADDR_LAMBDA, 32'hffff_f9ab);
     apb_read_expect(ADDR_LAMBDA, 32'h0000_09ab);
     apb_write(ADDR_CTRL, 32'hffff_fffe);
+    apb_read_expect(ADDR_CTRL, CTRL_HALF_ONLY);
+    apb_write(ADDR_CTRL, 32'hffff_fffc);
     apb_read_expect(ADDR_CTRL, 32'h0);
   endtask
 
@@ -990,7 +1129,7 @@
     logic [11:0] unmapped [7] = '{12'h008, 12'h00c, 12'h020, 12'h0fc, 12'h1d0, 12'h400, 12'hffc};
     logic [11:0] misaligned [5] = '{12'h001, 12'h006, 12'h011, 12'h102, 12'h1cf};
 
-    apb_read_expect(ADDR_CTRL, 32'h1);
+    apb_read_expect(ADDR_CTRL, 32'(ctrl_now));
     for (int ch = 0; ch < 4; ch++)
       apb_read_expect(ADDR_WIDTH + 12'(4 * ch), 32'(width_table[ch]));
     for (int q = 0; q < 52; q++)
@@ -1014,7 +1153,7 @@
     apb_read_expect(ADDR_WIDTH, 32'(width_table[0]));
     apb_read_expect(ADDR_LAMBDA, 32'(lambda_table[0]));
     apb_read_expect(ADDR_LAMBDA + 12'(4 * 51), 32'(lambda_table[51]));
-    apb_read_expect(ADDR_CTRL, 32'h1);
+    apb_read_expect(ADDR_CTRL, 32'(ctrl_now));
   endtask
 
   task automatic test_directed();
@@ -1038,7 +1177,7 @@
   task automatic test_workload();
     real mean;
 
-    run_case("workload");
+    run_case("workload", half_only);
     mean = mean_spacing();
     note($sformatf("%0d results, %0.1f cycles per macroblock, latency %0d cycles", result_count, mean, latency));
     $display("FIGURE cycles_per_mb %0.1f", mean);
@@ -1125,7 +1264,7 @@
     fork
       play();
       begin
-        configure(1'b0);
+        configure(1'b0, half_only);
         // The reset comes about ten cycles after this point, so both windows keep a margin.
         timeout = 0;
         while (!(results_taken >= 1 && commands_taken > results_taken && ref_beats_taken % STRIP_BEATS >= 8 &&
@@ -1163,6 +1302,8 @@
     if (read_at < 2 || read_at > latency - 16 || beat == 0)
       fail($sformatf("core reset %0d cycles after the last command at strip beat %0d, not inside both", read_at,
                      beat));
+    if (half_only)
+      expect_distinct(0, "the bit");
     check_order();
 
     // Accesses during the reset
@@ -1187,6 +1328,8 @@
       play();
       begin
         apb_align();
+        if (half_only)
+          read_ctrl_first_cycle("the core reset");
         wait_core_out_of_reset();
         apb_read_expect(ADDR_LAMBDA + 12'(4 * qp), 32'h0);
         apb_read_expect(ADDR_CTRL, 32'h0);
@@ -1227,7 +1370,7 @@
     fork
       play();
       begin
-        configure(1'b0);
+        configure(1'b0, half_only);
         wait (commands_taken >= 1);
 
         // Idle bus, then STATUS in the first cycle after the release
@@ -1246,7 +1389,7 @@
         else
           note($sformatf("STATUS read right after APB reset answered after %0d wait states", waits));
         wait_core_out_of_reset();
-        apb_read_expect(ADDR_CTRL, 32'h1);
+        apb_read_expect(ADDR_CTRL, 32'(ctrl_now));
 
         // Write in flight, reset at several points of it
         for (int k = 0; k < 7; k++) begin
@@ -1287,7 +1430,23 @@
         end
         step = "";
         note($sformatf("APB resets during a LAMBDA write: %0d loaded, %0d not loaded", loaded, not_loaded));
-        apb_read_expect(ADDR_CTRL, 32'h1);
+        apb_read_expect(ADDR_CTRL, 32'(ctrl_now));
+
+        // CTRL in the first cycle after an idle APB reset
+        if (half_only) begin
+          step = "CTRL after idle APB reset";
+          apb_align();
+          #7.9;
+          apb_presetn = 1'b0;
+          #21.3;
+          apb_presetn = 1'b1;
+          apb_align();
+          read_ctrl_first_cycle("the APB reset");
+          wait_core_out_of_reset();
+          apb_read_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_HALF_ONLY);
+          step = "";
+          expect_distinct(0, "the bit");
+        end
       end
     join
     wait_results();
@@ -1300,7 +1459,7 @@
 
     q = (turn * 7) % 52;
     case (turn % 4)
-      0: apb_read_expect(ADDR_CTRL, 32'h1);
+      0: apb_read_expect(ADDR_CTRL, 32'(ctrl_now));
       1: apb_read_expect(ADDR_WIDTH + 12'(4 * (turn % 16 / 4)), 32'(width_table[turn % 16 / 4]));
       default: apb_read_expect(ADDR_LAMBDA + 12'(4 * q), 32'(second_table ? lambda2_table[q] : lambda_table[q]));
     endcase
@@ -1318,6 +1477,17 @@
       begin
         configure(1'b0);
         turn = 0;
+
+        // Set right after command 0 is accepted, which keeps the full search
+        if (half_only) begin
+          while (commands_taken < 1) begin
+            register_round(1'b0, turn);
+            turn++;
+          end
+          expect_distinct(0, "a sample of the bit after the context load");
+          apb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_HALF_ONLY);
+        end
+
         while (commands_taken < switch_index) begin
           register_round(1'b0, turn);
           turn++;
@@ -1326,8 +1496,33 @@
           note($sformatf("command %0d accepted, writing the second lambda table", switch_index - 1));
           for (int q = 0; q < 52; q++)
             apb_write(ADDR_LAMBDA + 12'(4 * q), 32'(lambda2_table[q]));
+
+          // Cleared while the command is held
+          if (half_only) begin
+            expect_distinct(switch_index, "the bit written between commands");
+            apb_write(ADDR_CTRL, CTRL_ENABLE);
+          end
           hold_released = 1'b1;
         end
+
+        // Set in the quarter phase of the held command, then cleared right after the next
+        // command is accepted, which happens before the held command's result.
+        if (half_only) begin
+          while (!(commands_taken > switch_index && cycle >= handshake[switch_index] + QUARTER_WRITE)) begin
+            register_round(1'b1, turn);
+            turn++;
+          end
+          expect_distinct(switch_index, "a sample of the bit in the quarter phase");
+          apb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_HALF_ONLY);
+          while (commands_taken <= switch_index + 1) begin
+            register_round(1'b1, turn);
+            turn++;
+          end
+          expect_distinct(switch_index + 1, "a sample of the bit after the context load");
+          apb_write(ADDR_CTRL, CTRL_ENABLE);
+          live_modes();
+        end
+
         while (results_taken < result_count) begin
           register_round(1'b1, turn);
           turn++;
@@ -1339,6 +1534,24 @@
     check_order();
   endtask
 
+  // Commands 0 to 3 of lambda_switch run full, half-only, full, half-only.
+  task automatic live_modes();
+    int gap;
+
+    if (command_count != 4 || switch_index != 2) begin
+      fail($sformatf("case %s has %0d commands and its switch at %0d, the half-only plan needs 4 and 2", case_name,
+                     command_count, switch_index));
+      return;
+    end
+    if (command_half[0] || !command_half[1] || command_half[2] || !command_half[3])
+      fail($sformatf("commands 0 to 3 ran in modes %b %b %b %b, planned 0 1 0 1", command_half[0], command_half[1],
+                     command_half[2], command_half[3]));
+    gap = handshake[3] - handshake[2];
+    note($sformatf("command 3 accepted %0d cycles after command 2", gap));
+    if (gap >= ((latency > 0) ? latency : 268))
+      fail($sformatf("command 3 accepted %0d cycles after command 2, not before its result", gap));
+  endtask
+
   // Short core resets against a pending CTRL write of ENABLE, with every port offered.
   task automatic test_core_reset_short();
     real widths [8];
@@ -1366,9 +1579,14 @@
     for (int i = 0; i < SHORT_RESETS; i++) begin
       offset = -17.5 + (last_offset + 17.5) * i / (SHORT_RESETS - 1);
       step = $sformatf("reset %0d, %0.1f ns wide at %0.1f ns", i, widths[i % 8], offset);
+      if (half_only) begin
+        apb_write(ADDR_CTRL, CTRL_HALF_ONLY);
+        apb_read_expect(ADDR_CTRL, CTRL_HALF_ONLY);
+      end
       apb_align();
       fork
-        apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, dropped, waits);
+        apb_transfer(1'b1, ADDR_CTRL, half_only ? CTRL_ENABLE | CTRL_HALF_ONLY : CTRL_ENABLE, data, error, dropped,
+                     waits);
         begin
           #(2.0 * APB_HALF_PERIOD - DRIVE_DELAY + offset);
           rst_n = 1'b0;
@@ -1380,6 +1598,8 @@
         fail($sformatf("CTRL write with a %0.1f ns core reset at %0.1f ns ended without pslverr", widths[i % 8],
                        offset));
       apb_align();
+      if (half_only)
+        read_ctrl_first_cycle("the core reset");
       wait_core_out_of_reset();
       apb_read_expect(ADDR_CTRL, 32'h0);
       repeat (8)
@@ -1391,10 +1611,34 @@
     step = "";
     fork
       play();
-      configure(1'b0);
+      configure(1'b0, half_only);
     join
     wait_results();
     check_order();
+
+    // The one command of the short case gives the same result in both modes, so with the bit
+    // set a last reset is followed by a case whose results differ.
+    if (half_only) begin
+      step = "reset_a after the short resets";
+      rst_n = 1'b0;
+      repeat (4)
+        @(cb);
+      #2.1;
+      rst_n = 1'b1;
+      load_case("reset_a");
+      start_segment();
+      fork
+        play();
+        begin
+          apb_align();
+          wait_core_out_of_reset();
+          configure(1'b0, half_only);
+        end
+      join
+      wait_results();
+      expect_distinct(0, "the bit");
+      check_order();
+    end
   endtask
 
   initial begin
@@ -1410,7 +1654,11 @@
     ref_gaps = stall;
     mb_gaps = stall;
     cmd_gaps = stall;
-    note($sformatf("seed %0d, gaps %b, core clock %0.2f ns", seed, stall, core_period));
+    half_only = $test$plusargs("half_only");
+    note($sformatf("seed %0d, gaps %b, core clock %0.2f ns%s", seed, stall, core_period,
+                   half_only ? ", HALF_ONLY set in part of the run" : ""));
+    if (half_only && !(test_name inside {"workload", "core_reset", "apb_reset", "apb_live", "core_reset_short"}))
+      fail($sformatf("test %s has no half-only part", test_name));
 
     power_up();
     case (test_name)
@@ -1428,6 +1676,12 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("%0d results checked, %0d core cycles", results_taken, cycle));
+    if (half_only) begin
+      note($sformatf("%0d half-only results checked, %0d of them differ from the full search", half_results,
+                     half_distinct));
+      if (half_results == 0)
+        fail("no result of a half-only command was checked");
+    end
     finish_run();
   end
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -92,6 +92,7 @@
         self.sources = {}               # (channel, row) -> (picture, picture row)
         self.jobs = []
         self.results = []
+        self.half_results = []
 
     def add_row(self, channel, row, picture, picture_row):
         self.sources[(channel, row)] = (picture, picture_row)
@@ -123,19 +124,33 @@
         self.check_order()
         switch = len(self.jobs) if self.switch is None else self.switch
         engine = fme.Engine(self.widths, self.lambdas)
+        half_engine = fme.Engine(self.widths, self.lambdas)
         self.strips = []
         self.results = []
+        self.half_results = []
         for index, job in enumerate(self.jobs):
             if index == switch:
                 engine.lambdas = list(self.lambdas2)
+                half_engine.lambdas = list(self.lambdas2)
             for channel, strip in self.strips_needed(job):
                 engine.send_strip(channel, strip)
+                half_engine.send_strip(channel, strip)
                 self.strips.append((channel, strip))
             engine.send_macroblock(job.macroblock)
+            half_engine.send_macroblock(job.macroblock)
             self.results.append(engine.send_command(job.command.pack()))
+            self.half_results.append(half_engine.send_command(job.command.pack(), half_only=True))
         self.switch_index = switch
+        self.check_half_only()
         return self.results
 
+    # Each partition keeps its own half winner, which the full search also records.
+    def check_half_only(self):
+        for index, (result, half) in enumerate(zip(self.results, self.half_results)):
+            winners = result.half_winners
+            assert half.vectors == [(c.mx, c.my) for c in winners], f"{self.name} command {index}"
+            assert half.costs == [c.costs[k] for k, c in enumerate(winners)], f"{self.name} command {index}"
+
     # WRITE
 
     def write(self):
@@ -157,6 +172,7 @@
             "mbs.hex": mb_lines,
             "cmds.hex": [f"{job.command.pack():012x}" for job in self.jobs],
             "results.hex": [f"{fme.pack_result(result):044x}" for result in self.results],
+            "results_half.hex": [f"{fme.pack_result(result):044x}" for result in self.half_results],
         }
         size = 0
         for file_name, lines in files.items():
@@ -170,6 +186,9 @@
         cost8 = [c for r in self.results for c in r.cost8]
         print(f"{self.name}: {len(self.strips)} strips, {len(self.jobs)} commands, "
               f"{size} bytes, cost16 {min(cost16)}..{max(cost16)}, cost8 {min(cost8)}..{max(cost8)}")
+        changed = [index for index, (result, half) in enumerate(zip(self.results, self.half_results))
+                   if fme.pack_result(result) != fme.pack_result(half)]
+        print(f"  {self.name}: {len(changed)} of {len(self.jobs)} results differ with HALF_ONLY set")
 
 
 # NATURAL MOTION
@@ -356,6 +375,11 @@
                                  job.command, other)
         assert fme.pack_result(alternative) != fme.pack_result(case.results[index]), \
             f"lambda_switch command {index} does not depend on its table"
+        if index >= case.switch_index:
+            alternative = fme.refine(case_window(case, job), fme.mb_column(job.m), job.macroblock,
+                                     job.command, other, half_only=True)
+            assert fme.pack_result(alternative) != fme.pack_result(case.half_results[index]), \
+                f"lambda_switch command {index} does not depend on its table with HALF_ONLY set"
 
 
 # MAIN
