// Control registers of target 9, answered in the cycle of the request
module hwq_control_regs
  import hwq_pkg::*;
(
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic [31:0] rsp_rdata,

  // MBIST controller
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [11:0] mbist_cycles
);

  localparam logic [11:0] MBIST_CONTROL = 12'h000;
  localparam logic [11:0] RING_INFO = 12'h001;

  logic read;
  logic [31:0] read_data;

  assign read = req_valid & ~req_write;

  always_comb begin
    case (req_addr)
      MBIST_CONTROL: read_data = {4'b0, mbist_cycles, 13'b0, mbist_done, mbist_busy, 1'b0};
      RING_INFO: read_data = {24'b0, 4'(STOPS), 4'(RING_SLOTS)};
      default: read_data = '0;
    endcase
  end

  assign rsp_rdata = read ? read_data : '0;
  assign mbist_start = req_valid & req_write & (req_addr == MBIST_CONTROL) & req_wdata[0];

endmodule
