// Configuration packet format, register map and reset values
package drfm_pkg;

  // crossing FIFO depth, 8 words
  localparam int FIFO_ADDRESS_BITS = 3;

  // header fields
  localparam int OPCODE_LSB = 28;
  localparam int LENGTH_LSB = 24;
  localparam int FIELD_A_LSB = 16;

  // opcodes
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'd2;
  localparam logic [3:0] OPCODE_TABLE_LOAD = 4'd3;
  localparam logic [3:0] OPCODE_TABLE_READ = 4'd4;

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME_LAST = 8'h03;
  localparam logic [7:0] ADDRESS_ENTRY_INDEX = 8'h04;
  localparam logic [7:0] ADDRESS_CHANNEL_STATE = 8'h05;
  localparam logic [7:0] ADDRESS_DC_I = 8'h08;
  localparam logic [7:0] ADDRESS_DC_Q = 8'h09;
  localparam logic [7:0] ADDRESS_GAIN_I = 8'h0A;
  localparam logic [7:0] ADDRESS_GAIN_Q = 8'h0B;
  localparam logic [7:0] ADDRESS_PHASE = 8'h0C;
  localparam logic [7:0] ADDRESS_BIST_CTRL = 8'h10;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h11;

  // reset values
  localparam logic [23:0] ID_PREFIX = 24'h445201;
  localparam logic [7:0] FRAME_LAST_RESET = 8'hFF;
  localparam logic [15:0] GAIN_RESET = 16'h4000;

endpackage
