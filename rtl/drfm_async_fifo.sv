// Asynchronous FIFO with Gray-coded pointers and a registered read stage.
// Words are written into plain registers on the write clock. The read side loads
// its output register from them only when its synchronized copy of the write
// pointer shows a word, and the write side counts its level against a
// synchronized copy of the read pointer. Each side has its own synchronous reset,
// which clears that side's pointer and the synchronizers that feed it.
module drfm_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 3
) (
  input  logic write_clock,
  input  logic write_reset,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDRESS_BITS:0] write_level,
  output logic write_full,

  input  logic read_clock,
  input  logic read_reset,
  output logic [WIDTH-1:0] read_data,
  output logic read_valid,
  input  logic read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ gray[position];
    end
    return binary;
  endfunction

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  pointer_t write_gray;
  pointer_t write_binary;
  pointer_t read_gray_synced;
  pointer_t read_gray;
  pointer_t read_binary;
  pointer_t write_gray_synced;
  logic push;
  logic empty;
  logic pop;

  // write side
  assign write_binary = gray_to_binary(write_gray);
  assign write_level = write_binary - gray_to_binary(read_gray_synced);
  assign write_full = write_level[ADDRESS_BITS];
  assign push = write_valid && !write_full;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  for (genvar position = 0; position < POINTER_BITS; position++) begin : read_pointer_sync
    drfm_sync_bit u_sync (
      .clock(write_clock),
      .reset(write_reset),
      .data_in(read_gray[position]),
      .data_out(read_gray_synced[position])
    );
  end

  // read side
  assign read_binary = gray_to_binary(read_gray);
  assign empty = read_gray == write_gray_synced;
  assign pop = !empty && (!read_valid || read_ready);

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (pop) begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Storage words cross here. The load enable comes only from the synchronized
  // pointer compare, so the word selected was written before its pointer step
  // passed the two synchronizer stages.
  always_ff @(posedge read_clock) begin
    if (pop) begin
      read_data <= storage[read_binary[ADDRESS_BITS-1:0]];
    end
  end

  for (genvar position = 0; position < POINTER_BITS; position++) begin : write_pointer_sync
    drfm_sync_bit u_sync (
      .clock(read_clock),
      .reset(read_reset),
      .data_in(write_gray[position]),
      .data_out(write_gray_synced[position])
    );
  end

endmodule
