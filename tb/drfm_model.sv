// Chemnitz-DRFM reference model: sample path per slot and configuration packets
package drfm_model_pkg;

  localparam int CHANNELS = 5;
  localparam int LATENCY = 16;
  localparam int DELAY_WORDS = 512;
  localparam int TABLE_ENTRIES = 256;
  localparam int SINE_POINTS = 1024;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_FRAME_LAST = 8'h03;
  localparam bit [7:0] REG_ENTRY_INDEX = 8'h04;
  localparam bit [7:0] REG_CHANNEL_STATE = 8'h05;
  localparam bit [7:0] REG_DC_I = 8'h08;
  localparam bit [7:0] REG_DC_Q = 8'h09;
  localparam bit [7:0] REG_GAIN_I = 8'h0A;
  localparam bit [7:0] REG_GAIN_Q = 8'h0B;
  localparam bit [7:0] REG_PHASE = 8'h0C;
  localparam bit [7:0] REG_BIST_CTRL = 8'h10;
  localparam bit [7:0] REG_BIST_STATUS = 8'h11;

  // opcodes
  localparam bit [3:0] OP_REG_WRITE = 4'd1;
  localparam bit [3:0] OP_REG_READ = 4'd2;
  localparam bit [3:0] OP_TABLE_LOAD = 4'd3;
  localparam bit [3:0] OP_TABLE_READ = 4'd4;

  localparam bit [31:0] ID_VALUE = 32'h4452_0100 | CHANNELS;

  typedef struct {
    bit valid;
    bit [15:0] i;
    bit [15:0] q;
  } dac_word_t;

  // one expected response word; a value that may legally take one of two
  // forms carries the second in alternative
  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
    bit [31:0] alternative;
    bit has_alternative;
  } response_t;

  int sine_table [SINE_POINTS];
  bit sine_built = 0;

  function automatic void build_sine_table();
    real pi;
    real v;
    pi = 3.14159265358979323846;
    for (int k = 0; k < SINE_POINTS; k++) begin
      v = 16383.0 * $sin(2.0 * pi * (real'(k) + 0.5) / real'(SINE_POINTS));
      sine_table[k] = (v >= 0.0) ? $rtoi(v + 0.5) : -$rtoi(-v + 0.5);
    end
    sine_built = 1;
  endfunction

  function automatic longint rnd(longint v, int s);
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint v, int n);
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (v > high)
      return high;
    if (v < low)
      return low;
    return v;
  endfunction

  function automatic longint sign_extend(longint v, int n);
    longint field;
    field = v & ((longint'(1) <<< n) - 1);
    if (field[n-1])
      field = field - (longint'(1) <<< n);
    return field;
  endfunction

  // scenario entry fields
  function automatic bit [63:0] make_entry(bit on, bit offset_mode, int coarse_delay, int gain,
                                           int offset_increment, int doppler_increment);
    bit [63:0] e;
    e = '0;
    e[8:0] = coarse_delay[8:0];
    e[9] = on;
    e[10] = offset_mode;
    e[23:12] = gain[11:0];
    e[43:24] = offset_increment[19:0];
    e[63:44] = doppler_increment[19:0];
    return e;
  endfunction

  function automatic int popcount8(bit [7:0] v);
    int n;
    n = 0;
    for (int b = 0; b < 8; b++)
      n += v[b];
    return n;
  endfunction

  class drfm_model;

    // registers
    bit run;
    bit restart_pending;
    bit apply_pending;
    bit [CHANNELS-1:0] flag_error;
    bit packet_error;
    bit [7:0] frame_last;
    bit [11:0] staged_dc_i;
    bit [11:0] staged_dc_q;
    bit [15:0] staged_gain_i;
    bit [15:0] staged_gain_q;
    bit [15:0] staged_phase;
    bit bist_busy;
    bit bist_done;

    // scenario tables; power-up contents are unknown
    bit [63:0] table_entry [CHANNELS][TABLE_ENTRIES];
    bit table_known [CHANNELS][TABLE_ENTRIES];

    // active input correction
    longint dc_i;
    longint dc_q;
    longint gain_i;
    longint gain_q;
    longint phase;

    // delay line contents by slot
    bit [31:0] history [DELAY_WORDS];
    longint slot;
    bit in_reset;

    // channel state as committed
    bit [7:0] entry_index;
    bit on [CHANNELS];
    int delay [CHANNELS];
    bit offset_mode [CHANNELS];
    longint channel_gain [CHANNELS];
    bit [19:0] offset_increment [CHANNELS];
    bit [19:0] doppler_increment [CHANNELS];
    bit [19:0] offset_phase [CHANNELS];
    bit [19:0] doppler_phase [CHANNELS];
    int mute_left [CHANNELS];
    longint flag_check_slot [CHANNELS];

    // results waiting for the DAC, by cycle modulo the latency
    dac_word_t pipeline [LATENCY];

    // packets held behind a table access while BIST runs
    bit [31:0] deferred [$];

    // a packet whose execution may fall on either side of a chirp start
    bit [31:0] floating [$];

    // outputs of the configuration side
    response_t responses [$];
    string errors [$];
    int commits;

    function new();
      if (!sine_built)
        build_sine_table();
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          table_entry[ch][e] = '0;
          table_known[ch][e] = 0;
        end
      for (int w = 0; w < DELAY_WORDS; w++)
        history[w] = '0;
      slot = 0;
      commits = 0;
      core_reset();
    endfunction

    function drfm_model copy();
      drfm_model c;
      c = new this;
      return c;
    endfunction

    // core reset: every clk register to its reset value, SRAMs kept
    function void core_reset();
      run = 0;
      restart_pending = 0;
      apply_pending = 0;
      flag_error = '0;
      packet_error = 0;
      frame_last = 8'd255;
      staged_dc_i = '0;
      staged_dc_q = '0;
      staged_gain_i = 16'h4000;
      staged_gain_q = 16'h4000;
      staged_phase = '0;
      bist_busy = 0;
      bist_done = 0;
      dc_i = 0;
      dc_q = 0;
      gain_i = 16384;
      gain_q = 16384;
      phase = 0;
      entry_index = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        on[ch] = 0;
        delay[ch] = 0;
        offset_mode[ch] = 0;
        channel_gain[ch] = 0;
        offset_increment[ch] = '0;
        doppler_increment[ch] = '0;
        offset_phase[ch] = '0;
        doppler_phase[ch] = '0;
        mute_left[ch] = 0;
        flag_check_slot[ch] = -1;
      end
      for (int p = 0; p < LATENCY; p++)
        pipeline[p] = '{valid: 1'b0, i: 16'h0, q: 16'h0};
      deferred.delete();
      floating.delete();
      in_reset = 1;
    endfunction

    function void core_release();
      in_reset = 0;
    endfunction

    // one cycle: take the sample that stands at adc_* and return the DAC word of this cycle
    function dac_word_t step(bit valid, bit chirp_port, bit [11:0] adc_i, bit [11:0] adc_q);
      dac_word_t result;
      dac_word_t next;
      bit chirp;
      longint a_i;
      longint a_q;
      longint x_i;
      longint x_q;
      longint i14;
      longint q14;
      bit [31:0] word;
      longint sum_i;
      longint sum_q;

      result = pipeline[slot % LATENCY];
      chirp = valid & chirp_port;

      if (in_reset) begin
        history[slot % DELAY_WORDS] = '0;
        pipeline[slot % LATENCY] = '{valid: 1'b0, i: 16'h0, q: 16'h0};
        slot++;
        return result;
      end

      // correction set switch
      if (chirp && apply_pending) begin
        dc_i = sign_extend(staged_dc_i, 12);
        dc_q = sign_extend(staged_dc_q, 12);
        gain_i = sign_extend(staged_gain_i, 16);
        gain_q = sign_extend(staged_gain_q, 16);
        phase = sign_extend(staged_phase, 16);
        apply_pending = 0;
      end

      // input stage
      a_i = valid ? sign_extend(adc_i, 12) : 0;
      a_q = valid ? sign_extend(adc_q, 12) : 0;
      x_i = a_i - dc_i;
      x_q = a_q - dc_q;
      i14 = sat(rnd(gain_i * x_i, 12), 14);
      q14 = sat(rnd(gain_q * x_q + phase * x_i, 12), 14);
      word = '0;
      if (valid) begin
        word[13:0] = i14[13:0];
        word[27:14] = q14[13:0];
        word[28] = 1'b1;
        word[29] = chirp;
      end
      history[slot % DELAY_WORDS] = word;

      // Doppler phase steps by the increment in force in the previous slot
      for (int ch = 0; ch < CHANNELS; ch++)
        doppler_phase[ch] = doppler_phase[ch] + doppler_increment[ch];

      if (chirp && !bist_busy)
        commit();

      // channels and output sum
      sum_i = 0;
      sum_q = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        bit [31:0] read;
        bit [19:0] phase_sum;
        int k;
        longint sine;
        longint cosine;
        longint e_i;
        longint e_q;
        longint m_i;
        longint m_q;
        longint g_i;
        longint g_q;

        read = history[(slot - delay[ch] + DELAY_WORDS) % DELAY_WORDS];
        e_i = sign_extend(read[13:0], 14);
        e_q = sign_extend(read[27:14], 14);
        phase_sum = offset_phase[ch] + doppler_phase[ch];
        k = int'(phase_sum[19:10]);
        sine = sine_table[k];
        cosine = sine_table[(k + 256) % SINE_POINTS];
        m_i = rnd(e_i * cosine - e_q * sine, 13);
        m_q = rnd(e_i * sine + e_q * cosine, 13);
        g_i = sat(rnd(m_i * channel_gain[ch], 11), 16);
        g_q = sat(rnd(m_q * channel_gain[ch], 11), 16);

        if (on[ch] && flag_check_slot[ch] == slot) begin
          if (!read[29])
            flag_error[ch] = 1'b1;
          flag_check_slot[ch] = -1;
        end

        if (on[ch] && mute_left[ch] == 0) begin
          sum_i += g_i;
          sum_q += g_q;
        end

        if (mute_left[ch] > 0)
          mute_left[ch]--;
        offset_phase[ch] = offset_phase[ch] + offset_increment[ch];
      end

      next.valid = valid;
      next.i = 16'(sat(sum_i, 16));
      next.q = 16'(sat(sum_q, 16));
      pipeline[slot % LATENCY] = next;
      slot++;
      return result;
    endfunction

    function void commit();
      bit [7:0] used;
      used = restart_pending ? 8'd0 : entry_index;
      restart_pending = 0;
      commits++;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        bit [63:0] e;
        bit new_on;
        bit new_mode;
        int coarse;
        int new_delay;
        if (!table_known[ch][used])
          errors.push_back($sformatf("commit at slot %0d reads entry %0d of channel %0d, which the bench never loaded",
                                     slot, used, ch));
        e = table_entry[ch][used];
        new_on = e[9] & run;
        new_mode = e[10];
        coarse = int'(e[8:0]);
        new_delay = new_mode ? 0 : ((coarse == 511) ? 510 : coarse);

        // mute and flag check, cancelled by a commit that leaves the channel off
        if (!new_on) begin
          mute_left[ch] = 0;
          flag_check_slot[ch] = -1;
        end else if (!on[ch] || new_delay != delay[ch] || new_mode != offset_mode[ch]) begin
          mute_left[ch] = new_delay;
          flag_check_slot[ch] = slot + new_delay;
        end

        on[ch] = new_on;
        delay[ch] = new_delay;
        offset_mode[ch] = new_mode;
        channel_gain[ch] = longint'(e[23:12]);

        // with RUN clear both increments are loaded as zero
        offset_increment[ch] = run ? e[43:24] : '0;
        doppler_increment[ch] = run ? e[63:44] : '0;
        offset_phase[ch] = '0;
      end
      entry_index = (used == frame_last) ? 8'd0 : used + 8'd1;
    endfunction

    // configuration side

    function void respond(bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
      response_t r;
      r.value = value;
      r.mask = mask;
      r.alternative = value;
      r.has_alternative = 0;
      responses.push_back(r);
    endfunction

    function bit [31:0] channel_state();
      bit [31:0] v;
      v = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        v[ch] = on[ch];
        v[8 + ch] = (mute_left[ch] > 0);
      end
      return v;
    endfunction

    function void read_register(bit [7:0] address);
      bit [31:0] v;
      bit [31:0] mask;
      v = '0;
      mask = 32'hFFFF_FFFF;
      case (address)
        REG_ID: v = ID_VALUE;
        REG_CTRL: v = {29'b0, apply_pending, restart_pending, run};
        REG_STATUS: v = {23'b0, packet_error, 3'b0, flag_error};
        REG_FRAME_LAST: v = {24'b0, frame_last};
        REG_CHANNEL_STATE: v = channel_state();
        REG_DC_I: v = {20'b0, staged_dc_i};
        REG_DC_Q: v = {20'b0, staged_dc_q};
        REG_GAIN_I: v = {16'b0, staged_gain_i};
        REG_GAIN_Q: v = {16'b0, staged_gain_q};
        REG_PHASE: v = {16'b0, staged_phase};
        REG_BIST_STATUS: v = {8'b0, 8'b0, 8'b0, 5'b0, 1'b0, bist_done, bist_busy};
        default: v = '0;
      endcase
      if (address == REG_ENTRY_INDEX) begin
        response_t r;
        r.value = {24'b0, entry_index};
        r.mask = 32'hFFFF_FFFF;
        // with a restart pending the next commit uses entry 0
        r.alternative = '0;
        r.has_alternative = restart_pending;
        responses.push_back(r);
      end else begin
        respond(v, mask);
      end
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] v);
      case (address)
        REG_CTRL: begin
          run = v[0];
          if (v[1])
            restart_pending = 1;
          if (v[2])
            apply_pending = 1;
        end
        REG_STATUS: begin
          flag_error = flag_error & ~v[CHANNELS-1:0];
          if (v[8])
            packet_error = 0;
        end
        REG_FRAME_LAST: frame_last = v[7:0];
        REG_DC_I: staged_dc_i = v[11:0];
        REG_DC_Q: staged_dc_q = v[11:0];
        REG_GAIN_I: staged_gain_i = v[15:0];
        REG_GAIN_Q: staged_gain_q = v[15:0];
        REG_PHASE: staged_phase = v[15:0];
        REG_BIST_CTRL: if (v[0] && !bist_busy) bist_start();
        default: ;
      endcase
    endfunction

    // The start silences results already in the pipeline too. The ports do not
    // fix the cycle in which the DUT carries it out, so the bench accepts one
    // switch to zero within a window after the packet.
    function void bist_start();
      bist_busy = 1;
      bist_done = 0;
      run = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        on[ch] = 0;
        mute_left[ch] = 0;
        flag_check_slot[ch] = -1;
      end
      for (int p = 0; p < LATENCY; p++) begin
        pipeline[p].i = 16'h0;
        pipeline[p].q = 16'h0;
      end
    endfunction

    // end of the march: every memory holds zeros, waiting packets go ahead
    function void bist_finish();
      bit [31:0] waiting [$];
      bist_busy = 0;
      bist_done = 1;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          table_entry[ch][e] = '0;
          table_known[ch][e] = 1;
        end
      waiting = deferred;
      deferred.delete();
      while (waiting.size() > 0) begin
        bit [31:0] words [$];
        int length;
        length = int'(waiting[0][27:24]);
        for (int w = 0; w <= length && waiting.size() > 0; w++)
          words.push_back(waiting.pop_front());
        packet(words);
      end
    endfunction

    // carry out one whole packet
    function void packet(bit [31:0] words [$]);
      bit [31:0] header;
      bit [3:0] opcode;
      int length;
      bit [7:0] field_a;
      bit [15:0] field_b;
      bit is_table;

      header = words[0];
      opcode = header[31:28];
      length = int'(header[27:24]);
      field_a = header[23:16];
      field_b = header[15:0];
      is_table = (opcode == OP_TABLE_LOAD || opcode == OP_TABLE_READ);

      if (bist_busy && (is_table || deferred.size() > 0)) begin
        foreach (words[w])
          deferred.push_back(words[w]);
        return;
      end

      case (opcode)
        OP_REG_WRITE: begin
          if (length != 1)
            packet_error = 1;
          else
            write_register(field_b[7:0], words[1]);
        end
        OP_REG_READ: begin
          if (length != 0)
            packet_error = 1;
          else begin
            respond({OP_REG_READ, 4'd1, field_a, field_b});
            read_register(field_b[7:0]);
          end
        end
        OP_TABLE_LOAD: begin
          if (field_a == 0 || (field_a >> CHANNELS) != 0 || length != 2 * popcount8(field_a))
            packet_error = 1;
          else begin
            int w;
            w = 1;
            for (int ch = 0; ch < CHANNELS; ch++)
              if (field_a[ch]) begin
                table_entry[ch][field_b[7:0]] = {words[w + 1], words[w]};
                table_known[ch][field_b[7:0]] = 1;
                w += 2;
              end
          end
        end
        OP_TABLE_READ: begin
          if (length != 0 || int'(field_a[2:0]) >= CHANNELS)
            packet_error = 1;
          else begin
            int ch;
            ch = int'(field_a[2:0]);
            if (!table_known[ch][field_b[7:0]])
              errors.push_back($sformatf("table read of entry %0d of channel %0d, which the bench never loaded",
                                         field_b[7:0], ch));
            respond({OP_TABLE_READ, 4'd2, field_a, field_b});
            respond(table_entry[ch][field_b[7:0]][31:0]);
            respond(table_entry[ch][field_b[7:0]][63:32]);
          end
        end
        default: packet_error = 1;
      endcase
    endfunction

    // a floating packet is carried out either before a chirp start or after it
    function bit floating_pending();
      return floating.size() > 0;
    endfunction

    function void land_floating();
      bit [31:0] words [$];
      words = floating;
      floating.delete();
      if (words.size() > 0)
        packet(words);
    endfunction

  endclass

endpackage
