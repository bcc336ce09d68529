// Chemnitz-DRFM top-level testbench, checked cycle by cycle against drfm_model_pkg
`timescale 1ns/1ps

// stuck-at cell for the bist_fault run
package drfm_fault_pkg;
  bit active = 1'b0;
  bit in_table = 1'b0;
  int channel = -1;
  int address = 0;
  int bit_index = 0;
  bit value = 1'b0;
  longint writes = 0;

  // model instances found per channel
  int delay_models [8] = '{default: 0};
  int table_models [8] = '{default: 0};

  // Channel of a macro from its instance path. The path reads g_channel[N].u_channel.u_delay_ram
  // in the RTL and in the netlists alike, with a prefix on some netlist names.
  function automatic int channel_of(string path, string ram);
    string key;
    string tail;
    int number;
    int position;
    key = "g_channel[";
    tail = {"].u_channel.", ram, ".u_macro"};
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) != key)
        continue;
      number = 0;
      position = start + key.len();
      while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
        number = number * 10 + (path.getc(position) - "0");
        position++;
      end
      if (position > start + key.len() && path.substr(position, position + tail.len() - 1) == tail)
        return number;
    end
    return -1;
  endfunction
endpackage

module drfm_tb;

  import drfm_model_pkg::*;

  // ports
  logic clk;
  logic rst_n;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic adc_valid;
  logic adc_chirp;
  wire [15:0] dac_i;
  wire [15:0] dac_q;
  wire dac_valid;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  drfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .adc_chirp(adc_chirp),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  // The clocks and the watchdog wait for these, so they start at zero even where
  // a gate-level run fills uninitialized variables at random.
  real period_ns = 0.0;
  real clk_high_ns = 0.0;
  real clk_low_ns = 0.0;
  real cfg_period_ns = 0.0;
  real cfg_phase_ns = 0.0;
  real watchdog_us = 0.0;

  // error reporting
  bit trace;
  int error_count;
  int shown_errors;

  function automatic void report_error(string message);
    error_count++;
    if (shown_errors < 12) begin
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
      shown_errors++;
    end
  endfunction

  function automatic void info(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // pseudo-random numbers, independent of the simulator's seed; the sample
  // stream and the host draw from separate states so that DUT timing on the
  // configuration side never changes the samples
  bit [31:0] prng_state;
  bit [31:0] host_prng_state;

  function automatic bit [31:0] prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic bit [31:0] host_prng();
    host_prng_state ^= host_prng_state << 13;
    host_prng_state ^= host_prng_state >> 17;
    host_prng_state ^= host_prng_state << 5;
    return host_prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  longint cycle;
  longint cfg_edge;

  initial begin
    clk = 1'b0;
    wait (clk_high_ns > 0.0);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    wait (cfg_period_ns > 0.0);
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns - cfg_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // models
  //
  // alternatives holds one model per outcome that the interface allows and the
  // DAC has not yet decided. The ghost is the outcome before a change whose
  // exact cycle the ports do not fix (a reset taking hold or releasing, BIST
  // starting); the DAC may follow the ghost and then switch once to the main
  // model within the window.

  drfm_model alternatives [$];
  dac_word_t expected [$];
  string alternative_label [$];
  drfm_model ghost;
  dac_word_t ghost_expected;
  longint ghost_data_until;
  longint ghost_valid_until;
  longint ghost_opened;
  longint ghost_release_at;
  bit data_switched;
  bit valid_switched;
  longint main_release_at;

  // window that follows the current one (release after a short reset pulse)
  drfm_model next_ghost;
  longint next_ghost_from;
  longint next_ghost_release_at;
  longint checked_words;
  longint nonzero_words;
  bit check_enable;

  // throughput window
  longint measure_from;
  longint measure_to;
  real measure_start_ns;
  real measure_end_ns;
  longint measured_words;

  // impulse detection
  longint impulse_cycle;
  longint impulse_seen_cycle;
  int impulse_i;
  int impulse_q;

  function automatic bit same_data(dac_word_t e);
    return dac_i === e.i && dac_q === e.q;
  endfunction

  function automatic string word_text(bit valid, bit [15:0] i, bit [15:0] q);
    return $sformatf("valid %0d i %0d q %0d", valid, $signed(i), $signed(q));
  endfunction

  function automatic void check_outputs();
    if (!check_enable)
      return;
    checked_words++;
    if (dac_i !== 16'h0 || dac_q !== 16'h0)
      nonzero_words++;

    if (ghost != null) begin
      dac_word_t m;
      m = expected[0];
      if (cycle > ghost_data_until) begin
        if (!same_data(m))
          report_error($sformatf("DAC cycle %0d: expected %s, actual %s (switch window closed)", cycle,
                                 word_text(m.valid, m.i, m.q), word_text(dac_valid, dac_i, dac_q)));
      end else if (!data_switched) begin
        if (!same_data(ghost_expected)) begin
          if (same_data(m)) begin
            data_switched = 1;
            if (trace)
              info($sformatf("DAC data switched at cycle %0d, window opened at %0d", cycle, ghost_opened));
          end
          else
            report_error($sformatf("DAC cycle %0d: expected (before switch) %s or (after) %s, actual %s",
                                   cycle, word_text(ghost_expected.valid, ghost_expected.i, ghost_expected.q),
                                   word_text(m.valid, m.i, m.q), word_text(dac_valid, dac_i, dac_q)));
        end
      end else if (!same_data(m)) begin
        report_error($sformatf("DAC cycle %0d: expected %s, actual %s (after switch)", cycle,
                               word_text(m.valid, m.i, m.q), word_text(dac_valid, dac_i, dac_q)));
      end
      if (cycle > ghost_valid_until) begin
        if (dac_valid !== m.valid)
          report_error($sformatf("DAC cycle %0d: dac_valid expected %0d actual %0d (switch window closed)",
                                 cycle, m.valid, dac_valid));
      end else if (!valid_switched) begin
        if (dac_valid !== ghost_expected.valid) begin
          if (dac_valid === m.valid) begin
            valid_switched = 1;
            if (trace)
              info($sformatf("dac_valid switched at cycle %0d, window opened at %0d", cycle, ghost_opened));
          end
          else
            report_error($sformatf("DAC cycle %0d: dac_valid %0d matches neither outcome", cycle, dac_valid));
        end
      end else if (dac_valid !== m.valid) begin
        report_error($sformatf("DAC cycle %0d: dac_valid expected %0d actual %0d (after switch)",
                               cycle, m.valid, dac_valid));
      end
      if (cycle >= ghost_data_until && cycle >= ghost_valid_until)
        ghost = null;
    end else begin
      int matched [$];
      for (int a = 0; a < alternatives.size(); a++)
        if (same_data(expected[a]) && dac_valid === expected[a].valid)
          matched.push_back(a);
      if (matched.size() == 0) begin
        report_error($sformatf("DAC cycle %0d: expected %s, actual %s%s", cycle,
                               word_text(expected[0].valid, expected[0].i, expected[0].q),
                               word_text(dac_valid, dac_i, dac_q),
                               alternatives.size() > 1 ? $sformatf(" (%0d outcomes open)", alternatives.size()) : ""));
        while (alternatives.size() > 1) begin
          void'(alternatives.pop_back());
          void'(expected.pop_back());
          void'(alternative_label.pop_back());
        end
      end else if (matched.size() < alternatives.size()) begin
        drfm_model keep_model [$];
        dac_word_t keep_expected [$];
        string keep_label [$];
        foreach (matched[k]) begin
          keep_model.push_back(alternatives[matched[k]]);
          keep_expected.push_back(expected[matched[k]]);
          keep_label.push_back(alternative_label[matched[k]]);
        end
        alternatives = keep_model;
        expected = keep_expected;
        alternative_label = keep_label;
        if (alternatives.size() == 1)
          info($sformatf("outcome decided by the DAC at cycle %0d: %s", cycle, alternative_label[0]));
      end
    end

    if (cycle >= measure_from && cycle < measure_to && dac_valid === 1'b1)
      measured_words++;
    if (impulse_cycle >= 0 && impulse_seen_cycle < 0 && cycle > impulse_cycle && (dac_i !== 16'h0 || dac_q !== 16'h0))
      impulse_seen_cycle = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // ADC driver

  typedef enum int {STIM_ZERO, STIM_CHIRP, STIM_TWO_TONE, STIM_NOISE, STIM_IMPULSE} stimulus_t;

  stimulus_t stimulus;
  int invalid_permille;
  bit garbage_when_invalid;
  int false_chirp_permille;
  longint next_chirp;
  longint extra_chirp;
  int chirp_period;
  int chirp_limit;
  int chirp_count;
  longint last_chirp;
  real tone_phase_1;
  real tone_phase_2;
  real sweep_phase;
  bit config_window;
  longint config_window_opened;

  localparam real TWO_PI = 6.28318530717958647692;

  function automatic int clamp12(int v);
    if (v > 2047)
      return 2047;
    if (v < -2048)
      return -2048;
    return v;
  endfunction

  function automatic int noise(int amplitude);
    return prng_range(-amplitude, amplitude);
  endfunction

  bit sample_valid;
  bit sample_chirp;
  bit [11:0] sample_i;
  bit [11:0] sample_q;

  function automatic void make_sample();
    int i;
    int q;
    bit chirp;
    bit valid;

    chirp = 0;
    if (next_chirp >= 0 && cycle == next_chirp) begin
      chirp = 1;
      if (chirp_period > 0 && (chirp_limit == 0 || chirp_count + 1 < chirp_limit))
        next_chirp = next_chirp + chirp_period;
      else
        next_chirp = -1;
    end
    if (extra_chirp >= 0 && cycle == extra_chirp) begin
      chirp = 1;
      extra_chirp = -1;
    end
    valid = chirp || (int'(prng() % 1000) >= invalid_permille);
    if (impulse_cycle == cycle)
      valid = 1;

    if (chirp) begin
      chirp_count++;
      last_chirp = cycle;
      sweep_phase = 0.0;
    end

    i = 0;
    q = 0;
    case (stimulus)
      STIM_CHIRP: begin
        real f;
        f = -0.35 + 0.7 * real'(cycle - last_chirp) / 640.0;
        sweep_phase = sweep_phase + TWO_PI * f;
        i = clamp12($rtoi(1400.0 * $cos(sweep_phase)) + noise(60));
        q = clamp12($rtoi(1400.0 * $sin(sweep_phase)) + noise(60));
      end
      STIM_TWO_TONE: begin
        tone_phase_1 = tone_phase_1 + TWO_PI * 0.4613;
        tone_phase_2 = tone_phase_2 - TWO_PI * 0.4471;
        if (tone_phase_1 > TWO_PI)
          tone_phase_1 = tone_phase_1 - TWO_PI;
        if (tone_phase_2 < -TWO_PI)
          tone_phase_2 = tone_phase_2 + TWO_PI;
        i = clamp12($rtoi(1010.0 * $cos(tone_phase_1) + 960.0 * $cos(tone_phase_2)) + noise(110));
        q = clamp12($rtoi(1010.0 * $sin(tone_phase_1) + 960.0 * $sin(tone_phase_2)) + noise(110));
      end
      STIM_NOISE: begin
        i = prng_range(-2048, 2047);
        q = prng_range(-2048, 2047);
      end
      STIM_IMPULSE: begin
        if (cycle == impulse_cycle) begin
          i = impulse_i;
          q = impulse_q;
        end
      end
      default: ;
    endcase

    sample_valid = valid;
    sample_chirp = chirp;
    sample_i = 12'(i);
    sample_q = 12'(q);
    if (!valid) begin
      if (garbage_when_invalid) begin
        sample_i = 12'(prng());
        sample_q = 12'(prng());
      end
      sample_chirp = (int'(prng() % 1000) < false_chirp_permille);
    end
  endfunction

  function automatic void step_models();
    bit chirp;
    chirp = sample_valid && sample_chirp;

    if (chirp) begin
      int open;
      if (trace)
        info($sformatf("chirp start at cycle %0d, entry index %0d, run %0d", cycle, alternatives[0].entry_index,
                       alternatives[0].run));
      if (config_window)
        report_error($sformatf("bench timing: chirp start at cycle %0d inside a configuration window opened at cycle %0d",
                               cycle, config_window_opened));
      if (ghost != null)
        report_error($sformatf("bench timing: chirp start at cycle %0d inside a switch window", cycle));
      open = alternatives.size();
      for (int a = 0; a < open; a++)
        if (alternatives[a].floating_pending()) begin
          drfm_model landed;
          landed = alternatives[a].copy();
          landed.land_floating();
          alternatives.push_back(landed);
          expected.push_back(expected[a]);
          alternative_label.push_back({alternative_label[a], $sformatf(" landed before the chirp at %0d", cycle)});
          alternative_label[a] = {alternative_label[a], $sformatf(" after the chirp at %0d", cycle)};
        end
      if (alternatives.size() > 8)
        report_error("bench: more than eight outcomes open");
    end

    if (cycle == main_release_at)
      alternatives[0].core_release();
    if (next_ghost != null && cycle == next_ghost_from) begin
      ghost = next_ghost;
      ghost_release_at = next_ghost_release_at;
      ghost_data_until = next_ghost_release_at + LATENCY;
      ghost_valid_until = next_ghost_release_at + LATENCY;
      ghost_opened = cycle;
      data_switched = 0;
      valid_switched = 0;
      next_ghost = null;
    end
    if (next_ghost != null) begin
      if (cycle == next_ghost_release_at)
        next_ghost.core_release();
      void'(next_ghost.step(sample_valid, sample_chirp, sample_i, sample_q));
      next_ghost.errors.delete();
    end
    for (int a = 0; a < alternatives.size(); a++) begin
      expected[a] = alternatives[a].step(sample_valid, sample_chirp, sample_i, sample_q);
      while (alternatives[a].errors.size() > 0)
        report_error({"bench: ", alternatives[a].errors.pop_front()});
    end
    if (ghost != null) begin
      if (cycle == ghost_release_at)
        ghost.core_release();
      ghost_expected = ghost.step(sample_valid, sample_chirp, sample_i, sample_q);
      ghost.errors.delete();
    end
  endfunction

  // core reset events, seen at the clk edge after the port moved
  //
  // The port falls in cycle n and the edge n+1 sees it. The reset takes hold at
  // edge n+2 and clears the output sum and DAC registers, so every DAC output is
  // zero from cycle n+3 on. After a rise in cycle m the first sample taken is
  // that of cycle m+3 or m+4.
  bit rst_seen;
  bit rst_fell;

  always @(negedge rst_n)
    rst_fell = 1;

  function automatic void open_fall_window();
    ghost = alternatives[0].copy();
    ghost_expected = expected[0];
    ghost_opened = cycle;
    ghost_data_until = cycle + 1;
    ghost_valid_until = cycle + 1;
    ghost_release_at = -1;
    data_switched = 0;
    valid_switched = 0;
    alternatives[0].core_reset();
  endfunction

  function automatic void track_core_reset();
    bit fall;
    bit rise;
    bit pulse;
    fall = (rst_n === 1'b0 && rst_seen === 1'b1);
    rise = (rst_n === 1'b1 && rst_seen === 1'b0);
    pulse = (rst_n === 1'b1 && rst_seen === 1'b1 && rst_fell);
    rst_fell = 0;
    rst_seen = rst_n;
    if (!fall && !rise && !pulse)
      return;
    if (alternatives.size() > 1)
      report_error("bench: core reset with an outcome still open");
    if (fall && scan_mode) begin
      // the port resets directly, so the DAC reads zero from the next edge
      alternatives[0].core_reset();
    end else if (fall) begin
      open_fall_window();
    end else if (rise) begin
      ghost = alternatives[0].copy();
      ghost_expected = expected[0];
      ghost_opened = cycle;
      ghost_release_at = cycle + 3;
      ghost_data_until = cycle + 3 + LATENCY;
      ghost_valid_until = cycle + 3 + LATENCY;
      data_switched = 0;
      valid_switched = 0;
      main_release_at = cycle + 2;
    end else begin
      // a pulse within one cycle is stretched to two; the release follows the fall window
      open_fall_window();
      next_ghost = alternatives[0].copy();
      next_ghost_release_at = cycle + 3;
      next_ghost_from = cycle + 6;
      main_release_at = cycle + 2;
    end
  endfunction

  always @(posedge clk) begin
    check_outputs();
    cycle++;
    if (cycle == measure_from)
      measure_start_ns = $realtime;
    if (cycle == measure_to)
      measure_end_ns = $realtime;
    track_core_reset();
    make_sample();
    adc_valid <= sample_valid;
    adc_chirp <= sample_chirp;
    adc_i <= sample_i;
    adc_q <= sample_q;
    step_models();
  end

  // ---------------------------------------------------------------------------
  // configuration host

  typedef struct {
    bit [31:0] word;
    bit last;
  } request_word_t;

  typedef struct {
    response_t response;
    bit capture;
  } expected_word_t;

  request_word_t tx_queue [$];
  bit tx_presenting;
  int tx_words_moved;
  int tx_word_limit;
  int tx_packets_done;
  longint tx_last_word_cycle;
  int tx_gap_permille;
  bit tx_flush_request;

  expected_word_t rx_expected [$];
  bit [31:0] captured [$];
  int rx_words;
  int ready_permille;
  bit rx_enable;

  // reset window on the configuration side
  bit rst_cfg_seen;
  bit cfg_rst_cfg_seen;
  int edges_since_fall;
  int edges_since_rise;
  int handshakes_in_reset;
  int dropped_expectations;
  bit ready_fell;

  longint bist_end_cycle;
  longint last_response_cycle;

  function automatic void model_bist_finish();
    bist_end_cycle = cycle;
    for (int a = 0; a < alternatives.size(); a++)
      alternatives[a].bist_finish();
    take_responses();
  endfunction

  function automatic void receive(bit [31:0] word);
    expected_word_t e;
    rx_words++;
    last_response_cycle = cycle;
    if (rx_expected.size() == 0 && alternatives[0].deferred.size() > 0)
      model_bist_finish();
    if (rx_expected.size() == 0) begin
      report_error($sformatf("unexpected response word %08h", word));
      return;
    end
    e = rx_expected.pop_front();
    if (e.capture) begin
      captured.push_back(word);
    end else if (((word ^ e.response.value) & e.response.mask) != 0 &&
                 !(e.response.has_alternative && ((word ^ e.response.alternative) & e.response.mask) == 0)) begin
      report_error($sformatf("response word %08h, expected %08h (mask %08h)%s", word, e.response.value,
                             e.response.mask,
                             e.response.has_alternative ? $sformatf(" or %08h", e.response.alternative) : ""));
    end
  endfunction

  always @(posedge cfg_clk) begin
    bit moved;
    bit any_low;
    cfg_edge++;

    // Reset window: no transfer from the fourth edge after a port falls until both
    // ports are high. In scan mode the ports act directly, so the window starts at
    // the second edge and ends with the rise.
    any_low = !rst_n || !cfg_rst_n;
    if ((!rst_n && rst_cfg_seen) || (!cfg_rst_n && cfg_rst_cfg_seen))
      edges_since_fall = 1;
    else if (edges_since_fall > 0)
      edges_since_fall++;
    if (any_low)
      edges_since_rise = 0;
    else if (edges_since_fall > 0)
      edges_since_rise++;
    rst_cfg_seen = rst_n;
    cfg_rst_cfg_seen = cfg_rst_n;
    // both domains leave reset at the earliest at the fourth edge after the later port rises
    if ((any_low && edges_since_fall >= (scan_mode ? 2 : 4)) ||
        (!any_low && !scan_mode && edges_since_fall > 0 && edges_since_rise <= 4)) begin
      if (cfg_in_valid && cfg_in_ready)
        handshakes_in_reset++;
      if (cfg_out_valid && cfg_out_ready)
        handshakes_in_reset++;
    end
    if (cfg_in_valid && !cfg_in_ready && !any_low && rx_enable)
      ready_fell = 1;

    // responses
    if (rx_enable && cfg_out_valid === 1'b1 && cfg_out_ready)
      receive(cfg_out_data);
    if (any_low && edges_since_fall == 3) begin
      // responses not yet sent are lost with the reset
      dropped_expectations += rx_expected.size();
      rx_expected.delete();
    end
    cfg_out_ready <= (int'(host_prng() % 1000) < ready_permille);

    // requests
    moved = cfg_in_valid && cfg_in_ready === 1'b1 && tx_presenting;
    if (moved) begin
      request_word_t w;
      w = tx_queue.pop_front();
      tx_words_moved++;
      if (w.last) begin
        tx_packets_done++;
        tx_last_word_cycle = cycle;
      end
    end
    if (tx_flush_request) begin
      tx_queue.delete();
      tx_flush_request = 0;
      tx_presenting = 0;
      cfg_in_valid <= 1'b0;
    end else if (tx_presenting && !moved) begin
      cfg_in_valid <= 1'b1;
    end else if (tx_queue.size() > 0 && (tx_word_limit < 0 || tx_words_moved < tx_word_limit) &&
                 int'(host_prng() % 1000) >= tx_gap_permille) begin
      tx_presenting = 1;
      cfg_in_valid <= 1'b1;
      cfg_in_data <= tx_queue[0].word;
    end else begin
      tx_presenting = 0;
      cfg_in_valid <= 1'b0;
      cfg_in_data <= host_prng();
    end
  end

  function automatic void take_responses(bit capture_values = 0);
    while (alternatives[0].responses.size() > 0) begin
      expected_word_t e;
      e.response = alternatives[0].responses.pop_front();
      e.capture = 0;
      rx_expected.push_back(e);
    end
    for (int a = 1; a < alternatives.size(); a++)
      alternatives[a].responses.delete();
    if (ghost != null)
      ghost.responses.delete();
    while (alternatives[0].errors.size() > 0)
      report_error({"bench: ", alternatives[0].errors.pop_front()});
  endfunction

  function automatic bit [31:0] header(bit [3:0] opcode, int length, bit [7:0] field_a, bit [15:0] field_b);
    return {opcode, 4'(length), field_a, field_b};
  endfunction

  function automatic void enqueue(bit [31:0] words [$]);
    foreach (words[w]) begin
      request_word_t r;
      r.word = words[w];
      r.last = (w == words.size() - 1);
      tx_queue.push_back(r);
    end
  endfunction

  // apply to the model now (the DUT carries it out before the next chirp start) and queue the words
  function automatic void send(bit [31:0] words [$], bit apply = 1);
    if (apply) begin
      for (int a = 0; a < alternatives.size(); a++)
        alternatives[a].packet(words);
      if (ghost != null)
        ghost.packet(words);
      take_responses();
    end
    enqueue(words);
  endfunction

  // the DUT may carry this packet out on either side of the next chirp start
  function automatic void send_floating(bit [31:0] words [$]);
    for (int a = 0; a < alternatives.size(); a++)
      alternatives[a].floating = words;
    enqueue(words);
  endfunction

  function automatic void land_floating();
    for (int a = 0; a < alternatives.size(); a++)
      alternatives[a].land_floating();
    take_responses();
  endfunction

  function automatic void reg_write(bit [7:0] address, bit [31:0] value, bit apply = 1);
    bit [31:0] w [$];
    w.push_back(header(OP_REG_WRITE, 1, 8'h00, {8'h00, address}));
    w.push_back(value);
    send(w, apply);
  endfunction

  function automatic void reg_read(bit [7:0] address, bit apply = 1);
    bit [31:0] w [$];
    w.push_back(header(OP_REG_READ, 0, 8'h00, {8'h00, address}));
    send(w, apply);
  endfunction

  function automatic void table_load(bit [7:0] mask, bit [7:0] index, bit [63:0] scene [CHANNELS], bit apply = 1);
    bit [31:0] w [$];
    w.push_back(header(OP_TABLE_LOAD, 2 * popcount8(mask), mask, {8'h00, index}));
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        w.push_back(scene[ch][31:0]);
        w.push_back(scene[ch][63:32]);
      end
    send(w, apply);
  endfunction

  function automatic void table_read(int channel, bit [7:0] index, bit apply = 1);
    bit [31:0] w [$];
    w.push_back(header(OP_TABLE_READ, 0, 8'(channel), {8'h00, index}));
    send(w, apply);
  endfunction

  task automatic wait_responses(int limit = 4000);
    int waited;
    waited = 0;
    while ((rx_expected.size() > 0 || tx_queue.size() > 0 || tx_presenting || alternatives[0].deferred.size() > 0)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("timeout: %0d response words and %0d request words outstanding",
                             rx_expected.size(), tx_queue.size()));
  endtask

  // register read whose value the test judges itself; the header is still checked
  task automatic read_value(bit [7:0] address, output bit [31:0] value);
    bit [31:0] w [$];
    expected_word_t e;
    int earlier;
    earlier = captured.size();
    w.push_back(header(OP_REG_READ, 0, 8'h00, {8'h00, address}));
    send(w, 0);
    e.response.value = header(OP_REG_READ, 1, 8'h00, {8'h00, address});
    e.response.mask = 32'hFFFF_FFFF;
    e.response.has_alternative = 0;
    e.capture = 0;
    rx_expected.push_back(e);
    e.capture = 1;
    rx_expected.push_back(e);
    wait_responses();
    value = (captured.size() > earlier) ? captured[captured.size() - 1] : 32'hDEAD_BEEF;
  endtask

  task automatic table_read_value(int channel, bit [7:0] index, output bit [63:0] value);
    bit [31:0] w [$];
    expected_word_t e;
    int earlier;
    earlier = captured.size();
    w.push_back(header(OP_TABLE_READ, 0, 8'(channel), {8'h00, index}));
    send(w, 0);
    e.response.value = header(OP_TABLE_READ, 2, 8'(channel), {8'h00, index});
    e.response.mask = 32'hFFFF_FFFF;
    e.response.has_alternative = 0;
    e.capture = 0;
    rx_expected.push_back(e);
    e.capture = 1;
    rx_expected.push_back(e);
    rx_expected.push_back(e);
    wait_responses();
    if (captured.size() >= earlier + 2)
      value = {captured[earlier + 1], captured[earlier]};
    else
      value = '1;
  endtask

  task automatic fence();
    reg_read(REG_ID);
    wait_responses();
  endtask

  // ---------------------------------------------------------------------------
  // sequencing tasks

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_chirps(int count);
    int waited;
    waited = 0;
    while (chirp_count < count && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // configuration that a chirp start reads must land between two chirp starts
  task automatic config_begin(int need = 200);
    while (next_chirp >= 0 && next_chirp - cycle < need)
      @(negedge clk);
    while (extra_chirp >= 0 && extra_chirp - cycle < need)
      @(negedge clk);
    config_window = 1;
    config_window_opened = cycle;
  endtask

  task automatic config_end();
    fence();
    config_window = 0;
  endtask

  task automatic power_up();
    repeat (12) @(negedge clk);
    check_enable = 1;
    repeat (12) @(negedge clk);
    #(1.7);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    #(1.3);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
  endtask

  // port falls offset_ns after a clk (or cfg_clk) rising edge; hold in clk cycles
  task automatic core_reset_pulse(real offset_ns, int hold, bit on_cfg_edge = 0);
    if (on_cfg_edge)
      @(posedge cfg_clk);
    else
      @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real offset_ns, int hold);
    @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b0;
    repeat (hold) @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic expect_no_handshakes(string where);
    if (handshakes_in_reset != 0)
      report_error($sformatf("%s: %0d transfers after the reset took hold", where, handshakes_in_reset));
    else
      info($sformatf("%s: no transfer after the reset took hold", where));
    handshakes_in_reset = 0;
  endtask

  function automatic bit [63:0] entry(bit on, bit offset_mode, int coarse_delay, int gain,
                                      int offset_increment, int doppler_increment);
    return make_entry(on, offset_mode, coarse_delay, gain, offset_increment, doppler_increment);
  endfunction

  // the BIST start clears the on bits at a cycle the ports do not fix
  function automatic void send_bist_start();
    drfm_model earlier;
    earlier = alternatives[0].copy();
    reg_write(REG_BIST_CTRL, 32'h1);
    ghost = earlier;
    ghost_expected = expected[0];
    ghost_opened = cycle;
    ghost_data_until = cycle + 600;
    ghost_valid_until = cycle + 600;
    ghost_release_at = -1;
    data_switched = 0;
    valid_switched = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // runs

  function automatic void adopt_table_entry(int channel, int index, bit [63:0] value);
    for (int a = 0; a < alternatives.size(); a++) begin
      alternatives[a].table_entry[channel][index] = value;
      alternatives[a].table_known[channel][index] = 1;
    end
  endfunction

  function automatic void load_scene(bit [7:0] index, bit [63:0] scene [CHANNELS], bit apply = 1);
    table_load(8'h1F, index, scene, apply);
  endfunction

  // read an entry that an interrupted or lost packet may or may not have written
  task automatic resolve_entry(int channel, int index, bit [63:0] earlier, bit [63:0] after, output bit landed);
    bit [63:0] seen;
    table_read_value(channel, 8'(index), seen);
    landed = 0;
    if (seen == after && seen != earlier) begin
      landed = 1;
    end else if (seen != earlier) begin
      report_error($sformatf("entry %0d of channel %0d reads %016h, expected %016h or %016h",
                             index, channel, seen, earlier, after));
    end
    adopt_table_entry(channel, index, landed ? after : earlier);
  endtask

  // sustained chirp workload
  task automatic run_workload();
    bit [63:0] scene [CHANNELS];
    real throughput;
    stimulus = STIM_CHIRP;
    power_up();

    for (int e = 0; e < 4; e++) begin
      scene[0] = entry(1, 0, 12, 1800 + 40 * e, 'h00800, 'h00040);
      scene[1] = entry(1, 0, 95, 1200, -'h01200, -'h00100);
      scene[2] = entry(1, 0, 260 + 2 * (e / 2), 2600 - 100 * e, 'h03000, 'h00013);
      scene[3] = entry(e != 2, 0, 430, 900, -'h00400 * (e + 1), 'h00200);
      scene[4] = entry(e % 2, 1, 0, 1500, 'h08000 + 'h100 * e, -'h00050);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 3);
    reg_write(REG_DC_I, 32'(12'(5)));
    reg_write(REG_DC_Q, 32'(12'(-3)));
    reg_write(REG_GAIN_I, 32'(16'(16300)));
    reg_write(REG_GAIN_Q, 32'(16'(16420)));
    reg_write(REG_PHASE, 32'(16'(-120)));
    reg_write(REG_CTRL, 32'h5);
    fence();

    next_chirp = cycle + 50;
    chirp_period = 640;
    chirp_limit = 12;
    measure_from = next_chirp;
    measure_to = 64'h4000_0000_0000_0000;
    $display("FIGURE workload_start_ns %0.1f", $realtime + 50.0 * period_ns);
    // reads fall between the mute ends at 95 and 260 slots
    for (int c = 1; c <= 12; c++) begin
      wait_chirps(c);
      cycles(150);
      config_begin();
      reg_read(REG_CHANNEL_STATE);
      reg_read(REG_ENTRY_INDEX);
      reg_read(REG_CTRL);
      reg_read(REG_STATUS);
      config_end();
    end
    wait_cycle(last_chirp + 640);
    measure_to = cycle + 2;
    cycles(4);
    $display("FIGURE workload_end_ns %0.1f", measure_end_ns);

    throughput = real'(measured_words) / ((measure_end_ns - measure_start_ns) / 1000.0);
    info($sformatf("%0d valid DAC words in %0.1f ns", measured_words, measure_end_ns - measure_start_ns));
    $display("FIGURE throughput_msps %0.1f", throughput);
  endtask

  // power virus: two tones at the band edge, every channel at full offset and Doppler, packets at full rate
  task automatic run_virus();
    bit [63:0] scene [CHANNELS];
    int delays [CHANNELS];
    int group;
    longint first_chirp;
    stimulus = STIM_TWO_TONE;
    power_up();

    delays = '{37, 123, 250, 389, 500};
    for (int e = 0; e < 8; e++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int sign;
        sign = ((ch + e) % 2 == 1) ? -1 : 1;
        scene[ch] = entry(1, 0, delays[ch], 1700 + 37 * e + 53 * ch, sign * 'h7FFFF, -sign * 'h7FFFF);
      end
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 7);
    reg_write(REG_DC_I, 32'(12'(3)));
    reg_write(REG_DC_Q, 32'(12'(-2)));
    reg_write(REG_GAIN_I, 32'(16'(16000)));
    reg_write(REG_GAIN_Q, 32'(16'(16700)));
    reg_write(REG_PHASE, 32'(16'(900)));
    reg_write(REG_CTRL, 32'h5);
    fence();

    next_chirp = cycle + 20;
    first_chirp = next_chirp;
    chirp_period = 64;
    chirp_limit = 64;
    wait_chirps(1);
    cycles(4);
    $display("FIGURE virus_start_ns %0.1f", $realtime);

    // table loads of entries that the walk never reaches, read-back and register reads, back to back
    group = 0;
    while (chirp_count < chirp_limit) begin
      if (tx_queue.size() < 12) begin
        bit [7:0] index;
        index = 8'(8 + group % 248);
        for (int ch = 0; ch < CHANNELS; ch++)
          scene[ch] = {host_prng(), host_prng()};
        load_scene(index, scene);
        table_read(group % CHANNELS, index);
        reg_read(REG_ID);
        reg_read(REG_FRAME_LAST);
        reg_read(REG_GAIN_Q);
        reg_read(REG_STATUS);
        reg_read(REG_CTRL);
        if (cycle > first_chirp + 700)
          reg_read(REG_CHANNEL_STATE);
        group++;
      end
      @(negedge cfg_clk);
    end
    wait_cycle(last_chirp + 64);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    info($sformatf("%0d packet groups sent during the virus", group));
    wait_responses();
  endtask

  // port-to-port latency at coarse delay 0, after power-up and after core resets
  task automatic run_latency();
    bit [63:0] scene [CHANNELS];
    int latency [$];
    stimulus = STIM_IMPULSE;
    invalid_permille = 150;
    garbage_when_invalid = 1;
    false_chirp_permille = 300;
    power_up();

    scene[0] = entry(1, 0, 0, 2048, 0, 0);
    for (int ch = 1; ch < CHANNELS; ch++)
      scene[ch] = entry(0, 0, 17 * ch, 1000, 'h100 * ch, 'h10);
    load_scene(8'd0, scene);
    fence();

    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        core_reset_pulse(1.1 + 1.9 * round, 10 + 7 * round, round == 2);
        cycles(40);
      end
      config_begin();
      reg_write(REG_FRAME_LAST, 0);
      reg_write(REG_CTRL, 32'h1);
      config_end();
      next_chirp = cycle + 20;
      impulse_seen_cycle = -1;
      impulse_cycle = next_chirp + 33;
      impulse_i = 1500 - 200 * round;
      impulse_q = -700 + 150 * round;
      wait_cycle(impulse_cycle + 60);
      if (impulse_seen_cycle < 0) begin
        report_error($sformatf("round %0d: no DAC word from the impulse at cycle %0d", round, impulse_cycle));
      end else begin
        latency.push_back(int'(impulse_seen_cycle - impulse_cycle));
        info($sformatf("round %0d (%s): impulse at cycle %0d, first DAC word at cycle %0d, latency %0d cycles",
                       round, round == 0 ? "power-up" : "core reset", impulse_cycle, impulse_seen_cycle,
                       impulse_seen_cycle - impulse_cycle));
      end
    end
    impulse_cycle = -1;

    foreach (latency[r])
      if (latency[r] != latency[0])
        report_error($sformatf("latency differs between resets: %0d and %0d", latency[0], latency[r]));
    if (latency.size() > 0)
      $display("FIGURE latency_cycles %0d", latency[0]);
  endtask

  // entries that turn channels on and off, change delay and mode, and use coarse delay 511
  task automatic run_modes();
    bit [63:0] scene [CHANNELS];
    int ch0_delay [6];
    bit ch0_mode [6];
    bit ch2_on [6];
    stimulus = STIM_NOISE;
    invalid_permille = 30;
    garbage_when_invalid = 1;
    false_chirp_permille = 100;
    power_up();

    ch0_delay = '{100, 200, 200, 100, 77, 100};
    ch0_mode = '{0, 0, 0, 0, 1, 0};
    ch2_on = '{1, 0, 1, 1, 0, 1};
    for (int e = 0; e < 6; e++) begin
      scene[0] = entry(1, ch0_mode[e], ch0_delay[e], 1500, 'h00321 * e, 'h00077);
      scene[1] = entry(1, 0, 50, 1000 + 150 * e, -'h00100, -'h00033);
      scene[2] = entry(ch2_on[e], 0, 20, 2047, 'h00500, 0);
      scene[3] = entry(1, 0, 511, 800, 'h00050, 'h00003);
      scene[4] = entry(1, 1, 300, 1200, 'h04000 + 'h800 * e, 'h00011);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 5);
    fence();

    // RUN still clear: the first commit leaves every channel off
    chirp_period = 530;
    next_chirp = cycle + 30;
    wait_chirps(1);
    cycles(100);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_CTRL, 32'h1);
    config_end();

    // RUN cleared mid-chirp takes effect at the next commit only
    wait_chirps(4);
    cycles(120);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_CTRL);
    reg_read(REG_CHANNEL_STATE);
    config_end();

    // entry 4 is in force; a new entry 4 waits for its next use
    wait_chirps(5);
    cycles(120);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_CTRL, 32'h1);
    scene[0] = entry(1, 0, 140, 1900, 'h00100, 'h00077);
    scene[1] = entry(1, 0, 50, 600, 'h00100, -'h00033);
    scene[2] = entry(1, 0, 21, 1500, 'h00500, 'h00100);
    scene[3] = entry(1, 0, 510, 1000, 'h00050, 'h00003);
    scene[4] = entry(0, 1, 300, 1200, 'h04000, 'h00011);
    load_scene(8'd4, scene);
    config_end();

    // chirp starts back to back
    wait_chirps(8);
    cycles(20);
    extra_chirp = next_chirp + 1;
    wait_chirps(10);
    cycles(200);
    config_begin();
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_CHANNEL_STATE);
    config_end();

    // core reset while channel 2 is off (entry 1)
    wait_chirps(14);
    cycles(150);
    next_chirp = -1;
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    config_end();
    core_reset_pulse(2.2, 16);
    cycles(40);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_ENTRY_INDEX);
    reg_write(REG_FRAME_LAST, 5);
    reg_write(REG_CTRL, 32'h1);
    config_end();
    next_chirp = cycle + 30;
    chirp_limit = chirp_count + 3;
    wait_chirps(chirp_count + 3);
    cycles(540);
    config_begin();
    reg_read(REG_STATUS);
    config_end();
  endtask

  // table loads, read-back, frame walk, and loads that land close to a chirp start
  task automatic run_tables();
    bit [63:0] scene [CHANNELS];
    stimulus = STIM_NOISE;
    invalid_permille = 20;
    power_up();

    // whole scenes in one packet each, read back channel by channel
    for (int e = 0; e < 4; e++) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        scene[ch] = entry(1, (ch == 4), 8 + 9 * ch + e, 900 + 100 * ch + 50 * e, 'h00400 * (ch + 1) - 'h300 * e,
                          'h00021 * (e + 1) - 'h40 * ch);
      load_scene(8'(e), scene);
      for (int ch = 0; ch < CHANNELS; ch++)
        table_read(ch, 8'(e));
    end
    wait_responses();

    // a load naming two channels leaves the others alone
    for (int ch = 0; ch < CHANNELS; ch++)
      scene[ch] = entry(1, 0, 30 + ch, 1234, 'h00777, -'h00011);
    table_load(8'h0A, 8'd2, scene);
    for (int ch = 0; ch < CHANNELS; ch++)
      table_read(ch, 8'd2);

    // read, load and read of one entry back to back
    table_read(2, 8'd3);
    scene[2] = entry(1, 0, 44, 1444, 'h00444, 'h00044);
    table_load(8'h04, 8'd3, scene);
    table_read(2, 8'd3);
    wait_responses();

    // frame walk: FRAME_LAST, wrap and FRAME_RESTART
    reg_write(REG_FRAME_LAST, 2);
    reg_write(REG_CTRL, 32'h1);
    fence();
    chirp_period = 300;
    next_chirp = cycle + 30;
    wait_chirps(2);
    cycles(60);
    config_begin();
    reg_read(REG_ENTRY_INDEX);
    config_end();
    wait_chirps(4);
    cycles(60);
    config_begin();
    reg_read(REG_ENTRY_INDEX);
    config_end();
    wait_chirps(5);
    cycles(60);
    config_begin();
    reg_write(REG_CTRL, 32'h3);
    reg_read(REG_CTRL);
    config_end();
    wait_chirps(6);
    cycles(60);
    config_begin();
    reg_read(REG_CTRL);
    reg_read(REG_ENTRY_INDEX);
    reg_write(REG_FRAME_LAST, 1);
    config_end();
    wait_chirps(9);
    cycles(60);
    config_begin();
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_FRAME_LAST);
    reg_write(REG_FRAME_LAST, 0);
    reg_write(REG_CTRL, 32'h3);
    config_end();
    next_chirp = -1;
    cycles(300);

    // a load of entry 0 for every channel, last word at a sweep of distances before a chirp start
    for (int trial = 0; trial < 18; trial++) begin
      bit [31:0] w [$];
      int done_before;
      for (int ch = 0; ch < CHANNELS; ch++)
        scene[ch] = entry(1, 0, 4 + 2 * ch + trial % 3, 700 + 230 * trial + 60 * ch, 'h00300 * (ch + 1), 'h00010 * trial);
      w.push_back(header(OP_TABLE_LOAD, 10, 8'h1F, 16'h0000));
      for (int ch = 0; ch < CHANNELS; ch++) begin
        w.push_back(scene[ch][31:0]);
        w.push_back(scene[ch][63:32]);
      end
      alternative_label[0] = $sformatf("trial %0d (last word %0d cycles before the chirp):", trial, trial + 1);
      done_before = tx_packets_done;
      send_floating(w);
      while (tx_packets_done == done_before)
        @(negedge clk);
      extra_chirp = cycle + 1 + trial;
      wait_cycle(extra_chirp + 1);
      fence();
      land_floating();
      cycles(120);
      if (alternatives.size() > 1)
        report_error($sformatf("trial %0d: the DAC did not decide between old and new entry", trial));
    end
    alternative_label[0] = "outcome";

    // a load and read-back of entry 7, which the walk does not use, at every distance from a chirp start;
    // the chirp must get entry 0 and the host its own entry, whatever the order
    for (int trial = 0; trial < 24; trial++) begin
      int done_before;
      for (int ch = 0; ch < CHANNELS; ch++)
        scene[ch] = {host_prng(), host_prng()};
      done_before = tx_packets_done;
      load_scene(8'd7, scene);
      table_read(trial % CHANNELS, 8'd7);
      while (tx_packets_done == done_before)
        @(negedge clk);
      extra_chirp = cycle + 1 + trial;
      wait_cycle(extra_chirp + 1);
      wait_responses();
      cycles(60);
    end
    config_begin();
    reg_read(REG_STATUS);
    config_end();
  endtask

  // memory BIST during traffic
  task automatic run_bist();
    bit [63:0] scene [CHANNELS];
    longint bist_sent;
    int answered;
    stimulus = STIM_CHIRP;
    power_up();

    for (int e = 0; e < 2; e++) begin
      scene[0] = entry(1, 0, 10, 1700 + 100 * e, 'h00200, 'h00031);
      scene[1] = entry(1, 0, 60, 1300, -'h00500, 'h00011 * e);
      scene[2] = entry(1, 0, 120, 2100 - 200 * e, 'h01000, -'h00022);
      scene[3] = entry(1, 0, 180, 900, 'h00030, 'h00002);
      scene[4] = entry(1, 1, 0, 1100, 'h06000, -'h00100);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 1);
    fence();

    // after power-up RUN is clear, so loaded entries leave the channels off
    chirp_period = 400;
    next_chirp = cycle + 30;
    wait_chirps(2);
    cycles(100);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_CTRL, 32'h1);
    config_end();
    wait_chirps(4);
    cycles(250);
    next_chirp = -1;

    // BIST started mid-chirp. The DAC must read zero from the sixth cycle after the
    // start is carried out, so at the latest five cycles after the answer to a read
    // queued behind it, whose answer leaves the block after the cycle after the start.
    bist_sent = cycle;
    send_bist_start();
    answered = rx_words + 2;
    reg_read(REG_CHANNEL_STATE);
    while (rx_words < answered && cycle < bist_sent + 500)
      @(negedge clk);
    if (rx_words < answered) begin
      report_error("no answer to the read behind the BIST start");
    end else begin
      ghost_data_until = last_response_cycle + 5;
      ghost_valid_until = last_response_cycle + 5;
    end
    cycles(300);
    reg_read(REG_BIST_STATUS);
    reg_read(REG_CTRL);
    reg_read(REG_CHANNEL_STATE);
    wait_responses();

    // chirp starts during BIST are ignored; registers work at once
    wait_cycle(bist_sent + 1500);
    extra_chirp = cycle + 3;
    cycles(5);
    extra_chirp = cycle + 1;
    cycles(3);
    reg_write(REG_FRAME_LAST, 1);
    reg_read(REG_FRAME_LAST);
    wait_responses();
    wait_cycle(bist_sent + 3000);
    extra_chirp = cycle + 7;
    wait_cycle(bist_sent + 3500);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_BIST_STATUS);
    wait_responses();

    // a table read waits for the end of BIST, and a status read waits behind it
    wait_cycle(bist_sent + 4000);
    table_read(0, 8'd0);
    reg_read(REG_BIST_STATUS);
    bist_end_cycle = -1;
    wait_responses(14000);
    if (bist_end_cycle < 0) begin
      report_error("no response after BIST");
    end else begin
      info($sformatf("BIST took at most %0d cycles from its packet to the first waiting response",
                     bist_end_cycle - bist_sent));
      if (bist_end_cycle - bist_sent < 6000 || bist_end_cycle - bist_sent > 10000)
        report_error($sformatf("BIST took %0d cycles, outside 6000 to 10000", bist_end_cycle - bist_sent));
    end

    // every entry reads as off, RUN is clear
    reg_read(REG_CTRL);
    reg_read(REG_CHANNEL_STATE);
    table_read(1, 8'd1);
    table_read(4, 8'd200);
    wait_responses();

    // chirps after BIST and before RUN leave the channels off, even with entries on
    chirp_period = 400;
    next_chirp = cycle + 40;
    wait_chirps(chirp_count + 2);
    cycles(60);
    config_begin();
    for (int e = 0; e < 2; e++) begin
      scene[0] = entry(1, 0, 15, 1500, 'h00300, 'h00021);
      scene[1] = entry(1, 0, 70, 1300 + 100 * e, -'h00400, 'h00013);
      scene[2] = entry(1, 0, 110, 2000, 'h01100, -'h00020);
      scene[3] = entry(1, 0, 170, 1000, 'h00040, 'h00003);
      scene[4] = entry(1, 1, 0, 1200, 'h05000, -'h00090);
      load_scene(8'(e), scene);
    end
    config_end();
    wait_chirps(chirp_count + 2);
    cycles(60);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_CTRL, 32'h3);
    reg_read(REG_CTRL);
    config_end();
    chirp_limit = chirp_count + 3;
    wait_chirps(chirp_count + 3);
    cycles(300);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_BIST_STATUS);
    reg_read(REG_STATUS);
    reg_write(REG_FRAME_LAST, 255);
    reg_write(REG_CTRL, 32'h2);
    config_end();

    // entry 0 with RUN clear, entry 1 turns every channel on, and entry 2 (all zero
    // since BIST) turns them off 30 samples later, in mid-mute
    extra_chirp = cycle + 20;
    wait_chirps(chirp_count + 1);
    cycles(10);
    config_begin();
    reg_write(REG_CTRL, 32'h1);
    config_end();
    chirp_period = 30;
    chirp_limit = chirp_count + 2;
    next_chirp = cycle + 20;
    wait_chirps(chirp_limit);
    cycles(5);
    config_begin();
    reg_read(REG_CHANNEL_STATE);

    // the index (3) stays above a lowered FRAME_LAST, runs on to 255 and wraps
    reg_write(REG_FRAME_LAST, 2);
    reg_read(REG_ENTRY_INDEX);
    config_end();
    chirp_period = 3;
    chirp_limit = chirp_count + 257;
    next_chirp = cycle + 20;
    wait_chirps(chirp_limit);
    cycles(300);
    config_begin();
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_STATUS);
    config_end();
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    bit [63:0] scene [CHANNELS];
    bit [63:0] late_scene [CHANNELS];
    int run_confirmed;
    int chirps_before;
    stimulus = STIM_NOISE;
    invalid_permille = 10;
    power_up();

    for (int e = 0; e < 4; e++) begin
      scene[0] = entry(1, 0, 20, 1500, 'h00200 + e, 'h00031);
      scene[1] = entry(1, 0, 300, 1800, -'h00300, 'h00021);
      scene[2] = entry(e != 2, 0, 150, 1300, 'h01000, -'h00012);
      scene[3] = entry(0, 0, 40, 900, 'h00030, 'h00002);
      scene[4] = entry(1, 1, 0, 1000, 'h05000 + 'h100 * e, -'h00100);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 3);
    reg_write(REG_CTRL, 32'h1);
    fence();

    // chirps every 48 samples fill the delay lines with chirp flags
    chirp_period = 48;
    next_chirp = cycle + 20;
    cycles(1200);
    next_chirp = -1;
    cycles(80);

    // both FIFOs partly full: responses held, reads and writes queued, then a table load cut after word 2
    ready_permille = 0;
    cycles(4);
    for (int k = 0; k < 5; k++)
      reg_read(REG_STATUS, 0);
    reg_write(REG_DC_I, 32'h155, 0);
    reg_write(REG_FRAME_LAST, 32'h7, 0);
    tx_word_limit = tx_words_moved + 11;
    late_scene = scene;
    late_scene[1] = {32'h1100_0003, 32'h0000_2222};
    table_load(8'h02, 8'd2, late_scene, 0);
    begin
      int waited;
      waited = 0;
      while (tx_words_moved < tx_word_limit && waited < 600) begin
        @(negedge clk);
        waited++;
      end
      if (tx_words_moved < tx_word_limit)
        report_error($sformatf("only %0d of 11 request words taken with responses held",
                               tx_words_moved - (tx_word_limit - 11)));
    end
    cycles(6);

    // rst_n falls 2.5 ns before a cfg_clk edge
    fork
      core_reset_pulse(16.667 - 2.5, 20, 1);
    join_none
    wait (rst_n === 1'b0);
    repeat (5) @(negedge cfg_clk);
    tx_word_limit = -1;
    ready_permille = 1000;
    // the rest of the load is dropped at the port; only the register writes may act
    reg_write(REG_FRAME_LAST, 2);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_CTRL);
    run_confirmed = rx_words + 2;
    reg_read(REG_FRAME_LAST);
    reg_read(REG_DC_I);
    reg_read(REG_STATUS);
    table_read(1, 8'd2);
    wait (rst_n === 1'b1);

    // The first chirp start is sample 40 after the release at the fourth edge, and
    // entry 0 turns channel 1 on at coarse delay 300 over stale words with chirp
    // flags. The reset cleared RUN, so the CTRL read behind the RUN write must be
    // answered before that chirp start, or the case is not exercised.
    chirp_period = 0;
    chirps_before = chirp_count;
    next_chirp = cycle + 44;
    while (rx_words < run_confirmed && cycle < next_chirp)
      @(negedge clk);
    if (rx_words < run_confirmed)
      report_error($sformatf("bench timing: RUN not confirmed by chirp start at cycle %0d", next_chirp));
    else
      info($sformatf("RUN confirmed at cycle %0d, %0d cycles before the chirp start", cycle, next_chirp - cycle));
    wait_responses();
    expect_no_handshakes("core reset after word 2 of a table load");
    wait_chirps(chirps_before + 1);
    cycles(120);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    config_end();
    wait_cycle(last_chirp + 360);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_STATUS);
    config_end();

    // second core reset with a table load in progress and the word presented
    chirp_period = 48;
    next_chirp = cycle + 10;
    cycles(600);
    next_chirp = -1;
    cycles(80);
    for (int ch = 0; ch < CHANNELS; ch++)
      late_scene[ch] = entry(1, 0, 5, 4000, 'h12345, 'h54321);
    begin
      int start;
      start = tx_words_moved;
      load_scene(8'd3, late_scene, 0);
      while (tx_words_moved < start + 5)
        @(negedge clk);
    end
    fork
      core_reset_pulse(16.667 - 2.0, 14, 1);
    join_none
    wait (rst_n === 1'b0);
    repeat (5) @(negedge cfg_clk);
    reg_write(REG_FRAME_LAST, 3);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_FRAME_LAST);
    for (int ch = 0; ch < CHANNELS; ch++)
      table_read(ch, 8'd3);
    wait (rst_n === 1'b1);
    wait_responses();
    expect_no_handshakes("core reset with a table load in progress");
    chirp_period = 300;
    chirp_limit = chirp_count + 4;
    next_chirp = cycle + 30;
    wait_chirps(chirp_count + 4);
    cycles(400);
    config_begin();
    reg_read(REG_STATUS);
    config_end();

    // a 1.5 ns pulse in mid-traffic is stretched to two cycles and must clear every channel
    @(posedge clk);
    #(3.0);
    rst_n = 1'b0;
    #(1.5);
    rst_n = 1'b1;
    cycles(80);
    config_begin();
    reg_read(REG_CTRL);
    reg_read(REG_FRAME_LAST);
    reg_read(REG_ENTRY_INDEX);
    reg_write(REG_FRAME_LAST, 3);
    reg_write(REG_CTRL, 32'h1);
    config_end();
    chirp_limit = chirp_count + 2;
    next_chirp = cycle + 30;
    wait_chirps(chirp_count + 2);
    cycles(400);
    config_begin();
    reg_read(REG_STATUS);
    reg_read(REG_CHANNEL_STATE);
    config_end();
  endtask

  // configuration reset alone in mid-traffic
  task automatic run_cfg_reset();
    bit [63:0] scene [CHANNELS];
    bit [63:0] old_scene [3][CHANNELS];
    bit [63:0] new_scene [CHANNELS];
    bit [31:0] value;
    bit landed;
    stimulus = STIM_CHIRP;
    invalid_permille = 0;
    power_up();

    for (int e = 0; e < 3; e++) begin
      scene[0] = entry(1, 0, 25, 1600, 'h00200 * (e + 1), 'h00031);
      scene[1] = entry(1, 0, 77, 1200, -'h00300, 'h00021);
      scene[2] = entry(1, 0, 140, 1300, 'h01000, -'h00012);
      scene[3] = entry(e != 1, 0, 210, 900, 'h00030, 'h00002);
      scene[4] = entry(1, 1, 0, 1000, 'h05000, -'h00100);
      load_scene(8'(e), scene);
    end
    for (int e = 0; e < 3; e++) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        old_scene[e][ch] = entry(0, 0, 9 + e, 100 * ch + e, 'h11 * ch, 'h22 * e);
      load_scene(8'(9 + e), old_scene[e]);
    end
    reg_write(REG_FRAME_LAST, 2);
    reg_write(REG_DC_Q, 32'h0123);
    reg_write(REG_CTRL, 32'h1);
    fence();
    chirp_period = 400;
    next_chirp = cycle + 30;
    wait_chirps(2);
    cycles(60);

    // both FIFOs partly full, one load complete, the next cut after its header and first word
    ready_permille = 0;
    cycles(4);
    reg_write(REG_DC_Q, 32'h00AB, 0);
    for (int ch = 0; ch < CHANNELS; ch++)
      new_scene[ch] = entry(1, 0, 300 + ch, 3000, 'h33333, 'h44444);
    load_scene(8'd9, new_scene, 0);
    for (int k = 0; k < 5; k++)
      reg_read(REG_STATUS, 0);
    tx_word_limit = tx_words_moved + 20;
    load_scene(8'd10, new_scene, 0);
    while (tx_words_moved < tx_word_limit)
      @(negedge clk);
    cycles(8);
    fork
      cfg_reset_pulse(16.667 - 3.0, 8);
    join_none
    wait (cfg_rst_n === 1'b0);
    tx_flush_request = 1;
    repeat (5) @(negedge cfg_clk);
    tx_word_limit = -1;
    ready_permille = 1000;
    // first word after the reset is a header
    reg_write(REG_PHASE, 32'h0321);
    reg_read(REG_PHASE);
    reg_read(REG_FRAME_LAST);
    reg_read(REG_CTRL);
    reg_read(REG_STATUS);
    for (int ch = 0; ch < CHANNELS; ch++)
      table_read(ch, 8'd10);
    wait (cfg_rst_n === 1'b1);
    wait_responses();
    expect_no_handshakes("configuration reset with FIFOs partly full");

    // packets queued before the reset acted whole or not at all
    read_value(REG_DC_Q, value);
    if (value != 32'h0123 && value != 32'h00AB)
      report_error($sformatf("DC_Q reads %08h, expected 00000123 or 000000ab", value));
    info($sformatf("DC_Q write queued before the reset: %s", value == 32'h00AB ? "carried out" : "lost"));
    for (int a = 0; a < alternatives.size(); a++)
      alternatives[a].staged_dc_q = value[11:0];
    begin
      bit first;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        resolve_entry(ch, 9, old_scene[0][ch], new_scene[ch], landed);
        if (ch == 0)
          first = landed;
        else if (landed != first)
          report_error("table load queued before the reset reached only some channels");
      end
      info($sformatf("table load queued before the reset: %s", first ? "carried out" : "lost"));
    end

    // second reset with a load in progress and its next word presented
    cycles(100);
    begin
      int start;
      start = tx_words_moved;
      load_scene(8'd11, new_scene, 0);
      while (tx_words_moved < start + 6)
        @(negedge clk);
    end
    fork
      cfg_reset_pulse(16.667 - 2.0, 6);
    join_none
    wait (cfg_rst_n === 1'b0);
    tx_flush_request = 1;
    repeat (5) @(negedge cfg_clk);
    reg_read(REG_FRAME_LAST);
    for (int ch = 0; ch < CHANNELS; ch++)
      table_read(ch, 8'd11);
    reg_read(REG_DC_Q);
    reg_read(REG_PHASE);
    wait (cfg_rst_n === 1'b1);
    wait_responses();
    expect_no_handshakes("configuration reset with a table load in progress");

    wait_chirps(chirp_count + 2);
    cycles(100);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_STATUS);
    config_end();
  endtask

  // staged input correction applied at a chirp start
  task automatic run_correction();
    bit [63:0] scene [CHANNELS];
    int sets [5][5];
    stimulus = STIM_NOISE;
    invalid_permille = 40;
    garbage_when_invalid = 1;
    power_up();

    scene[0] = entry(1, 0, 0, 2048, 0, 0);
    scene[1] = entry(1, 0, 1, 1500, 0, 0);
    scene[2] = entry(1, 0, 3, 1800, 'h00123, 0);
    scene[3] = entry(1, 0, 7, 1024, 0, 'h00031);
    scene[4] = entry(1, 1, 0, 1300, -'h00200, 0);
    load_scene(8'd0, scene);
    reg_write(REG_FRAME_LAST, 0);
    reg_write(REG_CTRL, 32'h1);
    fence();

    // dc_i, dc_q, gain_i, gain_q, phase
    sets[0] = '{37, -51, 16384 + 700, 16384 - 900, 1200};
    sets[1] = '{-2048, 2047, 32767, -32768, -16384};
    sets[2] = '{0, 0, -16384, 8192, 32767};
    sets[3] = '{2047, -2048, 20000, 30000, -32768};
    sets[4] = '{0, 0, 16384, 16384, 0};

    chirp_period = 220;
    next_chirp = cycle + 30;
    for (int s = 0; s < 5; s++) begin
      wait_chirps(2 * s + 1);
      cycles(40);
      config_begin(150);
      if (s == 2) begin
        // apply first, then a staging write: it still makes the chirp start
        reg_write(REG_CTRL, 32'h5);
        reg_write(REG_DC_I, 32'(12'(sets[s][0])));
        reg_write(REG_DC_Q, 32'(12'(sets[s][1])));
        reg_write(REG_GAIN_I, 32'(16'(sets[s][2])));
        reg_write(REG_GAIN_Q, 32'(16'(sets[s][3])));
        reg_write(REG_PHASE, 32'(16'(sets[s][4])));
      end else begin
        reg_write(REG_DC_I, 32'(12'(sets[s][0])));
        reg_write(REG_DC_Q, 32'(12'(sets[s][1])));
        reg_write(REG_GAIN_I, 32'(16'(sets[s][2])));
        reg_write(REG_GAIN_Q, 32'(16'(sets[s][3])));
        reg_write(REG_PHASE, 32'(16'(sets[s][4])));
        reg_write(REG_CTRL, 32'h5);
      end
      reg_read(REG_DC_I);
      reg_read(REG_DC_Q);
      reg_read(REG_GAIN_I);
      reg_read(REG_GAIN_Q);
      reg_read(REG_PHASE);
      reg_read(REG_CTRL);
      config_end();
      // the next chirp applies the set; stage another without applying it
      wait_chirps(2 * s + 2);
      cycles(40);
      config_begin(150);
      reg_read(REG_CTRL);
      reg_write(REG_DC_I, 32'(12'(sets[(s + 1) % 5][1])));
      reg_write(REG_PHASE, 32'(16'(sets[(s + 2) % 5][4])));
      config_end();
    end
    wait_chirps(11);
    next_chirp = -1;
    cycles(100);

    // CORR_APPLY whose last word moves at a sweep of distances before a chirp start
    for (int trial = 0; trial < 6; trial++) begin
      bit [31:0] w [$];
      int done_before;
      config_begin(150);
      reg_write(REG_DC_I, 32'(12'(100 * trial - 300)));
      reg_write(REG_GAIN_Q, 32'(16'(12000 + 1500 * trial)));
      reg_write(REG_PHASE, 32'(16'(-2000 + 900 * trial)));
      config_end();
      w.push_back(header(OP_REG_WRITE, 1, 8'h00, {8'h00, REG_CTRL}));
      w.push_back(32'h5);
      alternative_label[0] = $sformatf("trial %0d (last word %0d cycles before the chirp):", trial, 2 * trial + 1);
      done_before = tx_packets_done;
      send_floating(w);
      while (tx_packets_done == done_before)
        @(negedge clk);
      extra_chirp = cycle + 1 + 2 * trial;
      wait_cycle(extra_chirp + 1);
      fence();
      land_floating();
      cycles(60);
      extra_chirp = cycle + 2;
      cycles(80);
      if (alternatives.size() > 1)
        report_error($sformatf("trial %0d: the DAC did not decide when the correction was applied", trial));
    end
    alternative_label[0] = "outcome";
  endtask

  // response back-pressure and malformed packets
  task automatic run_backpressure();
    bit [63:0] scene [CHANNELS];
    bit [31:0] bad [$];
    int responses_before;
    stimulus = STIM_NOISE;
    invalid_permille = 50;
    power_up();

    for (int e = 0; e < 2; e++) begin
      scene[0] = entry(1, 0, 33, 1400, 'h00210, 'h00031);
      scene[1] = entry(e == 0, 0, 9, 1100, 'h00030, -'h00011);
      scene[2] = entry(0, 0, 0, 0, 0, 0);
      scene[3] = entry(1, 1, 0, 700 + 300 * e, 'h03000, 'h00005);
      scene[4] = entry(0, 0, 0, 0, 0, 0);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 0);
    reg_write(REG_CTRL, 32'h1);
    fence();
    chirp_period = 500;
    next_chirp = cycle + 30;

    // responses held for a long stretch: the request side must stall, nothing lost or reordered
    ready_permille = 0;
    ready_fell = 0;
    cycles(4);
    responses_before = rx_words;
    for (int k = 0; k < 12; k++) begin
      reg_read(REG_ID);
      reg_read(REG_FRAME_LAST);
      reg_read(8'(REG_DC_I + k % 5));
      table_read(k % CHANNELS, 8'(k % 2));
      reg_read(8'h12 + 8'(k));
    end
    cycles(900);
    if (rx_words != responses_before)
      report_error("response words moved while cfg_out_ready was low");
    if (!ready_fell)
      report_error("cfg_in_ready never fell while responses were held");
    else
      info("cfg_in_ready fell while responses were held");
    ready_permille = 200;
    tx_gap_permille = 300;
    wait_responses(20000);
    ready_permille = 1000;

    // malformed packets, each followed by a check that the stream is still framed
    next_chirp = -1;
    cycles(100);
    for (int k = 0; k < 13; k++) begin
      bad.delete();
      case (k)
        0: bad = '{32'h0300_0000, 32'h1100_0003, 32'h0000_00AA, 32'h2000_0003};
        1: bad = '{32'h5000_0000};
        2: begin
          bad.push_back(32'hFF00_0000);
          for (int w = 0; w < 15; w++)
            bad.push_back(w % 2 == 0 ? 32'h1100_0003 : 32'h0000_00AA);
        end
        3: bad = '{32'h1000_0003};
        4: bad = '{32'h1200_0003, 32'h0000_00AA, 32'h1100_0003};
        5: bad = '{32'h2100_0003, 32'h1100_0003};
        6: bad = '{32'h3000_0005};
        7: begin
          bad.push_back(32'h381F_0000);
          for (int w = 0; w < 8; w++)
            bad.push_back(w % 2 == 0 ? 32'h1100_0003 : 32'h0000_00AA);
        end
        8: bad = '{32'h3220_0001, 32'h1100_0003, 32'h0000_00AA};
        9: bad = '{32'h3481_0001, 32'h0000_0001, 32'h0000_0002, 32'h1100_0003, 32'h0000_00AA};
        10: bad = '{32'h4005_0001};
        11: bad = '{32'h4007_0000};
        12: bad = '{32'h4201_0001, 32'h1100_0003, 32'h0000_00AA};
        default: ;
      endcase
      send(bad);
      reg_read(REG_FRAME_LAST);
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'h100);
      reg_read(REG_STATUS);
      wait_responses();
    end

    // unused header and register bits, unmapped and read-only addresses
    bad = '{32'h11AB_FF03, 32'hFFFF_FF01};
    send(bad);
    reg_read(REG_FRAME_LAST);
    reg_write(REG_CTRL, 32'hFFFF_FFF9);
    reg_read(REG_CTRL);
    reg_write(REG_DC_I, 32'hFFFF_F7FF);
    reg_read(REG_DC_I);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_ENTRY_INDEX, 32'h77);
    reg_write(REG_CHANNEL_STATE, 32'hFFFF);
    reg_write(REG_BIST_STATUS, 32'hFF);
    reg_write(8'h07, 32'h1234_5678);
    reg_read(REG_ID);
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_BIST_STATUS);
    reg_read(8'h07);
    reg_read(8'h0D);
    reg_read(8'h12);
    reg_read(8'hFF);
    bad = '{32'h4008_0001};
    send(bad);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS);
    wait_responses();
    tx_gap_permille = 0;

    // Malformed packets with a body, queued whole behind held responses. The core clock takes
    // queued words in consecutive cycles, so each body's last word comes right after the one
    // before it; at the host's pace there is always an idle cycle before it. Each must still
    // set the packet error.
    for (int k = 0; k < 2; k++) begin
      ready_permille = 0;
      cycles(4);
      for (int r = 0; r < 6; r++)
        reg_read(REG_ID);
      bad = k == 0 ? '{32'h5300_0000, 32'h1100_0003, 32'h0000_00AA, 32'h2000_0003}
                   : '{32'h3101_0000, 32'h0000_0001};
      send(bad);
      cycles(400);
      if (tx_queue.size() != 0 || tx_presenting)
        report_error($sformatf("malformed packet %0d: request words still at the port while responses were held", k));
      ready_permille = 1000;
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'h100);
      reg_read(REG_STATUS);
      wait_responses();
    end

    next_chirp = cycle + 40;
    wait_chirps(chirp_count + 2);
    cycles(100);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_ENTRY_INDEX);
    config_end();
  endtask

  // Scan mode with scan_en low: the reset ports act on the logic directly, which
  // otherwise runs as in operation. Samples are held invalid while a port rises,
  // because the first sample taken is then earlier than the bench's window.
  task automatic run_scan_reset();
    bit [63:0] scene [CHANNELS];
    stimulus = STIM_NOISE;
    invalid_permille = 1000;
    scan_mode = 1'b1;
    power_up();

    for (int e = 0; e < 2; e++) begin
      scene[0] = entry(1, 0, 14, 1600, 'h00300, 'h00021 * (e + 1));
      scene[1] = entry(1, 0, 70, 1200, -'h00200, 'h00013);
      scene[2] = entry(e == 0, 0, 3, 1900, 'h01000, -'h00020);
      scene[3] = entry(1, 1, 0, 1000, 'h04000, 'h00005);
      scene[4] = entry(1, 0, 130, 1400, 'h00050, -'h00003);
      load_scene(8'(e), scene);
    end
    reg_write(REG_FRAME_LAST, 1);
    reg_write(REG_CTRL, 32'h1);
    fence();
    invalid_permille = 20;
    chirp_period = 250;
    next_chirp = cycle + 30;
    wait_chirps(3);
    cycles(150);
    config_begin();
    reg_read(REG_CHANNEL_STATE);
    reg_read(REG_ENTRY_INDEX);
    config_end();

    // core reset in mid-echo: the DAC reads zero from the first edge after the fall
    next_chirp = -1;
    @(posedge clk);
    #(2.9);
    rst_n = 1'b0;
    cycles(6);
    invalid_permille = 1000;
    cycles(6);
    #(1.4);
    rst_n = 1'b1;
    cycles(10);
    invalid_permille = 20;
    cycles(30);
    config_begin();
    reg_read(REG_CTRL);
    reg_read(REG_ENTRY_INDEX);
    reg_read(REG_CHANNEL_STATE);
    reg_write(REG_FRAME_LAST, 1);
    reg_write(REG_CTRL, 32'h1);
    config_end();
    chirp_period = 250;
    next_chirp = cycle + 30;
    wait_chirps(chirp_count + 2);
    next_chirp = -1;
    cycles(150);

    // Configuration reset with reads streaming: the words presented at the second
    // and third edges after the fall must not move. Words queued after that wait
    // for the rise.
    for (int k = 0; k < 40; k++)
      reg_read(k % 2 ? REG_FRAME_LAST : REG_CTRL);
    cycles(30);
    fork
      cfg_reset_pulse(16.667 - 4.0, 8);
    join_none
    wait (cfg_rst_n === 1'b0);
    repeat (2) @(negedge cfg_clk);
    tx_flush_request = 1;
    @(negedge cfg_clk);
    reg_read(REG_CTRL);
    reg_read(REG_FRAME_LAST);
    reg_read(REG_CHANNEL_STATE);
    wait (cfg_rst_n === 1'b1);
    wait_responses();
    expect_no_handshakes("configuration reset in scan mode");
  endtask

  // Memory faults: one stuck cell at a time, each in a different SRAM, then a clean run. The
  // status must name exactly the faulty memory, and the next start must clear it.
  typedef struct {
    string name;
    bit in_table;
    int channel;
    int address;
    int bit_index;
    bit value;
  } memory_fault_t;

  memory_fault_t faults [$];

  function automatic void add_fault(bit in_table, int channel, int address, int bit_index, bit value);
    memory_fault_t fault;
    fault.name = $sformatf("%s%0d", in_table ? "table" : "delay", channel);
    fault.in_table = in_table;
    fault.channel = channel;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    faults.push_back(fault);
  endfunction

  function automatic string fault_text(memory_fault_t fault);
    string memory;
    if (fault.in_table)
      memory = "table";
    else
      memory = "delay line";
    return $sformatf("%s %0d, word %0d bit %0d stuck at %0d", memory, fault.channel, fault.address,
                     fault.bit_index, fault.value);
  endfunction

  // both ends of the address and data ranges, the unused top bits of the delay words, both values
  function automatic void list_faults();
    faults.delete();
    add_fault(0, 0, 0, 0, 1'b1);
    add_fault(0, 1, 511, 31, 1'b0);
    add_fault(0, 2, 200, 30, 1'b1);
    add_fault(0, 3, 77, 15, 1'b0);
    add_fault(0, 4, 300, 29, 1'b1);
    add_fault(1, 0, 255, 63, 1'b0);
    add_fault(1, 1, 0, 0, 1'b1);
    add_fault(1, 2, 128, 32, 1'b0);
    add_fault(1, 3, 31, 47, 1'b1);
    add_fault(1, 4, 254, 7, 1'b0);
  endfunction

  function automatic bit find_fault(string name, output memory_fault_t fault);
    foreach (faults[f])
      if (faults[f].name == name) begin
        fault = faults[f];
        return 1;
      end
    return 0;
  endfunction

  task automatic plant_fault(memory_fault_t fault);
    int models;
    models = fault.in_table ? drfm_fault_pkg::table_models[fault.channel]
                            : drfm_fault_pkg::delay_models[fault.channel];
    if (models != 1)
      report_error($sformatf("%0d SRAM models found for %s, expected one", models, fault.name));
    drfm_fault_pkg::in_table = fault.in_table;
    drfm_fault_pkg::channel = fault.channel;
    drfm_fault_pkg::address = fault.address;
    drfm_fault_pkg::bit_index = fault.bit_index;
    drfm_fault_pkg::value = fault.value;
    drfm_fault_pkg::writes = 0;
    drfm_fault_pkg::active = 1'b1;
  endtask

  // BIST leaves zeros, so the cell is cleared before it is let go
  task automatic release_fault();
    if (!drfm_fault_pkg::active)
      return;
    drfm_fault_pkg::value = 1'b0;
    cycles(2);
    drfm_fault_pkg::active = 1'b0;
  endtask

  task automatic bist_round(string label, bit [7:0] delay_failing, bit [7:0] table_failing,
                            output bit [31:0] status);
    longint started;
    bit [31:0] expected_status;
    started = cycle;
    send_bist_start();
    fence();
    status = 32'h1;
    cycles(6000);
    while (status[0] && cycle < started + 14000) begin
      read_value(REG_BIST_STATUS, status);
      if (status[0])
        cycles(250);
    end
    if (status[0] || !status[1]) begin
      report_error($sformatf("%s: BIST not done after %0d cycles (BIST_STATUS %08h)", label, cycle - started,
                             status));
      return;
    end
    model_bist_finish();
    expected_status = {8'h00, table_failing, delay_failing, 5'b0, |{delay_failing, table_failing}, 1'b1, 1'b0};
    if (status != expected_status)
      report_error($sformatf("%s: BIST_STATUS %08h, expected %08h", label, status, expected_status));
    else
      info($sformatf("%s: BIST_STATUS %08h as expected, done within %0d cycles of the start", label, status,
                     cycle - started));
  endtask

  task automatic run_bist_fault();
    string selected;
    string planted_name;
    memory_fault_t expected_faults [$];
    memory_fault_t fault;
    memory_fault_t planted;
    bit plant;
    bit [31:0] status;
    bit [31:0] again;
    stimulus = STIM_NOISE;
    power_up();

    // +fault=MEMORY runs one memory (delay0 to delay4, table0 to table4), all by default
    list_faults();
    if (!$value$plusargs("fault=%s", selected))
      selected = "all";
    if (selected == "all")
      expected_faults = faults;
    else if (find_fault(selected, fault))
      expected_faults.push_back(fault);
    else
      report_error($sformatf("+fault=%s names no memory", selected));

    // bad input for the run itself: +plant=none, or +plant=MEMORY to plant elsewhere than expected
    if (!$value$plusargs("plant=%s", planted_name))
      planted_name = "";

    foreach (expected_faults[f]) begin
      fault = expected_faults[f];
      plant = 1;
      planted = fault;
      if (planted_name != "")
        plant = find_fault(planted_name, planted);
      if (!plant)
        info($sformatf("bad input: no fault planted, %s expected to fail", fault.name));
      else if (planted.name != fault.name)
        info($sformatf("bad input: fault in %s, %s expected to fail", fault_text(planted), fault.name));
      else
        info($sformatf("fault in %s", fault_text(fault)));
      if (plant)
        plant_fault(planted);
      bist_round(fault.name, fault.in_table ? 8'h00 : 8'(1 << fault.channel),
                 fault.in_table ? 8'(1 << fault.channel) : 8'h00, status);
      if (plant && drfm_fault_pkg::writes == 0)
        report_error($sformatf("%s: the stuck cell was never written", planted.name));
      release_fault();

      // the result stays until the next start
      cycles(200);
      read_value(REG_BIST_STATUS, again);
      if (again != status)
        report_error($sformatf("%s: BIST_STATUS changed from %08h to %08h without a start", fault.name,
                               status, again));
    end

    // clean run: every fail bit clears
    bist_round("no fault", 8'h00, 8'h00, status);
    config_begin();
    reg_read(REG_BIST_STATUS);
    reg_read(REG_CTRL);
    reg_read(REG_CHANNEL_STATE);
    config_end();
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": begin watchdog_us = 150.0; run_workload(); end
      "virus": begin watchdog_us = 100.0; run_virus(); end
      "latency": begin watchdog_us = 60.0; run_latency(); end
      "modes": begin watchdog_us = 150.0; run_modes(); end
      "tables": begin watchdog_us = 150.0; run_tables(); end
      "bist": begin watchdog_us = 200.0; run_bist(); end
      "core_reset": begin watchdog_us = 100.0; run_core_reset(); end
      "cfg_reset": begin watchdog_us = 100.0; run_cfg_reset(); end
      "correction": begin watchdog_us = 100.0; run_correction(); end
      "backpressure": begin watchdog_us = 150.0; run_backpressure(); end
      "scan_reset": begin watchdog_us = 60.0; run_scan_reset(); end
      "bist_fault": begin watchdog_us = 1500.0; run_bist_fault(); end
      default: begin
        $display("ERROR: unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  endtask


  // ---------------------------------------------------------------------------
  // run selection and end

  task automatic finish_run();
    wait_responses();
    cycles(LATENCY + 24);
    if (alternatives.size() > 1)
      info($sformatf("%0d outcomes still open at the end; each matched every DAC word", alternatives.size()));
    info($sformatf("%0d DAC words checked (%0d non-zero), %0d chirp starts, %0d commits, %0d response words",
                   checked_words, nonzero_words, chirp_count, alternatives[0].commits, rx_words));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_seen = 1'b0;
    rst_cfg_seen = 1'b0;
    cfg_rst_cfg_seen = 1'b0;
    adc_i = '0;
    adc_q = '0;
    adc_valid = 1'b0;
    adc_chirp = 1'b0;
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    cfg_edge = 0;
    error_count = 0;
    shown_errors = 0;
    check_enable = 0;
    checked_words = 0;
    nonzero_words = 0;
    ghost = null;
    ghost_data_until = -1;
    ghost_valid_until = -1;
    ghost_release_at = -1;
    main_release_at = -1;
    next_ghost = null;
    next_ghost_from = -1;
    next_ghost_release_at = -1;
    rst_fell = 0;
    data_switched = 0;
    valid_switched = 0;
    measure_from = -1;
    measure_to = -1;
    measured_words = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    impulse_cycle = -1;
    impulse_seen_cycle = -1;
    impulse_i = 0;
    impulse_q = 0;
    stimulus = STIM_ZERO;
    invalid_permille = 0;
    garbage_when_invalid = 0;
    false_chirp_permille = 0;
    next_chirp = -1;
    extra_chirp = -1;
    chirp_period = 0;
    chirp_limit = 0;
    chirp_count = 0;
    last_chirp = 0;
    tone_phase_1 = 0.0;
    tone_phase_2 = 0.0;
    sweep_phase = 0.0;
    config_window = 0;
    config_window_opened = 0;
    tx_presenting = 0;
    tx_words_moved = 0;
    tx_word_limit = -1;
    tx_packets_done = 0;
    tx_last_word_cycle = 0;
    tx_gap_permille = 0;
    tx_flush_request = 0;
    rx_words = 0;
    ready_permille = 1000;
    rx_enable = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    handshakes_in_reset = 0;
    dropped_expectations = 0;
    ready_fell = 0;
    sample_valid = 0;
    sample_chirp = 0;
    sample_i = '0;
    sample_q = '0;
    begin
      drfm_model first;
      dac_word_t idle;
      first = new();
      idle.valid = 1'b0;
      idle.i = 16'h0;
      idle.q = 16'h0;
      alternatives.push_back(first);
      expected.push_back(idle);
    end
    alternative_label.push_back("outcome");

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    // split the period on whole picoseconds so that it adds up exactly
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    // each run meets cfg_clk at its own phase
    cfg_phase_ns = 0.7;
    for (int c = 0; c < test_name.len(); c++)
      cfg_phase_ns = cfg_phase_ns + 0.37 * real'(test_name[c] % 23);
    while (cfg_phase_ns > 16.0)
      cfg_phase_ns = cfg_phase_ns - 16.0;
    cfg_period_ns = 16.667;
    watchdog_us = 200.0;
    prng_state = 32'h2545_F491;
    host_prng_state = 32'h9E37_79B9;
    run_selected();
  end

  initial begin
    #1;
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog expired after %0.1f us in run %s (%0d errors, %0d words checked)", watchdog_us, test_name, error_count, checked_words);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (cfg_edge >= 4);
    rx_enable = 1;
  end

endmodule
