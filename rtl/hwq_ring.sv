// Queue ring top: eight stops, gateway, return path, MBIST controller,
// register bridge and configuration bus.
module hwq_ring (
  input  logic           clk,
  input  logic           ctl_clk,
  input  logic           rst_n,
  input  logic           ctl_rst_n,

  // Client ports, packed by stop
  input  logic [7:0]     client_wr_valid,
  output logic [7:0]     client_wr_ready,
  input  logic [39:0]    client_wr_queue,
  input  logic [1023:0]  client_wr_data,
  input  logic [7:0]     client_rd_valid,
  output logic [7:0]     client_rd_ready,
  input  logic [39:0]    client_rd_queue,
  output logic [7:0]     client_rsp_valid,
  input  logic [7:0]     client_rsp_ready,
  output logic [7:0]     client_rsp_empty,
  output logic [1023:0]  client_rsp_data,

  // NoC gateway
  input  logic           noc_in_valid,
  output logic           noc_in_ready,
  input  logic [2:0]     noc_in_queue,
  input  logic [127:0]   noc_in_data,
  output logic           noc_out_valid,
  input  logic           noc_out_ready,
  output logic [2:0]     noc_out_queue,
  output logic [127:0]   noc_out_data,

  // Register port
  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,

  // Test
  input  logic           bist_mode,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [67:0]    scan_in,
  output logic [67:0]    scan_out
);

endmodule
