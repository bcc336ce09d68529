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
 
diff -ruN a/tb/drfm_tb.sv b/tb/drfm_tb.sv
--- a/tb/drfm_tb.sv
+++ b/tb/drfm_tb.sv
@@ -100,6 +100,7 @@
   real clk_low_ns = 0.0;
   real cfg_period_ns = 0.0;
   real cfg_phase_ns = 0.0;
+  real cfg_slip_ns = 0.0;
   real watchdog_us = 0.0;
 
   // error reporting
@@ -167,6 +168,11 @@
       #(cfg_period_ns / 2.0);
       cfg_clk = 1'b0;
       #(cfg_period_ns - cfg_period_ns / 2.0);
+      // one longer low phase moves cfg_clk against clk
+      if (cfg_slip_ns > 0.0) begin
+        #(cfg_slip_ns);
+        cfg_slip_ns = 0.0;
+      end
     end
   end
 
@@ -341,6 +347,12 @@
 
   localparam real TWO_PI = 6.28318530717958647692;
 
+  // Commit sweep, in clk cycles from queueing the CTRL write to the chirp start t. The
+  // parser carries out a write queued on an idle port about ten cycles later, so these
+  // offsets move it from about t + 7 to t - 3.
+  localparam int COMMIT_STEPS = 11;
+  localparam int COMMIT_FIRST_OFFSET = 3;
+
   function automatic int clamp12(int v);
     if (v > 2047)
       return 2047;
@@ -668,6 +680,20 @@
   int dropped_expectations;
   bit ready_fell;
 
+  // Ready window of cfg_rst_n, from the fall until the fourth edge after the rise. The
+  // fall is caught as an event, because a pulse between two edges is never seen at one.
+  // These start cleared so that a gate-level run with random variables opens no window.
+  bit watch_cfg_ready = 1'b0;
+  bit cfg_port_fell = 1'b0;
+  int cfg_window_edges = -1;
+  int ready_in_reset;
+  int first_ready_edge;
+  int transfers_in_window;
+
+  always @(negedge cfg_rst_n)
+    if (watch_cfg_ready)
+      cfg_port_fell = 1;
+
   longint bist_end_cycle;
   longint last_response_cycle;
 
@@ -731,6 +757,23 @@
     if (cfg_in_valid && !cfg_in_ready && !any_low && rx_enable)
       ready_fell = 1;
 
