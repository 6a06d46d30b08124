--- a/rtl/fme.sv
+++ b/rtl/fme.sv
@@ -71,6 +71,7 @@
   logic [31:0]  core_read_data;
   logic         core_alive;
   logic         enable;
+  logic         half_only;
   logic [27:0]  width;
   logic [623:0] lambda_table;
 
@@ -107,6 +108,7 @@
     .core_read_data  (core_read_data),
     .core_alive      (core_alive),
     .enable          (enable),
+    .half_only       (half_only),
     .width           (width),
     .lambda_table    (lambda_table)
   );
@@ -189,11 +191,13 @@
   logic [13:0]       ctx_pmx;
   logic [11:0]       ctx_pmy;
   logic [11:0]       ctx_lambda;
+  logic              ctx_half_only;
 
   fme_sched #(.LANES(LANES)) u_sched (
     .clk               (clk),
     .rst_n             (core_rst_n),
     .enable            (enable),
+    .half_only         (half_only),
     .width             (width),
     .lambda_table      (lambda_table),
     .cmd_valid         (cmd_valid),
@@ -223,7 +227,8 @@
     .ctx_vy            (ctx_vy),
     .ctx_pmx           (ctx_pmx),
     .ctx_pmy           (ctx_pmy),
-    .ctx_lambda        (ctx_lambda)
+    .ctx_lambda        (ctx_lambda),
+    .ctx_half_only     (ctx_half_only)
   );
 
   // WINDOW AND ALIGNER
@@ -334,21 +339,22 @@
   // COMPARE
 
   fme_compare #(.LANES(LANES)) u_compare (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .lane_done   (lane_done),
-    .lane_active (lane_active),
-    .lane_satd8  (lane_satd8),
-    .lane_mvcost (lane_mvcost),
-    .lane_mx     (lane_mx),
-    .lane_my     (lane_my),
-    .lane_phase  (lane_phase),
-    .lane_round  (lane_round),
-    .ctx_chan    (ctx_chan),
-    .win_hx      (win_hx),
-    .win_hy      (win_hy),
-    .res_valid   (res_valid),
-    .res_data    (res_data)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .lane_done     (lane_done),
+    .lane_active   (lane_active),
+    .lane_satd8    (lane_satd8),
+    .lane_mvcost   (lane_mvcost),
+    .lane_mx       (lane_mx),
+    .lane_my       (lane_my),
+    .lane_phase    (lane_phase),
+    .lane_round    (lane_round),
+    .ctx_chan      (ctx_chan),
+    .ctx_half_only (ctx_half_only),
+    .win_hx        (win_hx),
+    .win_hy        (win_hy),
+    .res_valid     (res_valid),
+    .res_data      (res_data)
   );
 
 endmodule
--- a/rtl/fme_cfg.sv
+++ b/rtl/fme_cfg.sv
@@ -15,6 +15,7 @@
   output logic         core_alive,
 
   output logic         enable,
+  output logic         half_only,
   output logic [27:0]  width,
   output logic [623:0] lambda_table
 );
