// Stuck-cell probes for the bist_fault run, compiled only by scripts/bist_fault.py. They reach
// into the kit's SRAM models, which the bench that sign-off builds may not do.

// One of these sits in every macro of the kit, bound below, and reaches the array of the kit's
// behavioural model by its instance name. The cell is rewritten on every falling clock edge,
// because Verilator cannot force an element of an unpacked array.
module drfm_tb_delay_fault (input wire clock);
  import drfm_fault_pkg::*;
  int own_channel;

  initial begin
    own_channel = channel_of($sformatf("%m"), "u_delay_ram");
    if (own_channel >= 0 && own_channel < 8)
      delay_models[own_channel]++;
  end

  always @(negedge clock)
    if (active && !in_table && channel == own_channel) begin
      i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      writes++;
    end
endmodule

module drfm_tb_table_fault (input wire clock);
  import drfm_fault_pkg::*;
  int own_channel;

  initial begin
    own_channel = channel_of($sformatf("%m"), "u_table_ram");
    if (own_channel >= 0 && own_channel < 8)
      table_models[own_channel]++;
  end

  always @(negedge clock)
    if (active && in_table && channel == own_channel) begin
      i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      writes++;
    end
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist drfm_tb_delay_fault u_bist_fault (.clock(A_CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist drfm_tb_table_fault u_bist_fault (.clock(A_CLK));