+    // In scan mode the port acts directly and the window ends with the rise
+    if (cfg_port_fell) begin
+      cfg_window_edges = 0;
+      cfg_port_fell = 0;
+    end
+    if (cfg_window_edges >= 0 && cfg_rst_n === 1'b1)
+      cfg_window_edges++;
+    if (cfg_window_edges > (scan_mode ? 0 : 4))
+      cfg_window_edges = -1;
+    if (cfg_window_edges >= 0 && cfg_in_ready !== 1'b0) begin
+      if (ready_in_reset == 0)
+        first_ready_edge = cfg_window_edges;
+      ready_in_reset++;
+      if (cfg_in_valid)
+        transfers_in_window++;
+    end
+
     // responses
     if (rx_enable && cfg_out_valid === 1'b1 && cfg_out_ready)
       receive(cfg_out_data);
@@ -970,6 +1013,7 @@
     #(1.3);
     rst_n = 1'b1;
     repeat (30) @(negedge clk);
+    watch_cfg_ready = 1;
   endtask
 
   // port falls offset_ns after a clk (or cfg_clk) rising edge; hold in clk cycles
@@ -1000,6 +1044,18 @@
     else
       info($sformatf("%s: no transfer after the reset took hold", where));
     handshakes_in_reset = 0;
+    expect_ready_low(where);
+  endtask
+
+  task automatic expect_ready_low(string where);
+    if (ready_in_reset != 0)
+      report_error($sformatf("%s: cfg_in_ready high at %0d edges from the fall of cfg_rst_n to the release, first %s, %0d words taken",
+                             where, ready_in_reset,
+                             first_ready_edge == 0 ? string'("while the port was low") :
+                                                     $sformatf("at edge %0d after the rise", first_ready_edge),
+                             transfers_in_window));
+    ready_in_reset = 0;
+    transfers_in_window = 0;
   endtask
 
   function automatic bit [63:0] entry(bit on, bit offset_mode, int coarse_delay, int gain,
@@ -1310,6 +1366,117 @@
     config_begin();
     reg_read(REG_STATUS);
     config_end();
+
+    // one CTRL write against a commit
+    run_commit_sweep();
+  endtask
+
+  // Entry n of channel k has gain 100 + 10n + k in offset mode, so the DAC sum tells
+  // which entry each slot played. The walk never passes entry 5.
+  task automatic run_commit_sweep();
+    bit [63:0] scene [CHANNELS];
+    int whole [2];
+    int none [2];
+    config_begin();
+    for (int n = 0; n < 8; n++) begin
+      for (int ch = 0; ch < CHANNELS; ch++)
+        scene[ch] = entry(1, 1, 0, 100 + 10 * n + ch, 0, 0);
+      load_scene(8'(n), scene);
+    end
+    reg_write(REG_FRAME_LAST, 255);
+    reg_write(REG_CTRL, 32'h2);
+    config_end();
+
+    whole = '{0, 0};
+    none = '{0, 0};
+    for (int step = 0; step < COMMIT_STEPS; step++) begin
+      commit_step(32'h3, COMMIT_FIRST_OFFSET + step, whole[0], none[0]);
+      commit_step(32'h2, COMMIT_FIRST_OFFSET + step, whole[1], none[1]);
+    end
+    for (int d = 0; d < 2; d++) begin
+      info($sformatf("CTRL %0h: %0d steps acted at the first commit, %0d at the second", d ? 2 : 3,
+                     whole[d], none[d]));
+      if (whole[d] == 0 || none[d] == 0)
+        report_error($sformatf("CTRL %0h: the sweep did not cross the commit (%0d before, %0d after)",
+                               d ? 2 : 3, whole[d], none[d]));
+    end
+  endtask
+
+  // The walk restarts with RUN as the write finds it, and chirp starts 40 to 50 cycles
+  // apart bring ENTRY_INDEX to 4. The CTRL write is queued right after a cfg_clk edge,
+  // which fixes the edges of its two words on an idle port, and the chirp start t
+  // follows by offset cycles, the next at t + 50. The model splits into the write
+  // acting whole at t and at t + 50.
+  task automatic commit_step(bit [31:0] value, int offset, inout int whole, inout int none);
+    bit [31:0] w [$];
+    bit [31:0] index;
+    int target;
+    int done_before;
+    int errors_before;
+    string where;
+    longint queued;
+    longint start;
+    longint last_word;
+
+    // FRAME_RESTART, and RUN opposite to the write's
+    config_begin();
+    reg_write(REG_CTRL, value ^ 32'h1);
+    config_end();
+    target = chirp_count + 4;
+    chirp_limit = target;
+    chirp_period = 40 + offset % 11;
+    next_chirp = cycle + 20;
+    wait_chirps(target);
+    cycles(20);
+    read_checked(REG_ENTRY_INDEX, index);
+    if (index != 32'h4)
+      report_error($sformatf("CTRL %0h, offset %0d: ENTRY_INDEX reads %0d before the write, expected 4", value,
+                             offset, index));
+
+    w.push_back(header(OP_REG_WRITE, 1, 8'h00, {8'h00, REG_CTRL}));
+    w.push_back(value);
+    alternative_label[0] = $sformatf("CTRL %0h, chirp %0d cycles after queueing:", value, offset);
+    errors_before = error_count;
+    done_before = tx_packets_done;
+    @(negedge cfg_clk);
+    queued = cycle;
+    send_floating(w);
+    start = queued + offset;
+    chirp_limit = chirp_count + 2;
+    chirp_period = 50;
+    next_chirp = start;
+    while (tx_packets_done == done_before)
+      @(negedge clk);
+    last_word = tx_last_word_cycle;
+    wait_cycle(start + 1);
+    fence();
+    if (chirp_count != target + 1)
+      report_error($sformatf("bench timing: CTRL %0h, offset %0d: the write was confirmed after the second chirp start",
+                             value, offset));
+    land_floating();
+    wait_cycle(start + 50 + LATENCY + 24);
+    alternative_label[0] = "outcome";
+    config_begin();
+    reg_read(REG_ENTRY_INDEX);
+    reg_read(REG_CHANNEL_STATE);
+    reg_read(REG_CTRL);
+    config_end();
+
+    // t + 50 read entry 1 if the write acted at t, else entry 0
+    where = $sformatf("CTRL %0h, last word at t %s %0d", value, last_word < start ? "-" : "+",
+                      last_word < start ? start - last_word : last_word - start);
+    if (alternatives.size() > 1) begin
+      report_error($sformatf("%s: the DAC did not decide when the write acted", where));
+    end else if (error_count > errors_before) begin
+      info($sformatf("%s: %0d errors, the write did not act whole at one commit", where,
+                     error_count - errors_before));
+    end else if (alternatives[0].entry_index == 8'd2) begin
+      whole++;
+      info($sformatf("%s: acted at the first commit", where));
+    end else begin
+      none++;
+      info($sformatf("%s: acted at the second commit", where));
+    end
   endtask
 
   // table loads, read-back, frame walk, and loads that land close to a chirp start
@@ -1863,6 +2030,69 @@
     reg_read(REG_ENTRY_INDEX);
     reg_read(REG_STATUS);
     config_end();
+
+    // pulses shorter than a cfg_clk cycle at four phases of cfg_clk, with no chirp start and a silent DAC
+    next_chirp = -1;
+    stimulus = STIM_ZERO;
+    cycles(600);
+    for (int phase = 0; phase < 4; phase++) begin
+      if (phase > 0) begin
+        cfg_slip_ns = 2.1;
+        @(posedge cfg_clk);
+      end
+      for (int k = 0; k < 2; k++) begin
+        short_cfg_reset(2.1 * phase, 1.3 + 8.4 * k, 0);
+        short_cfg_reset(2.1 * phase, 1.3 + 8.4 * k, 1);
+      end
+    end
+  endtask
+
+  // A 5 ns cfg_rst_n pulse between the edges E0 and E1, then a FRAME_LAST write and a
+  // STATUS read, with the header presented either from E1 on or already before E1.
+  task automatic short_cfg_reset(real shift_ns, real offset_ns, bit early);
+    string label;
+    bit [31:0] status;
+    bit [31:0] value;
+    int earlier;
+    label = $sformatf("cfg_clk moved %0.1f ns, 5 ns pulse %0.1f ns after an edge, header valid %s", shift_ns,
+                      offset_ns, early ? string'("before the next edge") : string'("from the next edge"));
+
+    // idle stream with ready high and a non-zero FRAME_LAST
+    reg_write(REG_FRAME_LAST, 32'h9);
+    reg_write(REG_STATUS, 32'h31F);
+    fence();
+    cycles(10);
+    @(posedge cfg_clk);
+    if (cfg_in_ready !== 1'b1 || tx_presenting)
+      report_error($sformatf("bench timing: %s: stream not idle before the pulse", label));
+    ready_in_reset = 0;
+    transfers_in_window = 0;
+
+    #(offset_ns);
+    cfg_rst_n = 1'b0;
+    #(5.0);
+    if (cfg_in_ready !== 1'b0)
+      report_error($sformatf("%s: cfg_in_ready high while cfg_rst_n is low", label));
+    cfg_rst_n = 1'b1;
+    earlier = captured.size();
+    reg_write(REG_FRAME_LAST, 32'h0);
+    reg_read(REG_STATUS);
+    rx_expected[rx_expected.size() - 1].record = 1;
+    if (early) begin
+      tx_presenting = 1;
+      cfg_in_data = tx_queue[0].word;
+      cfg_in_valid = 1'b1;
+    end
+    wait_responses();
+    expect_ready_low(label);
+
+    status = (captured.size() > earlier) ? captured[captured.size() - 1] : 32'hDEAD_BEEF;
+    if (status != 32'h0)
+      report_error($sformatf("%s: STATUS reads %08h after the write, expected 00000000", label, status));
+    read_value(REG_FRAME_LAST, value);
+    if (value != 32'h0)
+      report_error($sformatf("%s: FRAME_LAST reads %08h, expected 00000000", label, value));
+    info($sformatf("%s: STATUS %08h, FRAME_LAST %0d", label, status, value));
   endtask
 
   // staged input correction applied at a chirp start
@@ -2158,6 +2388,14 @@
     wait (cfg_rst_n === 1'b1);
     wait_responses();
     expect_no_handshakes("configuration reset in scan mode");
+
+    // idle release
+    cycles(30);
+    cfg_reset_pulse(16.667 - 4.0, 4);
+    @(posedge cfg_clk);
+    #(1.0);
+    if (cfg_in_ready !== 1'b1)
+      report_error("configuration reset in scan mode: cfg_in_ready low after the first edge after the rise");
   endtask
 
   // Memory faults: one stuck cell at a time, each in a different SRAM, then a clean run. The
@@ -2550,7 +2788,7 @@
       "workload": begin watchdog_us = 150.0; run_workload(); end
       "virus": begin watchdog_us = 100.0; run_virus(); end
       "latency": begin watchdog_us = 60.0; run_latency(); end
-      "modes": begin watchdog_us = 150.0; run_modes(); end
+      "modes": begin watchdog_us = 250.0; run_modes(); end
       "tables": begin watchdog_us = 150.0; run_tables(); end
       "bist": begin watchdog_us = 200.0; run_bist(); end
       "core_reset": begin watchdog_us = 100.0; run_core_reset(); end
@@ -2667,6 +2905,9 @@
     handshakes_in_reset = 0;
     dropped_expectations = 0;
     ready_fell = 0;
+    ready_in_reset = 0;
+    first_ready_edge = 0;
+    transfers_in_window = 0;
     sample_valid = 0;
     sample_chirp = 0;
     sample_i = '0;
