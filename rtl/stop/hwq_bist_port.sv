// MBIST command register at the south edge, driving all eight macros, and the
// delay of the expected value to the compare stage
module hwq_bist_port
  import hwq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_mode,

  // Broadcast command
  input  logic                      bist_cmd_valid,
  input  logic                      bist_cmd_write,
  input  logic                      bist_cmd_read,
  input  logic                      bist_cmd_clear,
  input  logic [BANK_ADDR_BITS-1:0] bist_cmd_addr,
  input  logic                      bist_cmd_data,
  input  logic                      bist_cmd_expect,

  // To the banks
  output logic                      bist_read,
  output logic                      bist_write,
  output logic [BANK_ADDR_BITS-1:0] bist_addr,
  output logic                      bist_data,
  output logic                      bist_clear,
  output logic                      compare_enable,
  output logic                      compare_expect
);

  // Command register
  logic command_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      command_expect <= 1'b0;
    end else begin
      bist_read <= bist_mode & bist_cmd_valid & bist_cmd_read;
      bist_write <= bist_mode & bist_cmd_valid & bist_cmd_write;
      bist_clear <= bist_mode & bist_cmd_valid & bist_cmd_clear;
      bist_addr <= bist_cmd_addr;
      bist_data <= bist_cmd_data;
      command_expect <= bist_cmd_expect;
    end
  end

  // The macro reads on the next edge and the capture register takes the data
  // on the one after, so the compare runs two edges behind the command
  logic [1:0] read_stage;
  logic [1:0] expect_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      expect_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], bist_read};
      expect_stage <= {expect_stage[0], command_expect};
    end
  end

  assign compare_enable = read_stage[1];
  assign compare_expect = expect_stage[1];

endmodule
