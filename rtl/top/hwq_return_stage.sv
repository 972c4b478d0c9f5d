// One register of the return path along the south strip
module hwq_return_stage
  import hwq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FLIT_BITS-1:0] flit_in,
  output logic [FLIT_BITS-1:0] flit_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_out <= '0;
    end else begin
      flit_out <= flit_in;
    end
  end

endmodule
