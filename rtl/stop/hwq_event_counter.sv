// Saturating 16-bit event counter. An event on the clearing edge counts after
// the clear.
module hwq_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 16'(event_in);
    end else if (event_in && count != 16'hffff) begin
      count <= count + 1'b1;
    end
  end

endmodule
