// One bank of 128 entries by 128 bits: two macros side by side, the address
// and enable of the SRAM input register, the MBIST multiplexers on the macro
// inputs, and a capture register and comparator at each macro output
module hwq_bank
  import hwq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      bist_mode,

  // Functional read, addressed straight from the queue lookup
  input  logic                      read_enable,
  input  logic [BANK_ADDR_BITS-1:0] read_addr,
  output logic [127:0]              read_data,

  // Functional write. The data comes registered from the stop's shared
  // write data register, loaded on the same edge as this bank's address.
  input  logic                      write_valid,
  input  logic [BANK_ADDR_BITS-1:0] write_addr,
  input  logic [127:0]              write_data,

  // MBIST port
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  input  logic                      compare_enable,
  input  logic                      compare_expect,
  output logic [1:0]                fail
);

  // SRAM input register
  logic                      input_clk;
  logic                      input_enable;
  logic [BANK_ADDR_BITS-1:0] input_addr;

  hwq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr <= write_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_enable <= 1'b0;
    end else begin
      input_enable <= write_valid;
    end
  end

  // MBIST multiplexers, on the macro inputs only
  logic                      macro_read_enable;
  logic [BANK_ADDR_BITS-1:0] macro_read_addr;
  logic                      macro_write_enable;
  logic [BANK_ADDR_BITS-1:0] macro_write_addr;
  logic [127:0]              macro_write_data;

  assign macro_read_enable = bist_mode ? bist_read : read_enable;
  assign macro_read_addr = bist_mode ? bist_addr : read_addr;
  assign macro_write_enable = bist_mode ? bist_write : input_enable;
  assign macro_write_addr = bist_mode ? bist_addr : input_addr;
  assign macro_write_data = bist_mode ? {128{bist_data}} : write_data;

  // Macro clocks
  logic read_clk;
  logic write_clk;

  hwq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  hwq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Macros, bits 63:0 and 127:64
  logic [127:0] macro_data;

  hwq_sram u_sram0 (
    .read_clk     (read_clk),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_data[63:0]),
    .write_clk    (write_clk),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[63:0])
  );

  hwq_sram u_sram1 (
    .read_clk     (read_clk),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (macro_data[127:64]),
    .write_clk    (write_clk),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data[127:64])
  );

  // Capture registers take the macro outputs with no gate in between, so they
  // have neither a reset nor a load multiplexer. Their clock runs only on the
  // edge after a read.
  logic capture_enable;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= macro_read_enable;
    end
  end

  hwq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // Comparators with sticky fail flags
  logic [1:0] mismatch;

  assign mismatch[0] = read_data[63:0] != {64{compare_expect}};
  assign mismatch[1] = read_data[127:64] != {64{compare_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail <= '0;
    end else if (compare_enable) begin
      fail <= fail | mismatch;
    end
  end

endmodule
