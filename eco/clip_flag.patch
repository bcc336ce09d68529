diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=cfg_reset",
       "+test=correction",
       "+test=backpressure",
-      "+test=scan_reset"
+      "+test=scan_reset",
+      "+test=clip"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/drfm.sv b/rtl/drfm.sv
--- a/rtl/drfm.sv
+++ b/rtl/drfm.sv
@@ -74,6 +74,7 @@
   logic [CHANNELS-1:0][15:0] echo_i;
   logic [CHANNELS-1:0][15:0] echo_q;
   logic [CHANNELS-1:0] contribute;
+  logic dac_clip;
 
   // per-channel returns
   logic [CHANNELS-1:0][7:0] channel_entry_index;
@@ -127,6 +128,7 @@
     .bist_done(bist_done),
     .bist_fail_delay(bist_fail_delay),
     .bist_fail_table(bist_fail_table),
+    .dac_clip(dac_clip),
     .table_request(table_request),
     .table_write(table_write),
     .table_mask(table_mask),
@@ -236,7 +238,8 @@
     .sample_valid(sample_valid),
     .dac_i(dac_i),
     .dac_q(dac_q),
-    .dac_valid(dac_valid)
+    .dac_valid(dac_valid),
+    .dac_clip(dac_clip)
   );
 
   drfm_bist u_bist (
diff -ruN a/rtl/drfm_config.sv b/rtl/drfm_config.sv
--- a/rtl/drfm_config.sv
+++ b/rtl/drfm_config.sv
@@ -44,6 +44,7 @@
   input  logic bist_done,
   input  logic [CHANNELS-1:0] bist_fail_delay,
   input  logic [CHANNELS-1:0] bist_fail_table,
+  input  logic dac_clip,
 
   // table access
   output logic table_request,
@@ -263,7 +264,8 @@
     .bist_busy(bist_busy),
     .bist_done(bist_done),
     .bist_fail_delay(bist_fail_delay),
-    .bist_fail_table(bist_fail_table)
+    .bist_fail_table(bist_fail_table),
+    .dac_clip(dac_clip)
   );
 
 endmodule
diff -ruN a/rtl/drfm_output_sum.sv b/rtl/drfm_output_sum.sv
--- a/rtl/drfm_output_sum.sv
+++ b/rtl/drfm_output_sum.sv
@@ -13,7 +13,8 @@
   input  logic sample_valid,
   output logic [15:0] dac_i,
   output logic [15:0] dac_q,
-  output logic dac_valid
+  output logic dac_valid,
+  output logic dac_clip
 );
 
   localparam int LOWER = (CHANNELS + 1) / 2;
@@ -31,6 +32,7 @@
   logic signed [18:0] total_i;
   logic signed [18:0] total_q;
   logic [11:0] valid_pipe;
+  logic clip;
 
   function automatic logic [15:0] saturate(input logic signed [18:0] value);
     if (value > 19'sd32767) begin
@@ -103,6 +105,15 @@
     end
   end
 
+  // A total is out of the 16-bit range when its top four bits differ.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= valid_pipe[10] && (total_i[18:15] != {4{total_i[15]}} || total_q[18:15] != {4{total_q[15]}});
+    end
+  end
+
   // valid of stages 5 to 16
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -113,5 +124,6 @@
   end
 
   assign dac_valid = valid_pipe[11];
+  assign dac_clip = clip;
 
 endmodule
diff -ruN a/rtl/drfm_pkg.sv b/rtl/drfm_pkg.sv
--- a/rtl/drfm_pkg.sv
+++ b/rtl/drfm_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h11;
 
   // reset values
-  localparam logic [23:0] ID_PREFIX = 24'h445201;
+  localparam logic [23:0] ID_PREFIX = 24'h445202;
   localparam logic [7:0] FRAME_LAST_RESET = 8'hFF;
   localparam logic [15:0] GAIN_RESET = 16'h4000;
 
diff -ruN a/rtl/drfm_register_file.sv b/rtl/drfm_register_file.sv
--- a/rtl/drfm_register_file.sv
+++ b/rtl/drfm_register_file.sv
@@ -39,13 +39,15 @@
   input  logic bist_busy,
   input  logic bist_done,
   input  logic [CHANNELS-1:0] bist_fail_delay,
-  input  logic [CHANNELS-1:0] bist_fail_table
+  input  logic [CHANNELS-1:0] bist_fail_table,
+  input  logic dac_clip
 );
 
   import drfm_pkg::*;
 
   logic [CHANNELS-1:0] flag_error_sticky;
   logic packet_error_sticky;
