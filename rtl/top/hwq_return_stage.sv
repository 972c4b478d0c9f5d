// One register of the return path along the south strip. The stage keeps a
// local copy of the reset, one cycle after its input, and passes that copy on
// to the next stage, so no reset wire spans more than one stage's leg of the
// strip in a cycle: the first stage takes the core reset, and the last one
// clears three cycles after it. A flit sent before the reset can therefore
// reach stop 0 three cycles late, which the minimum length of rst_n covers.
module hwq_return_stage
  import hwq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 rst_out_n,
  input  logic [FLIT_BITS-1:0] flit_in,
  output logic [FLIT_BITS-1:0] flit_out
);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign rst_out_n = local_rst_n;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      flit_out <= '0;
    end else begin
      flit_out <= flit_in;
    end
  end

endmodule
