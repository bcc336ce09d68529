// Memory BIST sequencer: March C- with solid backgrounds, one operation per
// cycle, on all delay lines in parallel and then on all tables in parallel.
// A group's BIST enable changes only with two idle cycles before and after it,
// as the SRAMs require, and the functional accesses stop before the first group
// is enabled. Read data is compared in the collars of the SRAM wrappers.
module drfm_bist (
  input  logic clk,
  input  logic core_reset,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic bist_clear,

  // command to the collars
  output logic delay_enable,
  output logic table_enable,
  output logic delay_access,
  output logic table_access,
  output logic bist_write,
  output logic [8:0] bist_address,
  output logic bist_data,
  output logic bist_expect
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ARM,
    MARCH,
    DRAIN,
    RELEASE
  } state_type;

  state_type state;
  logic table_group;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic second;

  logic wait_done;
  logic enabled;
  logic two_operations;
  logic downward;
  logic next_downward;
  logic [8:0] last_address;
  logic [8:0] end_address;

  // March C- elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign next_downward = (element == 3'd2) || (element == 3'd3);
  assign last_address = table_group ? 9'd255 : 9'd511;
  assign end_address = downward ? 9'd0 : last_address;
  assign wait_done = wait_count == 2'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_clear <= 1'b0;
      table_group <= 1'b0;
      wait_count <= '0;
      element <= '0;
      bist_address <= '0;
      second <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= SETTLE;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_clear <= 1'b1;
            table_group <= 1'b0;
            wait_count <= 2'd1;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_done) begin
            state <= ARM;
            wait_count <= 2'd1;
          end
        end
        ARM: begin
          wait_count <= wait_count - 2'd1;
          element <= '0;
          bist_address <= '0;
          second <= 1'b0;
          if (wait_done) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (bist_address != end_address) begin
              bist_address <= downward ? bist_address - 9'd1 : bist_address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              bist_address <= next_downward ? last_address : 9'd0;
            end else begin
              state <= DRAIN;
              wait_count <= 2'd1;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_done) begin
            state <= RELEASE;
            wait_count <= 2'd2;
          end
        end
        // RELEASE, and the unused codes
        default: begin
          wait_count <= wait_count - 2'd1;
          if (wait_done && !table_group) begin
            state <= SETTLE;
            table_group <= 1'b1;
            wait_count <= 2'd1;
          end else if (wait_done) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // collar command
  assign enabled = (state == ARM) || (state == MARCH) || (state == DRAIN);
  assign delay_enable = enabled && !table_group;
  assign table_enable = enabled && table_group;
  assign delay_access = (state == MARCH) && !table_group;
  assign table_access = (state == MARCH) && table_group;
  assign bist_write = (element == 3'd0) || (two_operations && second);
  assign bist_data = (element == 3'd1) || (element == 3'd3);
  assign bist_expect = (element == 3'd2) || (element == 3'd4);

endmodule
