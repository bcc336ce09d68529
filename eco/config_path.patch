diff -ruN a/rtl/drfm.sv b/rtl/drfm.sv
--- a/rtl/drfm.sv
+++ b/rtl/drfm.sv
@@ -37,6 +37,7 @@
   // configuration front end
   logic core_reset;
   logic run;
+  logic [1:0] run_delay;
   logic [7:0] frame_last;
   logic frame_restart;
   logic corr_apply;
@@ -171,6 +172,17 @@
   // Host table accesses take a cycle without an entry read and without BIST.
   assign table_grant = table_request && !entry_read && !bist_busy;
 
+  // A FRAME_RESTART pulse acts on the index at the entry read, two cycles before
+  // the commit. RUN therefore reaches the lanes two cycles later as well, so that
+  // a commit takes both halves of one CTRL write, or neither.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      run_delay <= '0;
+    end else begin
+      run_delay <= {run_delay[0], run};
+    end
+  end
+
   for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
     drfm_channel u_channel (
       .clk(clk),
@@ -178,7 +190,7 @@
       .scan_en(scan_en),
       .branch(branch[ch]),
       .bist_busy(bist_busy),
-      .run(run),
+      .run(run_delay[1]),
       .frame_last(frame_last),
       .frame_restart(frame_restart),
       .entry_index(channel_entry_index[ch]),
diff -ruN a/rtl/drfm_config.sv b/rtl/drfm_config.sv
--- a/rtl/drfm_config.sv
+++ b/rtl/drfm_config.sv
@@ -60,6 +60,8 @@
   logic config_reset;
   logic core_reset_cfg;
   logic config_reset_cfg;
+  logic config_early_reset_cfg_n;
+  logic config_early_reset_cfg;
   logic cfg_side_reset;
   logic cfg_side_reset_held;
   logic cfg_side_reset_synced;
@@ -94,30 +96,39 @@
     .clock(clk),
     .reset_n(rst_n),
     .scan_mode(scan_mode),
-    .reset(core_reset)
+    .reset(core_reset),
+    .second_stage()
   );
 
   drfm_reset_sync u_cfg_rst_n_sync_clk (
     .clock(clk),
     .reset_n(cfg_rst_n),
     .scan_mode(scan_mode),
-    .reset(config_reset)
+    .reset(config_reset),
+    .second_stage()
   );
 
   drfm_reset_sync u_rst_n_sync_cfg_clk (
     .clock(cfg_clk),
     .reset_n(rst_n),
     .scan_mode(scan_mode),
-    .reset(core_reset_cfg)
+    .reset(core_reset_cfg),
+    .second_stage()
   );
 
   drfm_reset_sync u_cfg_rst_n_sync_cfg_clk (
     .clock(cfg_clk),
     .reset_n(cfg_rst_n),
     .scan_mode(scan_mode),
-    .reset(config_reset_cfg)
+    .reset(config_reset_cfg),
+    .second_stage(config_early_reset_cfg_n)
   );
 
+  // Early copy of the configuration reset for the port's ready. The second stage asserts with the
+  // port and releases two edges before the last one, so it covers the whole reset from the port's
+  // fall on, and its release is synchronous. Scan test hands it to the port.
+  assign config_early_reset_cfg = scan_mode ? !cfg_rst_n : !config_early_reset_cfg_n;
+
   // cfg_clk side reset
   assign cfg_side_reset = core_reset_cfg || config_reset_cfg;
 
@@ -155,6 +166,7 @@
   drfm_framing u_framing (
     .cfg_clk(cfg_clk),
     .config_reset(config_reset_cfg),
+    .config_early_reset(config_early_reset_cfg),
     .side_reset(cfg_side_reset),
     .cfg_in_data(cfg_in_data),
     .cfg_in_valid(cfg_in_valid),
diff -ruN a/rtl/drfm_framing.sv b/rtl/drfm_framing.sv
--- a/rtl/drfm_framing.sv
+++ b/rtl/drfm_framing.sv
@@ -7,6 +7,7 @@
 module drfm_framing (
   input  logic cfg_clk,
   input  logic config_reset,
+  input  logic config_early_reset,
   input  logic side_reset,
 
   // configuration stream
@@ -38,7 +39,8 @@
   logic [4:0] occupancy;
 
   // Both stream controls are gated by the reset copies, so that no word moves
-  // from the cycle in which a reset of either domain takes hold.
+  // from the cycle in which a reset of either domain takes hold. Ready also
+  // falls with the configuration reset port itself, see the ready register.
   assign cfg_in_ready = ready_held && !side_reset;
   assign accept = cfg_in_valid && cfg_in_ready;
   assign cfg_out_data = response_data;
@@ -89,8 +91,15 @@
   // register and the one behind it always find room.
   assign occupancy = {1'b0, request_level} + {4'd0, input_valid} + {4'd0, ready_held};
 
-  always_ff @(posedge cfg_clk) begin
-    if (side_reset) begin
+  // A configuration reset clears the framing and the request FIFO, so a word
+  // taken after its port falls would be lost. The ready register is therefore
+  // cleared asynchronously by the early copy of that reset, which holds it until
+  // the synchronized copy has taken over. A core reset leaves the framing
+  // counting, so it keeps ready falling at a clock edge.
+  always_ff @(posedge cfg_clk or posedge config_early_reset) begin
+    if (config_early_reset) begin
+      ready_held <= 1'b0;
+    end else if (side_reset) begin
       ready_held <= 1'b0;
     end else begin
       ready_held <= occupancy < 5'd8;
diff -ruN a/rtl/drfm_reset_sync.sv b/rtl/drfm_reset_sync.sv
--- a/rtl/drfm_reset_sync.sv
+++ b/rtl/drfm_reset_sync.sv
@@ -3,11 +3,11 @@
   input  logic clock,
   input  logic reset_n,
   input  logic scan_mode,
-  output logic reset
+  output logic reset,
+  output logic second_stage
 );
 
   logic first_stage;
-  logic second_stage;
   logic third_stage;
   logic fourth_stage;
 
