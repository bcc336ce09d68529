// Channel control on the ungated clock: chirp-tree leaf, frame walk, table port,
// commit, on and mute, delay-line addresses and the clock gate's enable. A chirp
// start that stood at the ADC port in cycle t reaches the leaf in cycle t + 3,
// where the entry is read. The entry stands in the table's capture register in
// cycle t + 5 and is committed at the end of that cycle, so the read address, on
// bit and mute of slot t are in force in cycle t + 6 (stage 6 of slot t).
module drfm_channel_control (
  input  logic clk,
  input  logic core_reset,

  // frame walk
  input  logic branch,
  input  logic bist_busy,
  input  logic run,
  input  logic [7:0] frame_last,
  input  logic frame_restart,
  output logic [7:0] entry_index,
  output logic frame_restart_pending,

  // table port
  input  logic table_grant,
  input  logic table_selected,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [8:0] entry_delay,
  input  logic entry_on,
  input  logic entry_mode,
  input  logic [11:0] entry_gain,
  output logic table_access,
  output logic table_write_enable,
  output logic [7:0] table_address,
  output logic host_read_valid,

  // commit
  output logic commit,
  output logic [11:0] gain,

  // delay line
  input  logic chirp_returned,
  output logic [8:0] write_address,
  output logic [8:0] read_address,

  // masks and status
  output logic contribute,
  output logic gate_enable,
  output logic channel_on,
  output logic channel_muted,
  output logic flag_error
);

  logic leaf;
  logic entry_read;
  logic entry_wait;
  logic [7:0] next_index;

  logic host_access;
  logic [1:0] host_read_pipe;

  logic [8:0] clamped_delay;
  logic [8:0] effective_delay;
  logic next_on;
  logic turn_on;
  logic changed;
  logic reload;

  logic [8:0] delay;
  logic mode;
  logic [8:0] next_delay;

  logic [8:0] mute_count;
  logic [8:0] mute_length;
  logic mute_end;
  logic [2:0] check_pipe;
  logic slot_contributes;
  logic [5:0] on_pipe;
  logic [6:0] contribute_pipe;

  // chirp-tree leaf
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      leaf <= 1'b0;
    end else begin
      leaf <= branch;
    end
  end

  // BIST ignores chirp starts, with no read, commit or index step
  assign entry_read = leaf && !bist_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_wait <= 1'b0;
      commit <= 1'b0;
    end else begin
      entry_wait <= entry_read;
      commit <= entry_wait;
    end
  end

  // frame walk
  assign next_index = (entry_index == frame_last) ? 8'd0 : entry_index + 8'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_index <= '0;
      frame_restart_pending <= 1'b0;
    end else begin
      if (frame_restart) begin
        entry_index <= '0;
      end else if (entry_read) begin
        entry_index <= next_index;
      end
      frame_restart_pending <= frame_restart || (frame_restart_pending && !entry_read);
    end
  end

  // Table port. The grant never falls on an entry read, which keeps the port.
  assign host_access = table_grant && table_selected;
  assign table_access = entry_read || host_access;
  assign table_write_enable = table_write && !entry_read;
  assign table_address = entry_read ? entry_index : table_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_read_pipe <= '0;
    end else begin
      host_read_pipe <= {host_read_pipe[0], host_access && !table_write};
    end
  end

  assign host_read_valid = host_read_pipe[1];

  // Delay 511 would read the word being written, so it is clamped to 510.
  assign clamped_delay = (entry_delay == 9'd511) ? 9'd510 : entry_delay;
  assign effective_delay = entry_mode ? 9'd0 : clamped_delay;

  assign next_on = entry_on && run;
  assign turn_on = next_on && !channel_on;
  assign changed = turn_on || (effective_delay != delay) || (entry_mode != mode);
  assign reload = commit && (changed || !next_on);

  // commit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay <= '0;
      mode <= 1'b0;
      gain <= '0;
    end else if (commit) begin
      delay <= effective_delay;
      mode <= entry_mode;
      gain <= entry_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      channel_on <= 1'b0;
    end else if (commit) begin
      channel_on <= next_on;
    end
  end

  // delay-line addresses, read address = write address - 1 - delay
  assign next_delay = commit ? effective_delay : delay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_address <= '0;
      read_address <= '1;
    end else begin
      write_address <= write_address + 9'd1;
      read_address <= write_address - next_delay;
    end
  end

  // Mute. The counter runs out at slot t + d, whose word is the chirp-start
  // sample again, and its stored chirp flag is checked when it reaches the
  // capture register two cycles later. A commit that leaves the channel off
  // cancels any mute, so a channel that is off is never muted or checked.
  assign mute_length = next_on ? effective_delay : 9'd0;
  assign channel_muted = mute_count != 9'd0;
  assign mute_end = reload ? (next_on && effective_delay == 9'd0) : (mute_count == 9'd1);

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      mute_count <= '0;
      check_pipe <= '0;
      flag_error <= 1'b0;
    end else begin
      if (reload) begin
        mute_count <= mute_length;
      end else if (channel_muted) begin
        mute_count <= mute_count - 9'd1;
      end
      check_pipe <= {check_pipe[1:0], mute_end};
      flag_error <= check_pipe[2] && !chirp_returned;
    end
  end

  // Slot masks. The sum takes the contribute bit in stage 13, and the gate stays
  // open while any slot in stages 6 to 12 is on.
  assign slot_contributes = channel_on && !channel_muted;

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      on_pipe <= '0;
      contribute_pipe <= '0;
    end else begin
      on_pipe <= {on_pipe[4:0], channel_on};
      contribute_pipe <= {contribute_pipe[5:0], slot_contributes};
    end
  end

  assign contribute = contribute_pipe[6];
  assign gate_enable = channel_on || (on_pipe != '0) || core_reset;

endmodule
