// Behavioural model of the kit's 128 x 64 1R1W register file, with the pins
// of its abstract. The kit's own model has other ports.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] stored;

  // Fault selection from the testbench package
  function automatic bit path_has(string path, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_faulty(string path);
    return path_has(path, sram_fault_pkg::fault_stop)
         & path_has(path, sram_fault_pkg::fault_bank)
         & path_has(path, sram_fault_pkg::fault_half);
  endfunction

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port: the address is latched on the edge, data follows it. A read
  // and a write of one address on one edge give no defined data, which the
  // model shows as the inverted old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      stored = memory[raddr_in];
      if (wen_in && waddr_in == raddr_in) begin
        stored = ~stored;
      end
      if (is_faulty($sformatf("%m"))) begin
        stored[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
      end
      rdata_out <= stored;
    end
  end

endmodule
