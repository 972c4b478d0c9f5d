// MBIST through the register port on the gate-level ring and stops. A fault is
// set with +fault_stop=u_stopN +fault_bank=u_bankN +fault_half=u_sramN
// (+fault_bit, +fault_value), and then only that macro may fail.
module mbist_gate_tb;

  import sram_fault_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real CTL_PERIOD_NS = 5.0;
  localparam real CTL_PHASE_NS = 1.3;
  localparam int CYCLE_LIMIT = 4000;
  localparam int MARCH_OPERATIONS = 1280;
  localparam int ACK_TIMEOUT = 400;
  localparam int STOPS = 8;

  localparam logic [15:0] MBIST_CONTROL = 16'h9000;
  localparam logic [11:0] BIST_STATUS = 12'h204;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic [7:0] client_wr_ready;
  logic [7:0] client_rd_ready;
  logic [7:0] client_rsp_valid;
  logic [7:0] client_rsp_empty;
  logic [1023:0] client_rsp_data;
  logic noc_in_ready;
  logic noc_out_valid;
  logic [2:0] noc_out_queue;
  logic [127:0] noc_out_data;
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
    .client_rsp_ready (8'h00),
    .client_rsp_empty (client_rsp_empty),
    .client_rsp_data  (client_rsp_data),
    .noc_in_valid     (1'b0),
    .noc_in_ready     (noc_in_ready),
    .noc_in_queue     (3'h0),
    .noc_in_data      (128'h0),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (1'b0),
    .noc_out_queue    (noc_out_queue),
    .noc_out_data     (noc_out_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .bist_mode        (1'b1),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (68'h0),
    .scan_out         (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CTL_PHASE_NS);
    forever #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endfunction

  // Four-phase access on ctl_clk, driven and sampled on its falling edge
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge ctl_clk);
    reg_addr = addr;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge ctl_clk);
      waited++;
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack unknown during the access to %h", addr));
        break;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if ($isunknown(rdata)) begin
      fail($sformatf("reg_rdata %h from %h has unknown bits", rdata, addr));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge ctl_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the access to %h", addr));
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  // Expected BIST_STATUS of each stop: the faulty macro's bit is 2 x bank + half
  function automatic int path_number(string part, string prefix);
    string digit;
    if (part.len() != prefix.len() + 1 || part.substr(0, prefix.len() - 1) != prefix) begin
      return -1;
    end
    digit = part.substr(prefix.len(), prefix.len());
    return digit.atoi();
  endfunction

  logic [7:0] expected [STOPS];

  task automatic set_fault();
    string text;
    int stop;
    int bank;
    int half;
    int value;

    for (int s = 0; s < STOPS; s++) begin
      expected[s] = '0;
    end
    if (!$value$plusargs("fault_stop=%s", text)) begin
      return;
    end
    fault_stop = text;
    void'($value$plusargs("fault_bank=%s", fault_bank));
    void'($value$plusargs("fault_half=%s", fault_half));
    if ($value$plusargs("fault_bit=%d", value)) begin
      fault_bit = value;
    end
    if ($value$plusargs("fault_value=%d", value)) begin
      fault_value = value[0];
    end
    stop = path_number(fault_stop, "u_stop");
    bank = path_number(fault_bank, "u_bank");
    half = path_number(fault_half, "u_sram");
    if (stop < 0 || stop >= STOPS || bank < 0 || bank > 3 || half < 0 || half > 1) begin
      fail($sformatf("fault %s %s %s names no macro", fault_stop, fault_bank,
                     fault_half));
      return;
    end
    expected[stop][2 * bank + half] = 1'b1;
    $display("fault: %s.%s.%s bit %0d stuck at %0d", fault_stop, fault_bank,
             fault_half, fault_bit, fault_value);
  endtask

  initial begin
    logic [31:0] control;
    logic [31:0] status;
    longint started;
    bit busy_seen;

    set_fault();

    // Both resets, longer than their minimum lengths
    repeat (8) @(posedge ctl_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    reg_access(1'b1, MBIST_CONTROL, 32'h1, control);
    started = cycle;

    busy_seen = 1'b0;
    do begin
      repeat (200) @(posedge clk);
      reg_access(1'b0, MBIST_CONTROL, '0, control);
      busy_seen |= control[1];
    end while (!control[2] && cycle - started < 4 * CYCLE_LIMIT && errors == 0);

    $display("MBIST_CONTROL %h, %0d cycles from start to done", control, control[27:16]);
    if (!control[2]) begin
      fail("MBIST never reported done");
    end
    if (control[1]) begin
      fail("MBIST busy together with done");
    end
    if (!busy_seen) begin
      fail("MBIST never reported busy");
    end
    if (control[27:16] >= CYCLE_LIMIT || control[27:16] < MARCH_OPERATIONS) begin
      fail($sformatf("MBIST took %0d cycles, limit %0d", control[27:16], CYCLE_LIMIT));
    end

    for (int s = 0; s < STOPS; s++) begin
      reg_access(1'b0, {4'(s), BIST_STATUS}, '0, status);
      $display("stop %0d BIST_STATUS %h", s, status);
      if (status !== {24'h0, expected[s]}) begin
        fail($sformatf("stop %0d BIST_STATUS %h, expected %h", s, status, expected[s]));
      end
    end

    if (errors == 0 && fault_stop != "") begin
      $display("MBIST PASS: the faulty macro alone failed");
    end else if (errors == 0) begin
      $display("MBIST PASS: all 64 macros passed");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