@@ -97,11 +98,13 @@
   always_ff @(posedge register_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable       <= 1'b0;
+      half_only    <= 1'b0;
       width        <= {4{7'd80}};
       lambda_table <= '0;
     end else begin
       if (ctrl_selected) begin
-        enable <= held_write_data[0];
+        enable    <= held_write_data[0];
+        half_only <= held_write_data[1];
       end
 
       for (int ch = 0; ch < 4; ch++) begin
@@ -127,6 +130,7 @@
   always_comb begin
     read_value = '0;
     read_value[0] = ctrl_selected & enable;
+    read_value[1] = ctrl_selected & half_only;
 
     for (int ch = 0; ch < 4; ch++) begin
       read_value[6:0] = read_value[6:0] | {7{width_selected[ch]}} & width[7*ch +: 7];
--- a/rtl/fme_compare.sv
+++ b/rtl/fme_compare.sv
@@ -14,6 +14,7 @@
   input  logic [LANES-1:0]     lane_phase,
   input  logic [2*LANES-1:0]   lane_round,
   input  logic [1:0]           ctx_chan,
+  input  logic                 ctx_half_only,
 
   output logic [1:0]           win_hx,
   output logic [1:0]           win_hy,
@@ -56,6 +57,8 @@
   logic [3:0]       half_index [LANES];
   logic [3:0]       centre     [LANES];
   logic [17:0]      lane_vector [LANES];   // {my, mx}
+  logic             half_only_kept;        // HALF_ONLY of the command in the lanes
+  logic             quarter_dropped;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
@@ -75,11 +78,16 @@
     end
   end
 
+  // A half-only command still runs its quarter rounds on the usual schedule,
+  // and the compare drops them. All lanes run a round in the same phase, so
+  // the phase of lane 0 serves for every lane.
+  assign quarter_dropped = half_only_kept & lane_phase[0];
+
   always_ff @(posedge clk) begin
     c1_first <= !lane_phase[0] && lane_round[1:0] == 2'd0;
     c1_final <= lane_phase[0] && lane_round[1:0] == 2'(RQ - 1);
     for (int l = 0; l < LANES; l++) begin
-      c1_live[l]   <= lane_done[l] && lane_active[l];
+      c1_live[l]   <= lane_done[l] && lane_active[l] && !quarter_dropped;
       c1_half[l]   <= !lane_phase[l];
       c1_centre[l] <= centre[l];
       c1_cost16[l] <= 18'(lane_satd8[60 * l +: 15]) + 18'(lane_satd8[60 * l + 15 +: 15]) +
@@ -201,18 +209,22 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      c1_valid     <= 1'b0;
-      turn_delay   <= '0;
-      part_valid   <= 1'b0;
-      win_hx       <= 2'b00;
-      win_hy       <= 2'b00;
-      result_delay <= '0;
-      res_valid    <= 1'b0;
-      res_data     <= '0;
+      c1_valid       <= 1'b0;
+      turn_delay     <= '0;
+      part_valid     <= 1'b0;
+      half_only_kept <= 1'b0;
+      win_hx         <= 2'b00;
+      win_hy         <= 2'b00;
+      result_delay   <= '0;
+      res_valid      <= 1'b0;
+      res_data       <= '0;
     end else begin
       c1_valid   <= |lane_done;
       turn_delay <= turn[LANES-2:0];
-      part_valid <= turn_active;
+      part_valid <= turn_active && !quarter_dropped;
+      if (lane_done[0] && !lane_phase[0] && lane_round[1:0] == 2'd0) begin
+        half_only_kept <= ctx_half_only;
+      end
       if (c1_valid && centre_update) begin
         {win_hy, win_hx} <= next_centre;
       end
--- a/rtl/fme_sched.sv
+++ b/rtl/fme_sched.sv
@@ -6,6 +6,7 @@
   input  logic               rst_n,
 
   input  logic               enable,
+  input  logic               half_only,
   input  logic [27:0]        width,
   input  logic [623:0]       lambda_table,
 
@@ -42,7 +43,8 @@
   output logic signed [3:0]  ctx_vy,
   output logic [13:0]        ctx_pmx,
   output logic [11:0]        ctx_pmy,
-  output logic [11:0]        ctx_lambda
+  output logic [11:0]        ctx_lambda,
+  output logic               ctx_half_only
 );
 
   localparam int RH = (9 + LANES - 1) / LANES;
@@ -141,10 +143,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctx_chan       <= '0;
+      ctx_half_only  <= 1'b0;
       command_buffer <= 1'b0;
       next_buffer    <= 1'b0;
     end else if (start) begin
       ctx_chan       <= command_chan;
+      ctx_half_only  <= half_only;
       command_buffer <= next_buffer;
       next_buffer    <= ~next_buffer;
     end
--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -251,8 +251,12 @@
         return self.costs[1:]
 
 
-def refine(window, xm, macroblock, command, lambda_table):
-    """Half and quarter search of one command over its window."""
+def refine(window, xm, macroblock, command, lambda_table, half_only=False):
+    """Half and quarter search of one command over its window.
+
+    With half_only the quarter candidates are still evaluated and traced, as
+    the engine runs their rounds, but none of them replaces a kept one.
+    """
     current = np.asarray(macroblock, dtype=np.int64)
     vx, vy = clamp_vector(command.vx, command.vy)
     lam = lambda_of(lambda_table, command.qp)
@@ -264,6 +268,8 @@
         candidate = Candidate(phase, index, mx, my, satd16, satd8,
                               vector_cost(lam, mx, my, command.pmx, command.pmy))
         trace.append(candidate)
+        if half_only and phase == "quarter":
+            return
         for k, cost in enumerate(candidate.costs):
             if kept[k] is None or cost < kept[k].costs[k]:
                 kept[k] = candidate
@@ -382,7 +388,8 @@
     def send_macroblock(self, macroblock):
         self.macroblocks.append(np.asarray(macroblock, dtype=np.int64))
 
-    def send_command(self, word):
+    def send_command(self, word, half_only=False):
+        """Result of the command, with half_only standing for the HALF_ONLY bit it read."""
         command = Command.unpack(word)
         rows = self.rows[command.channel]
         assert rows, f"command of channel {command.channel} without an open row"
@@ -392,7 +399,8 @@
         assert self.macroblocks, "command before its macroblock"
 
         window = build_window(row.strips, m)
-        result = refine(window, mb_column(m), self.macroblocks.pop(0), command, self.lambdas)
+        result = refine(window, mb_column(m), self.macroblocks.pop(0), command, self.lambdas,
+                        half_only=half_only)
 
         row.commands += 1
         if row.commands == row.width:
