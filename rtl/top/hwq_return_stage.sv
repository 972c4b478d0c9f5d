// One register of the return path along the south strip. The stage keeps a
// local copy of the core reset, one cycle late, because the reset net would
// otherwise cross a millimetre of the strip in one cycle. The ring is idle for
// far longer than that cycle after every reset, since all queues and handles
// reset disabled.
module hwq_return_stage
  import hwq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FLIT_BITS-1:0] flit_in,
  output logic [FLIT_BITS-1:0] flit_out
);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      flit_out <= '0;
    end else begin
      flit_out <= flit_in;
    end
  end

endmodule
