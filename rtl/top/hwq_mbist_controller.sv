// March C- sequencer for all 64 macros at once. A start in MBIST mode sends
// one clear command, then one operation a cycle over the six elements, 1,280
// operations in all, through the command register that drives every stop.
// Done is held back until the stops have compared the last read, so a
// BIST_STATUS read after done sees the final result.
module hwq_mbist_controller
  import hwq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_mode,

  // MBIST_CONTROL
  input  logic                      start,
  output logic                      busy,
  output logic                      done,
  output logic [11:0]               cycles,

  // Command broadcast to the stops
  output logic                      bist_cmd_valid,
  output logic                      bist_cmd_write,
  output logic                      bist_cmd_read,
  output logic                      bist_cmd_clear,
  output logic [BIST_ADDR_BITS-1:0] bist_cmd_addr,
  output logic                      bist_cmd_data,
  output logic                      bist_cmd_expect
);

  // The stop registers a command, the macro reads on the next edge, the
  // capture register follows and the fail flag is written on the fourth edge
  // after our command register. Done follows one edge after that.
  localparam int COMPARE_EDGES = 4;
  localparam int DRAIN_CYCLES = COMPARE_EDGES + 1;
  localparam logic [BIST_ADDR_BITS-1:0] TOP_ADDRESS = '1;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [BIST_ADDR_BITS-1:0] address;
  logic [2:0] drain_count;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic two_ops;
  logic descending;
  logic next_descending;
  logic last_address;
  logic element_end;
  logic march_end;
  logic drain_end;
  logic accept;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign element_end = (~two_ops | second) & last_address;
  assign march_end = element_end & (element == 3'd5);
  assign drain_end = drain_count == 3'(DRAIN_CYCLES - 1);
  assign accept = start & bist_mode & ~busy;
  assign busy = state != IDLE;

  // Sequence, abandoned if bist_mode falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!bist_mode) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CLEAR;
          end
        end
        CLEAR: state <= MARCH;
        MARCH: begin
          if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Element, address and operation
  always_ff @(posedge clk) begin
    if (!rst_n || state != MARCH) begin
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (two_ops && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else begin
        element <= element + 1'b1;
        address <= next_descending ? TOP_ADDRESS : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // Run length and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      done <= 1'b0;
    end else if (accept) begin
      cycles <= '0;
      done <= 1'b0;
    end else if (busy) begin
      cycles <= cycles + 1'b1;
      done <= bist_mode & (state == DRAIN) & drain_end;
    end
  end

  // Command register. Writes use element[0] as data (0 1 0 1 0 for elements
  // 0 to 4), reads expect its inverse (0 1 0 1 0 for elements 1 to 5).
  logic march;

  assign march = bist_mode & (state == MARCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_read <= 1'b0;
      bist_cmd_clear <= 1'b0;
      bist_cmd_addr <= '0;
      bist_cmd_data <= 1'b0;
      bist_cmd_expect <= 1'b0;
    end else begin
      bist_cmd_valid <= bist_mode & ((state == CLEAR) | (state == MARCH));
      bist_cmd_write <= march & (two_ops ? second : (element == 3'd0));
      bist_cmd_read <= march & (two_ops ? ~second : (element == 3'd5));
      bist_cmd_clear <= bist_mode & (state == CLEAR);
      bist_cmd_addr <= address;
      bist_cmd_data <= element[0];
      bist_cmd_expect <= ~element[0];
    end
  end

endmodule