+  logic dac_clip_sticky;
   logic write_ctrl;
   logic write_status;
   logic start_allowed;
@@ -106,13 +108,16 @@
     if (reset) begin
       flag_error_sticky <= '0;
       packet_error_sticky <= 1'b0;
+      dac_clip_sticky <= 1'b0;
     end else begin
       if (write_status) begin
         flag_error_sticky <= (flag_error_sticky & ~write_data[CHANNELS-1:0]) | flag_error;
         packet_error_sticky <= (packet_error_sticky && !write_data[8]) || packet_error_set;
+        dac_clip_sticky <= (dac_clip_sticky && !write_data[9]) || dac_clip;
       end else begin
         flag_error_sticky <= flag_error_sticky | flag_error;
         packet_error_sticky <= packet_error_sticky || packet_error_set;
+        dac_clip_sticky <= dac_clip_sticky || dac_clip;
       end
     end
   end
@@ -137,6 +142,7 @@
       ADDRESS_STATUS: begin
         read_data[CHANNELS-1:0] = flag_error_sticky;
         read_data[8] = packet_error_sticky;
+        read_data[9] = dac_clip_sticky;
       end
       ADDRESS_FRAME_LAST: begin
         read_data[7:0] = frame_last;
diff -ruN a/tb/drfm_model.sv b/tb/drfm_model.sv
--- a/tb/drfm_model.sv
+++ b/tb/drfm_model.sv
@@ -28,12 +28,16 @@
   localparam bit [3:0] OP_TABLE_LOAD = 4'd3;
   localparam bit [3:0] OP_TABLE_READ = 4'd4;
 
-  localparam bit [31:0] ID_VALUE = 32'h4452_0100 | CHANNELS;
+  localparam bit [31:0] ID_VALUE = 32'h4452_0200 | CHANNELS;
+  localparam int DAC_CLIP_BIT = 9;
 
+  // clip_i and clip_q mark a sum outside the 16-bit range, which the DAC word saturates
   typedef struct {
     bit valid;
     bit [15:0] i;
     bit [15:0] q;
+    bit clip_i;
+    bit clip_q;
   } dac_word_t;
 
   // one expected response word; a value that may legally take one of two
@@ -43,6 +47,7 @@
     bit [31:0] mask;
     bit [31:0] alternative;
     bit has_alternative;
+    bit clip_window;
   } response_t;
 
   int sine_table [SINE_POINTS];
@@ -121,6 +126,8 @@
     bit [15:0] staged_phase;
     bit bist_busy;
     bit bist_done;
+    bit dac_clip;
+    longint clipped_words;
 
     // scenario tables; power-up contents are unknown
     bit [63:0] table_entry [CHANNELS][TABLE_ENTRIES];
@@ -177,6 +184,7 @@
         history[w] = '0;
       slot = 0;
       commits = 0;
+      clipped_words = 0;
       core_reset();
     endfunction
 
@@ -201,6 +209,7 @@
       staged_phase = '0;
       bist_busy = 0;
       bist_done = 0;
+      dac_clip = 0;
       dc_i = 0;
       dc_q = 0;
       gain_i = 16384;
@@ -220,7 +229,7 @@
         flag_check_slot[ch] = -1;
       end
       for (int p = 0; p < LATENCY; p++)
-        pipeline[p] = '{valid: 1'b0, i: 16'h0, q: 16'h0};
+        pipeline[p] = '{default: '0};
       deferred.delete();
       floating.delete();
       in_reset = 1;
@@ -248,9 +257,15 @@
       result = pipeline[slot % LATENCY];
       chirp = valid & chirp_port;
 
+      // a clipped sample at the DAC port in this cycle is seen by reads from the next one
+      if (result.valid && (result.clip_i || result.clip_q)) begin
+        dac_clip = 1;
+        clipped_words++;
+      end
+
       if (in_reset) begin
         history[slot % DELAY_WORDS] = '0;
-        pipeline[slot % LATENCY] = '{valid: 1'b0, i: 16'h0, q: 16'h0};
+        pipeline[slot % LATENCY] = '{default: '0};
         slot++;
         return result;
       end
