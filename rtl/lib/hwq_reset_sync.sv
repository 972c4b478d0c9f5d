// Reset synchronizer with two outputs. port_rst_n clears the ready and valid
// output registers one edge before core_rst_n clears the logic behind them,
// so no handshake completes on an edge where the core is in reset. Assertion
// is synchronous too, so outputs never change inside a neighbour's setup window.
module hwq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic synced_rst_n;
  logic core_stage;

  hwq_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_rst_n)
  );

  always_ff @(posedge clk) begin
    core_stage <= synced_rst_n;
  end

  assign core_rst_n = core_stage;
  assign port_rst_n = synced_rst_n & core_stage;

endmodule
