`timescale 1ns / 1ps
// Four-state check that no control output of hwq_ring is unknown after reset
module hwq_xcheck_tb;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic [7:0] client_wr_ready;
  logic [7:0] client_rd_ready;
  logic [7:0] client_rsp_valid;
  logic [7:0] client_rsp_empty;
  logic [1023:0] client_rsp_data;
  logic noc_in_ready;
  logic noc_out_valid;
  logic [2:0] noc_out_queue;
  logic [127:0] noc_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [67:0] scan_out;

  hwq_ring dut (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .client_wr_valid  (8'h00),
    .client_wr_ready  (client_wr_ready),
    .client_wr_queue  (40'h0),
    .client_wr_data   (1024'h0),
    .client_rd_valid  (8'h00),
    .client_rd_ready  (client_rd_ready),
    .client_rd_queue  (40'h0),
    .client_rsp_valid (client_rsp_valid),
    .client_rsp_ready (8'hff),
    .client_rsp_empty (client_rsp_empty),
    .client_rsp_data  (client_rsp_data),
    .noc_in_valid     (1'b0),
    .noc_in_ready     (noc_in_ready),
    .noc_in_queue     (3'h0),
    .noc_in_data      (128'h0),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (1'b1),
    .noc_out_queue    (noc_out_queue),
    .noc_out_data     (noc_out_data),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (16'h0),
    .reg_wdata        (32'h0),
    .reg_rdata        (reg_rdata),
    .bist_mode        (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (68'h0),
    .scan_out         (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever begin
      ctl_clk = ~ctl_clk;
      #2.5;
    end
  end

  wire [49:0] control = {client_wr_ready, client_rd_ready, client_rsp_valid, client_rsp_empty,
                         noc_in_ready, noc_out_valid, reg_ack};
  integer unknown_cycles = 0;
  integer checked = 0;
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx || ^scan_out === 1'bx) begin
        if (unknown_cycles < 5) begin
          $display("unknown control output at %0t: control %b scan_out %b", $realtime, control, scan_out);
        end
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  initial begin
    #50;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    // Outputs are judged once both synchronizers have let go
    #20;
    checking = 1'b1;
    #400;
    if (unknown_cycles == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d cycles after reset with every control output known", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles after reset with an unknown control output", unknown_cycles, checked);
    end
    $finish;
  end

endmodule
