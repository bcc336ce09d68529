// Packet parser on the core clock.
// It takes request words one at a time, checks each header against its opcode
// and carries the packet out when its last word arrives. Register accesses go to
// the register file at once, table-load words are collected per channel and
// handed to the core as one table request, and read-back words go into the
// response FIFO, where the parser waits for room.
module drfm_packet_parser #(
  parameter int CHANNELS = 5
) (
  input  logic clk,
  input  logic reset,

  // request words
  input  logic [31:0] request_data,
  input  logic request_valid,
  output logic request_ready,

  // response words
  output logic [31:0] response_data,
  output logic response_valid,
  input  logic response_full,

  // register file
  output logic register_write,
  output logic [7:0] register_write_address,
  output logic [31:0] register_write_data,
  output logic [7:0] register_read_address,
  input  logic [31:0] register_read_data,
  output logic packet_error,

  // table access
  output logic table_request,
  output logic table_write,
  output logic [CHANNELS-1:0] table_mask,
  output logic [7:0] table_index,
  output logic [64*CHANNELS-1:0] table_write_data,
  input  logic table_grant,
  input  logic [63:0] table_read_data,
  input  logic table_read_valid
);

  import drfm_pkg::*;

  typedef enum logic [2:0] {
    WAIT_HEADER,
    WRITE_VALUE,
    LOAD_WORDS,
    DROP_WORDS,
    TABLE_ACCESS,
    TABLE_WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic [31:0] header;
  logic [3:0] words_remaining;
  logic [CHANNELS-1:0] load_pending;
  logic [CHANNELS-1:0] load_channel;
  logic load_upper;
  logic load_last;
  logic [1:0] response_count;
  logic [1:0] response_last;
  logic [63:0] read_value;
  logic [63:0] staging [CHANNELS];

  // header fields
  logic [3:0] opcode;
  logic [3:0] length;
  logic [7:0] field_a;
  logic [CHANNELS-1:0] mask;
  logic [3:0] mask_count;
  logic mask_unbuilt;
  logic channel_built;
  logic write_good;
  logic read_good;
  logic load_good;
  logic table_read_good;

  assign opcode = request_data[OPCODE_LSB+:4];
  assign length = request_data[LENGTH_LSB+:4];
  assign field_a = request_data[FIELD_A_LSB+:8];
  assign mask = field_a[CHANNELS-1:0];
  assign mask_unbuilt = field_a[7:CHANNELS] != '0;
  assign channel_built = field_a[2:0] < 3'(CHANNELS);

  always_comb begin
    mask_count = 4'd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mask_count = mask_count + {3'd0, mask[channel]};
    end
  end

  assign write_good = opcode == OPCODE_REGISTER_WRITE && length == 4'd1;
  assign read_good = opcode == OPCODE_REGISTER_READ && length == 4'd0;
  assign load_good = opcode == OPCODE_TABLE_LOAD && mask != '0 && !mask_unbuilt && length == {mask_count[2:0], 1'b0};
  assign table_read_good = opcode == OPCODE_TABLE_READ && length == 4'd0 && channel_built;

  // word handshake
  assign request_ready = state == WAIT_HEADER || state == WRITE_VALUE || state == LOAD_WORDS || state == DROP_WORDS;

  // next channel of a table load, lowest first
  assign load_channel = load_pending & (~load_pending + 1'b1);
  assign load_last = load_upper && (load_pending & ~load_channel) == '0;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_HEADER;
      words_remaining <= 4'd0;
      load_pending <= '0;
      load_upper <= 1'b0;
      response_count <= 2'd0;
      response_last <= 2'd0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_mask <= '0;
      table_index <= 8'd0;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (request_valid) begin
            if (write_good) begin
              state <= WRITE_VALUE;
            end else if (read_good) begin
              response_count <= 2'd0;
              response_last <= 2'd1;
              state <= RESPOND;
            end else if (load_good) begin
              load_pending <= mask;
              load_upper <= 1'b0;
              table_write <= 1'b1;
              table_mask <= mask;
              table_index <= request_data[7:0];
              state <= LOAD_WORDS;
            end else if (table_read_good) begin
              table_request <= 1'b1;
              table_write <= 1'b0;
              table_mask <= CHANNELS'(1) << field_a[2:0];
              table_index <= request_data[7:0];
              state <= TABLE_ACCESS;
            end else if (length != 4'd0) begin
              words_remaining <= length;
              state <= DROP_WORDS;
            end
          end
        end

        WRITE_VALUE: begin
          if (request_valid) begin
            state <= WAIT_HEADER;
          end
        end

        LOAD_WORDS: begin
          if (request_valid) begin
            load_upper <= !load_upper;
            if (load_upper) begin
              load_pending <= load_pending & ~load_channel;
            end
            if (load_last) begin
              table_request <= 1'b1;
              state <= TABLE_ACCESS;
            end
          end
        end

        DROP_WORDS: begin
          if (request_valid) begin
            words_remaining <= words_remaining - 4'd1;
            if (words_remaining == 4'd1) begin
              state <= WAIT_HEADER;
            end
          end
        end

        TABLE_ACCESS: begin
          if (table_grant) begin
            table_request <= 1'b0;
            if (table_write) begin
              state <= WAIT_HEADER;
            end else begin
              state <= TABLE_WAIT;
            end
          end
        end

        TABLE_WAIT: begin
          if (table_read_valid) begin
            response_count <= 2'd0;
            response_last <= 2'd2;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (!response_full) begin
            response_count <= response_count + 2'd1;
            if (response_count == response_last) begin
              state <= WAIT_HEADER;
            end
          end
        end

        default: begin
          state <= WAIT_HEADER;
        end
      endcase
    end
  end

  // header and read-back data
  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER && request_valid) begin
      header <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER && request_valid) begin
      read_value[31:0] <= register_read_data;
    end else if (state == TABLE_WAIT && table_read_valid) begin
      read_value <= table_read_data;
    end
  end

  // staging entries
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : entry_staging
    always_ff @(posedge clk) begin
      if (state == LOAD_WORDS && request_valid && load_channel[channel]) begin
        if (load_upper) begin
          staging[channel][63:32] <= request_data;
        end else begin
          staging[channel][31:0] <= request_data;
        end
      end
    end

    assign table_write_data[64*channel+:64] = staging[channel];
  end

  // register file
  assign register_write = state == WRITE_VALUE && request_valid;
  assign register_write_address = header[7:0];
  assign register_write_data = request_data;
  assign register_read_address = request_data[7:0];

  // A malformed packet counts as carried out when its last word is taken.
  always_comb begin
    packet_error = 1'b0;
    if (state == WAIT_HEADER && request_valid) begin
      packet_error = !write_good && !read_good && !load_good && !table_read_good && length == 4'd0;
    end else if (state == DROP_WORDS && request_valid) begin
      packet_error = words_remaining == 4'd1;
    end
  end

  // response words
  assign response_valid = state == RESPOND;

  always_comb begin
    case (response_count)
      2'd0: response_data = {header[31:28], 2'd0, response_last, header[23:0]};
      2'd1: response_data = read_value[31:0];
      default: response_data = read_value[63:32];
    endcase
  end

endmodule