@@ -335,6 +350,8 @@
       next.valid = valid;
       next.i = 16'(sat(sum_i, 16));
       next.q = 16'(sat(sum_q, 16));
+      next.clip_i = (sat(sum_i, 16) != sum_i);
+      next.clip_q = (sat(sum_q, 16) != sum_q);
       pipeline[slot % LATENCY] = next;
       slot++;
       return result;
@@ -390,6 +407,7 @@
       r.mask = mask;
       r.alternative = value;
       r.has_alternative = 0;
+      r.clip_window = 0;
       responses.push_back(r);
     endfunction
 
@@ -411,7 +429,11 @@
       case (address)
         REG_ID: v = ID_VALUE;
         REG_CTRL: v = {29'b0, apply_pending, restart_pending, run};
-        REG_STATUS: v = {23'b0, packet_error, 3'b0, flag_error};
+        REG_STATUS: begin
+          v[CHANNELS-1:0] = flag_error;
+          v[8] = packet_error;
+          v[DAC_CLIP_BIT] = dac_clip;
+        end
         REG_FRAME_LAST: v = {24'b0, frame_last};
         REG_CHANNEL_STATE: v = channel_state();
         REG_DC_I: v = {20'b0, staged_dc_i};
@@ -429,6 +451,18 @@
         // with a restart pending the next commit uses entry 0
         r.alternative = '0;
         r.has_alternative = restart_pending;
+        r.clip_window = 0;
+        responses.push_back(r);
+      end else if (address == REG_STATUS) begin
+        response_t r;
+        // The read may be taken after a clipped sample that the model has not yet
+        // put out, so the bench opens the set alternative if one arrives before
+        // the response.
+        r.value = v;
+        r.mask = mask;
+        r.alternative = v;
+        r.has_alternative = 0;
+        r.clip_window = !dac_clip;
         responses.push_back(r);
       end else begin
         respond(v, mask);
@@ -448,6 +482,9 @@
           flag_error = flag_error & ~v[CHANNELS-1:0];
           if (v[8])
             packet_error = 0;
+          // a clip in the write's own cycle wins, which the bench's clip window allows for
+          if (v[DAC_CLIP_BIT])
+            dac_clip = 0;
         end
         REG_FRAME_LAST: frame_last = v[7:0];
         REG_DC_I: staged_dc_i = v[11:0];
@@ -475,6 +512,8 @@
       for (int p = 0; p < LATENCY; p++) begin
         pipeline[p].i = 16'h0;
         pipeline[p].q = 16'h0;
+        pipeline[p].clip_i = 0;
+        pipeline[p].clip_q = 0;
       end
     endfunction
 
diff -ruN a/tb/drfm_tb.sv b/tb/drfm_tb.sv
--- a/tb/drfm_tb.sv
+++ b/tb/drfm_tb.sv
@@ -191,6 +191,7 @@
   bit data_switched;
   bit valid_switched;
   longint main_release_at;
+  bit ghost_sets_clip;
 
   // window that follows the current one (release after a short reset pulse)
   drfm_model next_ghost;
@@ -251,6 +252,12 @@
         report_error($sformatf("DAC cycle %0d: expected %s, actual %s (after switch)", cycle,
                                word_text(m.valid, m.i, m.q), word_text(dac_valid, dac_i, dac_q)));
       end
+      // A clipped word of the ghost that the DAC still shows sets DAC_CLIP. Outside
+      // BIST windows the ghost comes before a reset, which clears the bit again.
+      if (ghost_sets_clip && !data_switched && same_data(ghost_expected) && clipped(ghost_expected) &&
+          dac_valid === 1'b1)
+        foreach (alternatives[a])
+          alternatives[a].dac_clip = 1;
       if (cycle > ghost_valid_until) begin
         if (dac_valid !== m.valid)
           report_error($sformatf("DAC cycle %0d: dac_valid expected %0d actual %0d (switch window closed)",
@@ -312,7 +319,7 @@
   // ---------------------------------------------------------------------------
   // ADC driver
 
-  typedef enum int {STIM_ZERO, STIM_CHIRP, STIM_TWO_TONE, STIM_NOISE, STIM_IMPULSE} stimulus_t;
+  typedef enum int {STIM_ZERO, STIM_CHIRP, STIM_TWO_TONE, STIM_NOISE, STIM_IMPULSE, STIM_CONSTANT} stimulus_t;
 
   stimulus_t stimulus;
   int invalid_permille;
@@ -329,6 +336,8 @@
   real sweep_phase;
   bit config_window;
   longint config_window_opened;
+  int constant_i;
+  int constant_q;
 
   localparam real TWO_PI = 6.28318530717958647692;
 
@@ -407,6 +416,10 @@
           q = impulse_q;
         end
       end
+      STIM_CONSTANT: begin
+        i = constant_i;
+        q = constant_q;
+      end
       default: ;
     endcase
 
@@ -423,8 +436,54 @@
     end
   endfunction
 
+  // DAC words of the main outcome that the clip run counts
+  longint clip_i_words;
+  longint clip_q_words;
+  longint clip_invalid_words;
+  longint unclipped_words;
+  longint rail_words;
+
+  function automatic void clear_clip_counts();
+    clip_i_words = 0;
+    clip_q_words = 0;
+    clip_invalid_words = 0;
+    unclipped_words = 0;
+    rail_words = 0;
+  endfunction
+
+  function automatic bit clipped(dac_word_t w);
+    return w.valid && (w.clip_i || w.clip_q);
+  endfunction
+
+  function automatic void count_clips(dac_word_t w);
+    if (w.valid) begin
+      if (w.clip_i)
+        clip_i_words++;
+      if (w.clip_q)
+        clip_q_words++;
+      if (!w.clip_i && !w.clip_q) begin
+        unclipped_words++;
+        if (w.i == 16'h7FFF || w.i == 16'h8000 || w.q == 16'h7FFF || w.q == 16'h8000)
+          rail_words++;
+      end
+    end else if (w.clip_i || w.clip_q) begin
+      clip_invalid_words++;
+    end
+  endfunction
+
+  // a STATUS read still in flight may have been taken after this clip
+  function automatic void open_clip_windows();
+    foreach (rx_expected[k])
+      if (rx_expected[k].response.clip_window) begin
+        rx_expected[k].response.alternative = rx_expected[k].response.value | (32'h1 << DAC_CLIP_BIT);
+        rx_expected[k].response.has_alternative = 1;
+        rx_expected[k].response.clip_window = 0;
+      end
+  endfunction
+
   function automatic void step_models();
     bit chirp;
+    bit any_clip;
     chirp = sample_valid && sample_chirp;
 
     if (chirp) begin
@@ -481,6 +540,13 @@
       ghost_expected = ghost.step(sample_valid, sample_chirp, sample_i, sample_q);
       ghost.errors.delete();
     end
+
+    count_clips(expected[0]);
+    any_clip = (ghost != null) && clipped(ghost_expected);
+    foreach (expected[a])
+      any_clip |= clipped(expected[a]);
+    if (any_clip)
+      open_clip_windows();
   endfunction
 
   // core reset events, seen at the clk edge after the port moved
@@ -496,6 +562,7 @@
     rst_fell = 1;
 
   function automatic void open_fall_window();
+    ghost_sets_clip = 0;
     ghost = alternatives[0].copy();
     ghost_expected = expected[0];
     ghost_opened = cycle;
@@ -526,6 +593,7 @@
     end else if (fall) begin
       open_fall_window();
     end else if (rise) begin
+      ghost_sets_clip = 0;
       ghost = alternatives[0].copy();
       ghost_expected = expected[0];
       ghost_opened = cycle;
@@ -569,9 +637,11 @@
     bit last;
   } request_word_t;
 
+  // capture: the test judges the word itself; record: checked and kept for the test
   typedef struct {
     response_t response;
     bit capture;
+    bit record;
   } expected_word_t;
 
   request_word_t tx_queue [$];
@@ -619,6 +689,8 @@
       return;
     end
     e = rx_expected.pop_front();
+    if (e.record)
+      captured.push_back(word);
     if (e.capture) begin
       captured.push_back(word);
     end else if (((word ^ e.response.value) & e.response.mask) != 0 &&
@@ -704,6 +776,7 @@
       expected_word_t e;
       e.response = alternatives[0].responses.pop_front();
       e.capture = 0;
+      e.record = 0;
       rx_expected.push_back(e);
     end
     for (int a = 1; a < alternatives.size(); a++)
@@ -836,6 +909,16 @@
       value = '1;
   endtask
 
+  // register read checked against the model, whose value the test also judges
+  task automatic read_checked(bit [7:0] address, output bit [31:0] value);
+    int earlier;
+    earlier = captured.size();
+    reg_read(address);
+    rx_expected[rx_expected.size() - 1].record = 1;
+    wait_responses();
+    value = (captured.size() > earlier) ? captured[captured.size() - 1] : 32'hDEAD_BEEF;
+  endtask
+
   task automatic fence();
     reg_read(REG_ID);
     wait_responses();
@@ -931,6 +1014,7 @@
     reg_write(REG_BIST_CTRL, 32'h1);
     ghost = earlier;
     ghost_expected = expected[0];
+    ghost_sets_clip = 1;
     ghost_opened = cycle;
     ghost_data_until = cycle + 600;
     ghost_valid_until = cycle + 600;
@@ -971,6 +1055,7 @@
   task automatic run_workload();
     bit [63:0] scene [CHANNELS];
     real throughput;
+    bit [31:0] status;
     stimulus = STIM_CHIRP;
     power_up();
 
@@ -1016,6 +1101,9 @@
     throughput = real'(measured_words) / ((measure_end_ns - measure_start_ns) / 1000.0);
     info($sformatf("%0d valid DAC words in %0.1f ns", measured_words, measure_end_ns - measure_start_ns));
     $display("FIGURE throughput_msps %0.1f", throughput);
+
+    read_checked(REG_STATUS, status);
+    $display("workload: DAC_CLIP reads %0d", status[DAC_CLIP_BIT]);
   endtask
 
   // power virus: two tones at the band edge, every channel at full offset and Doppler, packets at full rate
@@ -2157,12 +2245,17 @@
   task automatic bist_round(string label, bit [7:0] delay_failing, bit [7:0] table_failing,
                             output bit [31:0] status);
     longint started;
-    bit [31:0] expected_status;
     started = cycle;
     send_bist_start();
     fence();
+    bist_wait(label, started, delay_failing, table_failing, status);
+  endtask
+
+  task automatic bist_wait(string label, longint started, bit [7:0] delay_failing, bit [7:0] table_failing,
+                           output bit [31:0] status);
+    bit [31:0] expected_status;
     status = 32'h1;
-    cycles(6000);
+    wait_cycle(started + 6000);
     while (status[0] && cycle < started + 14000) begin
       read_value(REG_BIST_STATUS, status);
       if (status[0])
@@ -2246,6 +2339,212 @@
     config_end();
   endtask
 
+  // STATUS.DAC_CLIP with constant inputs, whose sums the model knows exactly
+
+  function automatic void judge_clip(string label, bit [31:0] status, bit clip);
+    if (status[DAC_CLIP_BIT] !== clip)
+      report_error($sformatf("%s: DAC_CLIP reads %0d, expected %0d (STATUS %08h)", label, status[DAC_CLIP_BIT],
+                             clip, status));
+    else
+      info($sformatf("%s: DAC_CLIP reads %0d as expected", label, clip));
+  endfunction
+
+  task automatic expect_clip(string label, bit clip);
+    bit [31:0] status;
+    read_checked(REG_STATUS, status);
+    judge_clip(label, status, clip);
+  endtask
+
+  // the scene must have clipped where the check relies on it
+  function automatic void expect_clipped(string label, bit in_i, bit in_q);
+    if ((clip_i_words > 0) != in_i || (clip_q_words > 0) != in_q)
+      report_error($sformatf("bench: %s: the model clipped %0d valid words in I and %0d in Q", label,
+                             clip_i_words, clip_q_words));
+  endfunction
+
+  task automatic commit_scene(bit [63:0] scene [CHANNELS]);
+    config_begin();
+    load_scene(8'd0, scene);
+    config_end();
+    extra_chirp = cycle + 10;
+    wait_cycle(extra_chirp + 1);
+  endtask
+
+  // Responses are held until the clearing write and the read behind it wait in
+  // the request FIFO, so that the parser can take the read in the cycle right
+  // after the write, where only a clip in the write's own cycle sets the bit.
+  task automatic clear_behind_held_responses(string label, bit clip);
+    bit [31:0] status;
+    int earlier;
+    int waited;
+    ready_permille = 0;
+    cycles(4);
+    for (int k = 0; k < 6; k++)
+      reg_read(REG_ID);
+    reg_write(REG_STATUS, 32'h200);
+    earlier = captured.size();
+    reg_read(REG_STATUS);
+    rx_expected[rx_expected.size() - 1].record = 1;
+    waited = 0;
+    while ((tx_queue.size() > 0 || tx_presenting) && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 400)
+      report_error($sformatf("bench timing: %s: request words not taken with responses held", label));
+    cycles(40);
+    ready_permille = 1000;
+    wait_responses();
+    status = (captured.size() > earlier) ? captured[captured.size() - 1] : 32'hDEAD_BEEF;
+    judge_clip(label, status, clip);
+  endtask
+
+  task automatic run_clip();
+    bit [63:0] low_pair [CHANNELS];
+    bit [63:0] high_pair [CHANNELS];
+    bit [63:0] delayed_pair [CHANNELS];
+    bit [63:0] limit_pair [CHANNELS];
+    bit [31:0] value;
+    longint bist_started;
+    stimulus = STIM_CONSTANT;
+    constant_i = 0;
+    constant_q = 0;
+    power_up();
+
+    // At phase 0 a sample of 2047 gives 32742 per channel at gain 4095. With the
+    // limit pair's gains 2020 gives a sum of exactly 32767 and 2021 one of 32784.
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      low_pair[ch] = entry(ch < 2, 0, 2, 4095, 0, 0);
+      high_pair[ch] = entry(ch >= 3, 0, 5, 4095, 0, 0);
+      delayed_pair[ch] = entry(ch < 2, 0, 40, 4095, 0, 0);
+      limit_pair[ch] = entry(ch < 2, 0, 2, (ch == 0) ? 2080 : 2073, 0, 0);
+    end
+
+    read_checked(REG_ID, value);
+    if (value != 32'h4452_0205)
+      report_error($sformatf("ID reads %08h, expected 44520205", value));
+    else
+      info("ID reads 44520205 as expected");
+    expect_clip("after power-up", 0);
+
+    reg_write(REG_FRAME_LAST, 0);
+    reg_write(REG_CTRL, 32'h1);
+    fence();
+    commit_scene(low_pair);
+
+    // clip in I alone
+    clear_clip_counts();
+    constant_i = 2047;
+    cycles(64);
+    constant_i = 0;
+    cycles(40);
+    expect_clipped("I alone", 1, 0);
+    expect_clip("clip in I alone", 1);
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear after the clip in I", 0);
+
+    // clip in Q alone, kept up through clearing writes
+    clear_clip_counts();
+    constant_q = 2047;
+    cycles(64);
+    expect_clipped("Q alone", 0, 1);
+    expect_clip("clip in Q alone", 1);
+    clear_clip_counts();
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear while every sample clips", 1);
+    clear_behind_held_responses("clear right ahead of the read while every sample clips", 1);
+    if (unclipped_words != 0 || clip_q_words == 0)
+      report_error($sformatf("bench: %0d valid words did not clip during the clearing writes", unclipped_words));
+    constant_q = 0;
+    cycles(40);
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear once the clipping stopped", 0);
+
+    // Delay 40 echoes a burst of 20 valid samples into slots whose own samples
+    // are invalid, so every clipped sum has dac_valid low.
+    commit_scene(delayed_pair);
+    cycles(80);
+    invalid_permille = 1000;
+    constant_i = 2047;
+    cycles(4);
+    clear_clip_counts();
+    invalid_permille = 0;
+    cycles(20);
+    invalid_permille = 1000;
+    cycles(100);
+    if (clip_invalid_words != 20 || clip_i_words != 0 || clip_q_words != 0)
+      report_error($sformatf("bench: %0d clipped words with dac_valid low and %0d with it high, expected 20 and 0",
+                             clip_invalid_words, clip_i_words + clip_q_words));
+    expect_clip("clipped sums with dac_valid low", 0);
+    invalid_permille = 0;
+    constant_i = 0;
+
+    // core reset while every sample clips
+    constant_q = 2047;
+    cycles(100);
+    expect_clip("before the core reset", 1);
+    core_reset_pulse(2.3, 12);
+    cycles(40);
+    expect_clip("after the core reset", 0);
+    constant_q = 0;
+
+    // channels 3 and 4 with channel 0 off and its clock stopped
+    config_begin();
+    reg_write(REG_FRAME_LAST, 0);
+    reg_write(REG_CTRL, 32'h1);
+    config_end();
+    commit_scene(high_pair);
+    cycles(20);
+    reg_read(REG_CHANNEL_STATE);
+    clear_clip_counts();
+    constant_i = 2047;
+    cycles(64);
+    constant_i = 0;
+    cycles(40);
+    expect_clipped("channels 3 and 4", 1, 0);
+    expect_clip("clip from channels 3 and 4 with channel 0 off", 1);
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear after channels 3 and 4", 0);
+
+    // sums at the limit of the range, then one step beyond
+    commit_scene(limit_pair);
+    clear_clip_counts();
+    constant_i = 2020;
+    cycles(64);
+    constant_i = 0;
+    constant_q = 2020;
+    cycles(64);
+    constant_q = 0;
+    cycles(40);
+    if (rail_words < 80 || clip_i_words != 0 || clip_q_words != 0)
+      report_error($sformatf("bench: %0d words at the limit and %0d clipped, expected at least 80 and none",
+                             rail_words, clip_i_words + clip_q_words));
+    expect_clip("sums of exactly 32767 in I and in Q", 0);
+    clear_clip_counts();
+    constant_i = 2021;
+    cycles(64);
+    constant_i = 0;
+    cycles(40);
+    expect_clipped("sum of 32784", 1, 0);
+    expect_clip("sum of 32784 in I", 1);
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear after the sum of 32784", 0);
+
+    // BIST started while every sample clips, and the bit cleared once the channels are silent
+    constant_i = 2047;
+    cycles(64);
+    expect_clip("before BIST", 1);
+    bist_started = cycle;
+    send_bist_start();
+    fence();
+    wait_cycle(bist_started + 800);
+    reg_write(REG_STATUS, 32'h200);
+    expect_clip("clear while BIST runs", 0);
+    bist_wait("BIST", bist_started, 8'h00, 8'h00, value);
+    cycles(100);
+    expect_clip("after BIST", 0);
+  endtask
+
   task automatic run_selected();
     case (test_name)
       "workload": begin watchdog_us = 150.0; run_workload(); end
@@ -2259,6 +2558,7 @@
       "correction": begin watchdog_us = 100.0; run_correction(); end
       "backpressure": begin watchdog_us = 150.0; run_backpressure(); end
       "scan_reset": begin watchdog_us = 60.0; run_scan_reset(); end
+      "clip": begin watchdog_us = 200.0; run_clip(); end
       "bist_fault": begin watchdog_us = 1500.0; run_bist_fault(); end
       default: begin
         $display("ERROR: unknown run %s", test_name);
@@ -2278,8 +2578,9 @@
     cycles(LATENCY + 24);
     if (alternatives.size() > 1)
       info($sformatf("%0d outcomes still open at the end; each matched every DAC word", alternatives.size()));
-    info($sformatf("%0d DAC words checked (%0d non-zero), %0d chirp starts, %0d commits, %0d response words",
-                   checked_words, nonzero_words, chirp_count, alternatives[0].commits, rx_words));
+    info($sformatf("%0d DAC words checked (%0d non-zero, %0d clipped), %0d chirp starts, %0d commits, %0d response words",
+                   checked_words, nonzero_words, alternatives[0].clipped_words, chirp_count, alternatives[0].commits,
+                   rx_words));
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2323,6 +2624,7 @@
     rst_fell = 0;
     data_switched = 0;
     valid_switched = 0;
+    ghost_sets_clip = 0;
     measure_from = -1;
     measure_to = -1;
     measured_words = 0;
@@ -2332,6 +2634,9 @@
     impulse_seen_cycle = -1;
     impulse_i = 0;
     impulse_q = 0;
+    constant_i = 0;
+    constant_q = 0;
+    clear_clip_counts();
     stimulus = STIM_ZERO;
     invalid_permille = 0;
     garbage_when_invalid = 0;
@@ -2373,6 +2678,8 @@
       idle.valid = 1'b0;
       idle.i = 16'h0;
       idle.q = 16'h0;
+      idle.clip_i = 0;
+      idle.clip_q = 0;
       alternatives.push_back(first);
       expected.push_back(idle);
     end
