// Ring path alone across a minimum-length rst_n, with the top's reset
// synchronizer fed top_delay_ps after the stops'. Counts slots that leave
// stop 0 valid or marked after every domain has left reset.
`timescale 1ns/1ps
module return_reset_tb;
  import hwq_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic pin_rst_n = 1'b1;
  logic top_rst_n;
  int   top_delay_ps;
  int   inject_offset;
  int   marked;
  int   low_cycles;
  int   tail_cycles;

  always @(pin_rst_n) top_rst_n <= #(top_delay_ps * 1ps) pin_rst_n;

  // Reset synchronizers
  logic [7:0] stop_port_rst_n;
  logic [7:0] stop_core_rst_n;
  logic top_port_rst_n;
  logic top_core_rst_n;

  for (genvar s = 0; s < 8; s++) begin : g_sync
    hwq_reset_sync u_sync (.clk(clk), .rst_n(pin_rst_n), .port_rst_n(stop_port_rst_n[s]), .core_rst_n(stop_core_rst_n[s]));
  end
  hwq_reset_sync u_top_sync (.clk(clk), .rst_n(top_rst_n), .port_rst_n(top_port_rst_n), .core_rst_n(top_core_rst_n));

  // Ring
  logic [7:0][159:0] stop_flit;
  logic [159:0] return_in;
  logic [2:0][159:0] return_flit;
  logic [159:0] gateway_in;
  logic [159:0] gateway_flit;
  logic [159:0] inject_flit;
  logic inject;
  logic [1:0] return_rst_n;
  logic [7:0] eject_valid;

  for (genvar s = 0; s < 8; s++) begin : g_stop
    hwq_station #(.DISCARD_UNKNOWN(1'b0)) u_station (
      .clk(clk), .rst_n(stop_core_rst_n[s]), .endpoint(4'(s)), .mark_wait(8'd16),
      .ring_in_flit(s == 0 ? return_flit[2] : stop_flit[(s + 7) % 8]),
      .ring_out_flit(stop_flit[s]),
      .eject_valid(eject_valid[s]), .eject_flit(),
      .update_valid(1'b0), .update_flit('0), .update_taken(),
      .data_valid(1'b0), .data_flit('0), .data_taken(),
      .discard_event(), .parity_event());
  end

  assign gateway_in = inject ? inject_flit : stop_flit[7];

  hwq_station #(.DISCARD_UNKNOWN(1'b1)) u_gateway_station (
    .clk(clk), .rst_n(top_core_rst_n), .endpoint(4'(GATEWAY)), .mark_wait(8'd16),
    .ring_in_flit(gateway_in), .ring_out_flit(gateway_flit),
    .eject_valid(), .eject_flit(),
    .update_valid(1'b0), .update_flit('0), .update_taken(),
    .data_valid(1'b0), .data_flit('0), .data_taken(),
    .discard_event(), .parity_event());

  hwq_return_stage u_return0 (.clk(clk), .rst_n(top_core_rst_n), .rst_out_n(return_rst_n[0]), .flit_in(gateway_flit), .flit_out(return_flit[0]));
  hwq_return_stage u_return1 (.clk(clk), .rst_n(return_rst_n[0]), .rst_out_n(return_rst_n[1]), .flit_in(return_flit[0]), .flit_out(return_flit[1]));
  hwq_return_stage u_return2 (.clk(clk), .rst_n(return_rst_n[1]), .rst_out_n(), .flit_in(return_flit[1]), .flit_out(return_flit[2]));

  // Everything out of reset, including the return stages' copies
  logic all_out;
  assign all_out = (&stop_core_rst_n) & top_core_rst_n & (&return_rst_n) & u_return2.local_rst_n;

  int cycle = 0;
  int fall_cycle;
  int seen_after;
  int ejects_after;
  always @(posedge clk) cycle <= cycle + 1;

  // Count cycles, after every domain has left reset, in which stop 0's input
  // carries a valid or marked slot, and ejects at stop 3
  logic reset_acted = 1'b0;
  always @(posedge clk) begin
    if (!all_out && cycle > fall_cycle) reset_acted <= 1'b1;
    if (all_out && reset_acted) begin
      if (stop_flit[0][H_VALID] || stop_flit[0][H_MARK]) seen_after <= seen_after + 1;
      if (eject_valid[3]) ejects_after <= ejects_after + 1;
    end
  end

  initial begin
    if (!$value$plusargs("top_delay_ps=%d", top_delay_ps)) top_delay_ps = 0;
    if (!$value$plusargs("offset=%d", inject_offset)) inject_offset = 0;
    if (!$value$plusargs("marked=%d", marked)) marked = 0;
    if (!$value$plusargs("low=%d", low_cycles)) low_cycles = 4;
    if (!$value$plusargs("tail=%d", tail_cycles)) tail_cycles = 60;
    inject = 1'b0;
    seen_after = 0;
    ejects_after = 0;
    fall_cycle = 1000000;
    inject_flit = '0;
    if (marked != 0) begin
      // Reserved slot: valid low, mark high
      inject_flit[H_MARK] = 1'b1;
      inject_flit[H_PARITY] = 1'b1;
    end else begin
      // Unmarked data flit for stop 3, good parity
      inject_flit[H_VALID] = 1'b1;
      inject_flit[H_DEST_HI:H_DEST_LO] = 4'd3;
      inject_flit[H_PARITY] = ^inject_flit[159:129];
    end

    // Power-up reset, long
    pin_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.3 pin_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // Edge P0 now. rst_n falls 0.3 ns before edge P1 at the stops'
    // synchronizers and rises 0.3 ns before edge P1 + low. The flit is on
    // the gateway input in the cycle before edge P1 + offset.
    fork
      begin
        #0.7 pin_rst_n = 1'b0;
        fall_cycle = cycle;
        #(low_cycles * 1.0) pin_rst_n = 1'b1;
      end
      begin
        #((inject_offset) * 1.0 + 0.1) inject = 1'b1;
        #1.0 inject = 1'b0;
      end
    join
    repeat (tail_cycles) @(posedge clk);
    $display("top_delay_ps=%0d low=%0d offset=%0d marked=%0d: valid or marked slots leaving stop 0 after reset %0d, ejects at stop 3 after reset %0d",
             top_delay_ps, low_cycles, inject_offset, marked, seen_after, ejects_after);
    $finish;
  end
endmodule
