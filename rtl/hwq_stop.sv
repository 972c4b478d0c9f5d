// Ring stop partition: ring station, client port, credit and queue tables,
// pointer coalescer, four SRAM banks, MBIST port and stop registers.
module hwq_stop (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    stop_id,

  // Client write channel
  input  logic          client_wr_valid,
  output logic          client_wr_ready,
  input  logic [4:0]    client_wr_queue,
  input  logic [127:0]  client_wr_data,

  // Client read channel
  input  logic          client_rd_valid,
  output logic          client_rd_ready,
  input  logic [4:0]    client_rd_queue,
  output logic          client_rsp_valid,
  input  logic          client_rsp_ready,
  output logic          client_rsp_empty,
  output logic [127:0]  client_rsp_data,

  // Ring
  input  logic [159:0]  ring_in_flit,
  output logic [159:0]  ring_out_flit,

  // Configuration bus
  input  logic          cfg_req_valid,
  input  logic          cfg_req_write,
  input  logic [11:0]   cfg_req_addr,
  input  logic [31:0]   cfg_req_wdata,
  output logic          cfg_rsp_valid,
  output logic [31:0]   cfg_rsp_rdata,

  // MBIST
  input  logic          bist_mode,
  input  logic          bist_cmd_valid,
  input  logic          bist_cmd_write,
  input  logic          bist_cmd_read,
  input  logic          bist_cmd_clear,
  input  logic [6:0]    bist_cmd_addr,
  input  logic          bist_cmd_data,
  input  logic          bist_cmd_expect,

  // Scan
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
