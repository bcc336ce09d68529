// Unit bench for drfm_config alone, built with Verilator (--binary --timing, top drfm_config_tb)
`timescale 1ns/1ps

module drfm_config_tb;

  localparam int CHANNELS = 5;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;

  logic core_reset;
  logic run;
  logic [7:0] frame_last;
  logic frame_restart;
  logic corr_apply;
  logic bist_start;
  logic [11:0] dc_i;
  logic [11:0] dc_q;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] phase;

  logic frame_restart_pending = 1'b0;
  logic corr_apply_pending = 1'b0;
  logic [CHANNELS-1:0] flag_error = '0;
  logic [CHANNELS-1:0] channel_on = 5'b10110;
  logic [CHANNELS-1:0] channel_muted = 5'b00100;
  logic [7:0] entry_index = 8'h2A;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic [CHANNELS-1:0] bist_fail_delay = '0;
  logic [CHANNELS-1:0] bist_fail_table = '0;

  logic table_request;
  logic table_write;
  logic [CHANNELS-1:0] table_mask;
  logic [7:0] table_index;
  logic [64*CHANNELS-1:0] table_write_data;
  logic table_grant = 1'b0;
  logic [63:0] table_read_data = '0;
  logic table_read_valid = 1'b0;

  drfm_config #(.CHANNELS(CHANNELS)) dut (.*);

  // clocks, asynchronous by a small period offset
  always #4.1665 clk = !clk;
  initial begin
    #3.1;
    forever #8.3337 cfg_clk = !cfg_clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // host side
  logic [31:0] send_queue[$];
  logic [31:0] receive_queue[$];
  int handshakes = 0;
  bit ready_random = 1'b0;
  bit ready_hold_low = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_in_valid && cfg_in_ready) begin
      handshakes++;
      void'(send_queue.pop_front());
    end
    if (send_queue.size() != 0) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= send_queue[0];
    end else begin
      cfg_in_valid <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_out_valid && cfg_out_ready) begin
      receive_queue.push_back(cfg_out_data);
    end
    if (ready_hold_low) begin
      cfg_out_ready <= 1'b0;
    end else if (ready_random) begin
      cfg_out_ready <= 1'($urandom_range(0, 1));
    end else begin
      cfg_out_ready <= 1'b1;
    end
  end

  // reset window check: no handshake and no response from the third cfg_clk
  // edge after a port falls until four edges after both ports are high
  int edges_after_fall = 0;
  int edges_after_rise = 0;
  bit window = 1'b0;
  int late_handshakes = 0;
  int window_handshakes = 0;

  always @(negedge rst_n or negedge cfg_rst_n) begin
    window = 1'b1;
    edges_after_fall = 0;
    edges_after_rise = 0;
  end

  always @(posedge cfg_clk) begin
    if (window) begin
      edges_after_fall++;
      if (rst_n && cfg_rst_n) begin
        edges_after_rise++;
      end else begin
        edges_after_rise = 0;
      end
      if (cfg_in_valid && cfg_in_ready) begin
        if (edges_after_fall >= 3) begin
          late_handshakes++;
          fail($sformatf("word taken %0d edges after a reset fell", edges_after_fall));
        end else begin
          window_handshakes++;
        end
      end
      if (cfg_out_valid && edges_after_fall >= 3) begin
        fail("response valid during reset");
      end
      if (edges_after_rise > 4) begin
        window = 1'b0;
      end
    end
  end

  // core model: tables, grants, BIST
  logic [63:0] table_memory [CHANNELS][256];
  int table_writes = 0;
  int table_reads = 0;
  logic [1:0] read_pipe = '0;
  logic [63:0] read_pipe_data;
  int bist_count = 0;
  int start_pulses = 0;
  int restart_count = 0;

  // frame restart stays pending for a while, as if waiting for a chirp
  always @(posedge clk) begin
    if (core_reset) begin
      frame_restart_pending <= 1'b0;
      restart_count = 0;
    end else if (frame_restart) begin
      frame_restart_pending <= 1'b1;
      restart_count = 100;
    end else if (restart_count > 0) begin
      restart_count--;
      if (restart_count == 0) begin
        frame_restart_pending <= 1'b0;
      end
    end
  end

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 256; index++) begin
        table_memory[channel][index] = {8'(channel), 8'(index), 48'h0123_4567_89AB};
      end
    end
  end

  always @(posedge clk) begin
    table_read_valid <= read_pipe[1];
    table_read_data <= read_pipe_data;
    read_pipe[1] <= read_pipe[0];
    read_pipe[0] <= 1'b0;
    if (core_reset) begin
      table_grant <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_count = 0;
    end else begin
      if (table_request && table_grant) begin
        if (table_write) begin
          table_writes++;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (table_mask[channel]) begin
              table_memory[channel][table_index] = table_write_data[64*channel+:64];
            end
          end
        end else begin
          table_reads++;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (table_mask[channel]) begin
              read_pipe_data <= table_memory[channel][table_index];
            end
          end
          read_pipe[0] <= 1'b1;
        end
      end
      table_grant <= table_request && !table_grant && !bist_busy && $urandom_range(0, 2) != 0;
      if (bist_start) begin
        start_pulses++;
        if (bist_busy) begin
          fail("bist_start while busy");
        end
        if (run) begin
          fail("RUN still set at bist_start");
        end
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_count = 40;
      end else if (bist_busy) begin
        bist_count--;
        if (bist_count == 0) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end
      end
    end
  end

  // log of register writes as the parser carries them out
  logic [39:0] write_log[$];

  always @(posedge clk) begin
    if (dut.register_write) begin
      write_log.push_back({dut.register_write_address, dut.register_write_data});
    end
  end

  // packet building
  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] length, input logic [7:0] field_a, input logic [15:0] field_b);
    return {opcode, length, field_a, field_b};
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    send_queue.push_back(header(4'd1, 4'd1, 8'd0, {8'd0, address}));
    send_queue.push_back(value);
  endtask

  task automatic register_read(input logic [7:0] address);
    send_queue.push_back(header(4'd2, 4'd0, 8'd0, {8'd0, address}));
  endtask

  task automatic wait_sent();
    int guard = 0;
    while (send_queue.size() != 0 && guard < 20000) begin
      @(posedge cfg_clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("sender stuck");
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic expect_words(input logic [31:0] expected[$]);
    int guard = 0;
    while (receive_queue.size() < expected.size() && guard < 4000) begin
      @(posedge cfg_clk);
      guard++;
    end
    if (receive_queue.size() < expected.size()) begin
      fail($sformatf("got %0d response words, expected %0d", receive_queue.size(), expected.size()));
    end
    foreach (expected[position]) begin
      if (receive_queue.size() == 0) begin
        break;
      end
      if (receive_queue[0] !== expected[position]) begin
        fail($sformatf("response word %0d is %h, expected %h", position, receive_queue[0], expected[position]));
      end
      void'(receive_queue.pop_front());
    end
  endtask

  task automatic read_and_check(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] expected[$];
    register_read(address);
    expected.push_back(header(4'd2, 4'd1, 8'd0, {8'd0, address}));
    expected.push_back(value);
    expect_words(expected);
  endtask

  task automatic expect_silence(input int cycles);
    settle(cycles);
    if (receive_queue.size() != 0) begin
      fail($sformatf("%0d stale response words, first %h", receive_queue.size(), receive_queue[0]));
      receive_queue.delete();
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    settle(12);
  endtask

  // Fill both FIFOs with register reads while responses are held back
  task automatic fill_fifos(input int reads);
    ready_hold_low = 1'b1;
    for (int count = 0; count < reads; count++) begin
      register_read(8'h03);
    end
    settle(60);
  endtask

  // Hold the parser on a full response FIFO so that later packets queue up
  int stall_reads = 5;

  task automatic queue_behind_stall();
    ready_hold_low = 1'b1;
    for (int count = 0; count < stall_reads; count++) begin
      register_read(8'h03);
    end
    wait_sent();
    settle(20);
  endtask

  task automatic release_stall();
    logic [31:0] stalled[$];
    wait_sent();
    settle(30);
    ready_hold_low = 1'b0;
    for (int count = 0; count < stall_reads; count++) begin
      stalled.push_back(header(4'd2, 4'd1, 8'd0, 16'h0003));
      stalled.push_back({24'd0, frame_last});
    end
    expect_words(stalled);
  endtask

  // stream of DC_I writes with distinct values, checked for order and replay
  task automatic check_write_log(input logic [11:0] first, input logic [11:0] last, output int executed);
    logic [11:0] previous;
    previous = first - 1'b1;
    executed = 0;
    foreach (write_log[position]) begin
      if (write_log[position][39:32] == 8'h08) begin
        if (write_log[position][11:0] <= previous) begin
          fail($sformatf("DC_I write %0d replayed or out of order", write_log[position][11:0]));
        end
        if (write_log[position][11:0] > last) begin
          fail("DC_I write from nowhere");
        end
        previous = write_log[position][11:0];
        executed++;
      end
    end
  endtask

  logic [31:0] expected[$];
  logic [63:0] entries[CHANNELS];
  int writes_before;
  int executed;
  int accepted_before;

  initial begin
    // watchdog
    fork
      begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    settle(12);
    if ($isunknown({cfg_in_ready, cfg_out_valid, table_request, core_reset, run, frame_restart, corr_apply, bist_start})) begin
      fail("control output unknown after reset");
    end

    // register write and read-back
    if (frame_last !== 8'hFF || gain_i !== 16'h4000 || run !== 1'b0) begin
      fail("register reset values");
    end
    read_and_check(8'h00, 32'h4452_0105);
    register_write(8'h03, 32'hFFFF_FF40);
    register_write(8'h0A, 32'h0001_2345);
    register_write(8'h01, 32'h0000_0001);
    read_and_check(8'h03, 32'h0000_0040);
    read_and_check(8'h0A, 32'h0000_2345);
    read_and_check(8'h01, 32'h0000_0001);
    read_and_check(8'h05, 32'h0000_0416);
    read_and_check(8'h04, 32'h0000_002A);
    read_and_check(8'h07, 32'h0000_0000);
    if (frame_last !== 8'h40 || gain_i !== 16'h2345 || run !== 1'b1) begin
      fail("register outputs after writes");
    end
    $display("register write and read-back done");

    // command pulses and the reads behind them
    register_write(8'h01, 32'h0000_0003);
    register_read(8'h01);
    register_read(8'h04);
    expected = {header(4'd2, 4'd1, 8'd0, 16'h0001), 32'h0000_0003, header(4'd2, 4'd1, 8'd0, 16'h0004), 32'h0000_0000};
    expect_words(expected);
    register_write(8'h10, 32'h0000_0001);
    register_read(8'h11);
    register_write(8'h10, 32'h0000_0001);
    expected = {header(4'd2, 4'd1, 8'd0, 16'h0011), 32'h0000_0001};
    expect_words(expected);
    wait (bist_done);
    settle(4);
    if (run !== 1'b0 || start_pulses != 1) begin
      fail("BIST start did not clear RUN or started twice");
    end
    read_and_check(8'h11, 32'h0000_0002);

    // Reads queued right behind a command write run in the pulse cycle and
    // must already show its effect.
    wait (!frame_restart_pending);
    queue_behind_stall();
    register_write(8'h01, 32'h0000_0002);
    register_read(8'h01);
    register_read(8'h04);
    release_stall();
    expected = {header(4'd2, 4'd1, 8'd0, 16'h0001), 32'h0000_0002, header(4'd2, 4'd1, 8'd0, 16'h0004), 32'h0000_0000};
    expect_words(expected);
    queue_behind_stall();
    register_write(8'h10, 32'h0000_0001);
    register_read(8'h11);
    release_stall();
    expected = {header(4'd2, 4'd1, 8'd0, 16'h0011), 32'h0000_0001};
    expect_words(expected);
    wait (bist_done);
    queue_behind_stall();
    register_write(8'h10, 32'h0000_0001);
    register_read(8'h05);
    release_stall();
    expected = {header(4'd2, 4'd1, 8'd0, 16'h0005), 32'h0000_0400};
    expect_words(expected);
    wait (bist_done);
    $display("command pulses done");

    // table load of three channels
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entries[channel] = {$urandom(), $urandom()};
    end
    writes_before = table_writes;
    send_queue.push_back(header(4'd3, 4'd6, 8'h15, 16'h0028));
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      send_queue.push_back(entries[channel][31:0]);
      send_queue.push_back(entries[channel][63:32]);
    end
    wait_sent();
    settle(20);
    if (table_writes != writes_before + 1) begin
      fail("table load did not write once");
    end
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      if (table_memory[channel][40] !== entries[channel]) begin
        fail($sformatf("table entry of channel %0d", channel));
      end
    end
    if (table_memory[1][40] !== {8'd1, 8'd40, 48'h0123_4567_89AB}) begin
      fail("unmasked channel written");
    end
    $display("table load done");

    // table read
    send_queue.push_back(header(4'd4, 4'd0, 8'h02, 16'h0028));
    expected = {header(4'd4, 4'd2, 8'h02, 16'h0028), entries[2][31:0], entries[2][63:32]};
    expect_words(expected);
    send_queue.push_back(header(4'd4, 4'd0, 8'h03, 16'h0011));
    expected = {header(4'd4, 4'd2, 8'h03, 16'h0011), 32'h4567_89AB, 32'h0311_0123};
    expect_words(expected);

    // read right behind a load of the same entry
    entries[1] = {$urandom(), $urandom()};
    send_queue.push_back(header(4'd3, 4'd2, 8'h02, 16'h0007));
    send_queue.push_back(entries[1][31:0]);
    send_queue.push_back(entries[1][63:32]);
    send_queue.push_back(header(4'd4, 4'd0, 8'h01, 16'h0007));
    expected = {header(4'd4, 4'd2, 8'h01, 16'h0007), entries[1][31:0], entries[1][63:32]};
    expect_words(expected);
    $display("table read done");

    // malformed packets
    read_and_check(8'h02, 32'h0000_0000);
    writes_before = table_writes;
    send_queue.push_back(header(4'd7, 4'd3, 8'd0, 16'd0));
    send_queue.push_back(header(4'd1, 4'd1, 8'd0, 16'h0003));
    send_queue.push_back(32'h0000_0011);
    send_queue.push_back(header(4'd2, 4'd0, 8'd0, 16'h0003));
    read_and_check(8'h02, 32'h0000_0100);
    register_write(8'h02, 32'h0000_0100);
    read_and_check(8'h02, 32'h0000_0000);
    send_queue.push_back(header(4'd3, 4'd2, 8'h21, 16'd0));
    send_queue.push_back(header(4'd2, 4'd0, 8'd0, 16'h0003));
    send_queue.push_back(header(4'd2, 4'd0, 8'd0, 16'h0003));
    send_queue.push_back(header(4'd3, 4'd0, 8'h00, 16'd0));
    send_queue.push_back(header(4'd3, 4'd4, 8'h01, 16'd0));
    for (int count = 0; count < 4; count++) begin
      send_queue.push_back(header(4'd2, 4'd0, 8'd0, 16'h0003));
    end
    send_queue.push_back(header(4'd4, 4'd0, 8'h05, 16'd0));
    send_queue.push_back(header(4'd2, 4'd1, 8'h00, 16'h0003));
    send_queue.push_back(header(4'd1, 4'd0, 8'h00, 16'h0003));
    read_and_check(8'h03, 32'h0000_0040);
    if (table_writes != writes_before) begin
      fail("malformed table load written");
    end
    read_and_check(8'h02, 32'h0000_0100);
    register_write(8'h02, 32'h0000_0100);
    $display("malformed packets done");

    // response back-pressure
    ready_hold_low = 1'b1;
    expected.delete();
    for (int count = 0; count < 16; count++) begin
      register_write(8'h0C, 32'(count));
      register_read(8'h0C);
      expected.push_back(header(4'd2, 4'd1, 8'd0, 16'h000C));
      expected.push_back(32'(count));
    end
    settle(120);
    if (cfg_in_ready !== 1'b0 || send_queue.size() == 0) begin
      fail("request side did not stall behind a full response FIFO");
    end
    if (receive_queue.size() != 0) begin
      fail("response taken while ready was low");
    end
    ready_hold_low = 1'b0;
    ready_random = 1'b1;
    expect_words(expected);
    ready_random = 1'b0;
    $display("back-pressure done");

    // core reset alone after word 2 of a table load, then a register write
    writes_before = table_writes;
    write_log.delete();
    send_queue.push_back(header(4'd3, 4'd2, 8'h01, 16'h0005));
    send_queue.push_back(32'hDEAD_0001);
    wait_sent();
    settle(6);
    rst_n = 1'b0;
    settle(3);
    send_queue.push_back(32'hDEAD_0002);
    register_write(8'h03, 32'h0000_0033);
    #150;
    rst_n = 1'b1;
    wait_sent();
    settle(40);
    if (table_writes != writes_before) begin
      fail("interrupted table load was written");
    end
    if (write_log.size() != 1 || write_log[0] != {8'h03, 32'h0000_0033}) begin
      fail($sformatf("expected only the FRAME_LAST write, log has %0d", write_log.size()));
    end
    if (frame_last !== 8'h33 || gain_i !== 16'h4000) begin
      fail("registers after the core reset");
    end
    read_and_check(8'h03, 32'h0000_0033);
    $display("core reset after word 2 done");

    // each reset alone in mid-stream, at several phases
    for (int trial = 0; trial < 24; trial++) begin
      bit core_port;
      int pulse_ns;
      core_port = trial % 2 == 0;
      pulse_ns = trial < 16 ? $urandom_range(40, 300) : $urandom_range(1, 12);
      write_log.delete();
      receive_queue.delete();
      for (int count = 1; count <= 40; count++) begin
        register_write(8'h08, 32'(count));
      end
      settle($urandom_range(3, 25));
      #($urandom_range(0, 16));
      accepted_before = handshakes;
      if (core_port) begin
        rst_n = 1'b0;
      end else begin
        cfg_rst_n = 1'b0;
      end
      #(pulse_ns);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      // After a configuration reset the host starts again from a header.
      if (!core_port) begin
        settle(3);
        send_queue.delete();
      end
      if (!core_port) begin
        settle(8);
        for (int count = 101; count <= 110; count++) begin
          register_write(8'h08, 32'(count));
        end
      end
      wait_sent();
      settle(60);
      check_write_log(12'd1, core_port ? 12'd40 : 12'd110, executed);
      if (core_port && dc_i !== 12'd40) begin
        fail($sformatf("last write after a core reset missing, DC_I is %0d", dc_i));
      end
      if (!core_port && dc_i !== 12'd110) begin
        fail($sformatf("last write after a configuration reset missing, DC_I is %0d", dc_i));
      end
      expect_silence(10);
      read_and_check(8'h08, core_port ? 32'd40 : 32'd110);
    end
    $display("resets in mid-stream done, %0d words taken inside reset windows before the hold", window_handshakes);

    // each reset alone with both FIFOs partly full
    for (int trial = 0; trial < 8; trial++) begin
      bit core_port;
      int pulse_ns;
      core_port = trial % 2 == 0;
      pulse_ns = trial < 4 ? 120 : $urandom_range(1, 6);
      receive_queue.delete();
      fill_fifos(18);
      if (cfg_in_ready !== 1'b0) begin
        fail("FIFOs not full writes_before the reset");
      end
      if (core_port) begin
        rst_n = 1'b0;
      end else begin
        cfg_rst_n = 1'b0;
      end
      #(pulse_ns);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      settle(3);
      send_queue.delete();
      settle(10);
      ready_hold_low = 1'b0;
      expect_silence(80);
      read_and_check(8'h03, core_port ? 32'h0000_00FF : 32'h0000_0033);
      expect_silence(20);
      if (core_port) begin
        register_write(8'h03, 32'h0000_0033);
        wait_sent();
      end
    end
    $display("resets with full FIFOs done");
    if (late_handshakes != 0) begin
      fail("words taken after a reset took hold");
    end

    settle(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
