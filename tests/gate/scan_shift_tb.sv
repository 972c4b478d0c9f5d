// Scan shift through every chain of a gate-level stop or ring netlist
module scan_shift_tb;

  // CHAINS, LENGTHS, INVERTS and LONGEST, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int OBSERVED = 200;
  localparam int SHIFTS = LONGEST + OBSERVED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_RING
  hwq_ring dut (
    .clk             (clk),
    .ctl_clk         (clk),
    .rst_n           (1'b0),
    .ctl_rst_n       (1'b0),
    .client_wr_valid ('0),
    .client_wr_queue ('0),
    .client_wr_data  ('0),
    .client_rd_valid ('0),
    .client_rd_queue ('0),
    .client_rsp_ready('0),
    .noc_in_valid    (1'b0),
    .noc_in_queue    ('0),
    .noc_in_data     ('0),
    .noc_out_ready   (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .bist_mode       (1'b0),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  hwq_stop dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .stop_id          (3'd0),
    .client_wr_valid  (1'b0),
    .client_wr_queue  ('0),
    .client_wr_data   ('0),
    .client_rd_valid  (1'b0),
    .client_rd_queue  ('0),
    .client_rsp_ready (1'b0),
    .ring_in_flit     ('0),
    .cfg_req_valid    (1'b0),
    .cfg_req_write    (1'b0),
    .cfg_req_addr     ('0),
    .cfg_req_wdata    ('0),
    .bist_mode        (1'b0),
    .bist_cmd_valid   (1'b0),
    .bist_cmd_write   (1'b0),
    .bist_cmd_read    (1'b0),
    .bist_cmd_clear   (1'b0),
    .bist_cmd_addr    ('0),
    .bist_cmd_data    (1'b0),
    .bist_cmd_expect  (1'b0),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Bits sent into each chain, a different pseudo-random sequence per chain
  logic [SHIFTS-1:0] sent [CHAINS];
  logic [31:0] state [CHAINS];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int faults = 0;

  // Both clocks run together at the shift rate. The ring's lockup latch is
  // transparent while ctl_clk is low, so it passes the last ctl_clk flop's
  // bit on the falling edge and adds no stage.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(LENGTHS[16*c +: 16]);
      state[c] = 32'h6a09_e667 ^ (32'(c) * 32'h9e37_79b9);
      checked[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
    end

    for (int k = 0; k <= SHIFTS; k++) begin
      // After k shifts, scan_out[c] holds the bit sent length[c] shifts earlier
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== (sent[c][k - length[c]] ^ INVERTS[c])) begin
            mismatches[c]++;
          end
        end
      end

      if (k < SHIFTS) begin
        for (int c = 0; c < CHAINS; c++) begin
          state[c] ^= state[c] << 13;
          state[c] ^= state[c] >> 17;
          state[c] ^= state[c] << 5;
          sent[c][k] = state[c][0];
          scan_in[c] = state[c][0];
        end
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", c, length[c], checked[c],
               mismatches[c], unknowns[c]);
      if (mismatches[c] != 0 || unknowns[c] != 0 || checked[c] < OBSERVED) begin
        faults++;
      end
    end
    if (faults == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", faults, CHAINS);
    end
    $finish;
  end

endmodule
