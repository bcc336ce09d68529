// Activity dump around the testbench: the VCD covers only the run's steady window
`timescale 1ns/1ps

module power_dump_tb;
  drfm_tb tb ();

  string test_name;
  string dump_path;
  longint start_cycle;
  longint bist_cycle;

  task automatic open_dump();
    start_cycle = tb.cycle;
    $display("DUMP start %0.1f ns cycle %0d", $realtime, tb.cycle);
    $dumpfile(dump_path);
    $dumpvars(0, tb.dut);
  endtask

  // The run ends with the window, because $dumpoff is ignored here
  task automatic close_dump();
    $display("DUMP end %0.1f ns cycle %0d", $realtime, tb.cycle);
    $dumpflush;
    $finish;
  endtask

  // the first BIST_CTRL write with START set, seen at the configuration port
  initial begin
    bist_cycle = -1;
    forever begin
      @(posedge tb.cfg_clk);
      if (tb.cfg_in_valid && tb.cfg_in_ready && tb.cfg_in_data == 32'h1100_0010) begin
        do @(posedge tb.cfg_clk); while (!(tb.cfg_in_valid && tb.cfg_in_ready));
        if (tb.cfg_in_data[0] && bist_cycle < 0)
          bist_cycle = tb.cycle;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("dump=%s", dump_path))
      dump_path = "activity.vcd";
    case (test_name)
      "workload": begin
        wait (tb.measure_from > 0 && tb.cycle >= tb.measure_from);
        open_dump();
        wait (tb.cycle >= tb.measure_to);
        close_dump();
      end
      "virus": begin
        wait (tb.chirp_count >= 1);
        repeat (4) @(posedge tb.clk);
        open_dump();
        wait (tb.chirp_limit > 0 && tb.chirp_count >= tb.chirp_limit);
        wait (tb.cycle >= tb.last_chirp + 64);
        close_dump();
      end
      "bist": begin
        wait (bist_cycle >= 0);
        open_dump();
        wait (tb.bist_end_cycle > start_cycle);
        close_dump();
      end
      default: $display("DUMP no window for run %s", test_name);
    endcase
  end
endmodule
