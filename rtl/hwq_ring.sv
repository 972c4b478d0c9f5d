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

  import hwq_pkg::*;

  // Resets of the top's two domains
  logic port_rst_n;
  logic core_rst_n;
  logic ctl_port_rst_n;
  logic ctl_core_rst_n;

  hwq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  hwq_reset_sync u_ctl_reset_sync (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_n),
    .port_rst_n (ctl_port_rst_n),
    .core_rst_n (ctl_core_rst_n)
  );

  // Ring registers in one turn
  localparam int RETURN_STAGES = 3;
  localparam int TURN_REGISTERS = STOPS + 1 + RETURN_STAGES;

  // Elaboration fails on the missing module below if the turn differs from
  // RING_SLOTS, because every station counts its slot phase modulo RING_SLOTS.
  if (TURN_REGISTERS != RING_SLOTS) begin : g_ring_slots_check
    hwq_ring_slots_mismatch u_mismatch ();
  end

  logic [STOPS-1:0][FLIT_BITS-1:0] stop_flit;
  logic [FLIT_BITS-1:0]            gateway_flit;
  logic [RETURN_STAGES-1:0][FLIT_BITS-1:0] return_flit;

  // Configuration bus
  logic [STOPS-1:0]       cfg_req_valid;
  logic                   cfg_req_write;
  logic [11:0]            cfg_req_addr;
  logic [31:0]            cfg_req_wdata;
  logic [STOPS-1:0]       cfg_rsp_valid;
  logic [STOPS-1:0][31:0] cfg_rsp_rdata;

  // MBIST command broadcast
  logic                      bist_cmd_valid;
  logic                      bist_cmd_write;
  logic                      bist_cmd_read;
  logic                      bist_cmd_clear;
  logic [BIST_ADDR_BITS-1:0] bist_cmd_addr;
  logic                      bist_cmd_data;
  logic                      bist_cmd_expect;

  // Stops, west to east
  hwq_stop u_stop0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd0),
    .client_wr_valid  (client_wr_valid[0]),
    .client_wr_ready  (client_wr_ready[0]),
    .client_wr_queue  (client_wr_queue[4:0]),
    .client_wr_data   (client_wr_data[127:0]),
    .client_rd_valid  (client_rd_valid[0]),
    .client_rd_ready  (client_rd_ready[0]),
    .client_rd_queue  (client_rd_queue[4:0]),
    .client_rsp_valid (client_rsp_valid[0]),
    .client_rsp_ready (client_rsp_ready[0]),
    .client_rsp_empty (client_rsp_empty[0]),
    .client_rsp_data  (client_rsp_data[127:0]),
    .ring_in_flit     (return_flit[2]),
    .ring_out_flit    (stop_flit[0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[0]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[0]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  hwq_stop u_stop1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd1),
    .client_wr_valid  (client_wr_valid[1]),
    .client_wr_ready  (client_wr_ready[1]),
    .client_wr_queue  (client_wr_queue[9:5]),
    .client_wr_data   (client_wr_data[255:128]),
    .client_rd_valid  (client_rd_valid[1]),
    .client_rd_ready  (client_rd_ready[1]),
    .client_rd_queue  (client_rd_queue[9:5]),
    .client_rsp_valid (client_rsp_valid[1]),
    .client_rsp_ready (client_rsp_ready[1]),
    .client_rsp_empty (client_rsp_empty[1]),
    .client_rsp_data  (client_rsp_data[255:128]),
    .ring_in_flit     (stop_flit[0]),
    .ring_out_flit    (stop_flit[1]),
    .cfg_req_valid    (cfg_req_valid[1]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[1]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[1]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  hwq_stop u_stop2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd2),
    .client_wr_valid  (client_wr_valid[2]),
    .client_wr_ready  (client_wr_ready[2]),
    .client_wr_queue  (client_wr_queue[14:10]),
    .client_wr_data   (client_wr_data[383:256]),
    .client_rd_valid  (client_rd_valid[2]),
    .client_rd_ready  (client_rd_ready[2]),
    .client_rd_queue  (client_rd_queue[14:10]),
    .client_rsp_valid (client_rsp_valid[2]),
    .client_rsp_ready (client_rsp_ready[2]),
    .client_rsp_empty (client_rsp_empty[2]),
    .client_rsp_data  (client_rsp_data[383:256]),
    .ring_in_flit     (stop_flit[1]),
    .ring_out_flit    (stop_flit[2]),
    .cfg_req_valid    (cfg_req_valid[2]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[2]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[2]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  hwq_stop u_stop3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd3),
    .client_wr_valid  (client_wr_valid[3]),
    .client_wr_ready  (client_wr_ready[3]),
    .client_wr_queue  (client_wr_queue[19:15]),
    .client_wr_data   (client_wr_data[511:384]),
    .client_rd_valid  (client_rd_valid[3]),
    .client_rd_ready  (client_rd_ready[3]),
    .client_rd_queue  (client_rd_queue[19:15]),
    .client_rsp_valid (client_rsp_valid[3]),
    .client_rsp_ready (client_rsp_ready[3]),
    .client_rsp_empty (client_rsp_empty[3]),
    .client_rsp_data  (client_rsp_data[511:384]),
    .ring_in_flit     (stop_flit[2]),
    .ring_out_flit    (stop_flit[3]),
    .cfg_req_valid    (cfg_req_valid[3]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[3]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[3]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  hwq_stop u_stop4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd4),
    .client_wr_valid  (client_wr_valid[4]),
    .client_wr_ready  (client_wr_ready[4]),
    .client_wr_queue  (client_wr_queue[24:20]),
    .client_wr_data   (client_wr_data[639:512]),
    .client_rd_valid  (client_rd_valid[4]),
    .client_rd_ready  (client_rd_ready[4]),
    .client_rd_queue  (client_rd_queue[24:20]),
    .client_rsp_valid (client_rsp_valid[4]),
    .client_rsp_ready (client_rsp_ready[4]),
    .client_rsp_empty (client_rsp_empty[4]),
    .client_rsp_data  (client_rsp_data[639:512]),
    .ring_in_flit     (stop_flit[3]),
    .ring_out_flit    (stop_flit[4]),
    .cfg_req_valid    (cfg_req_valid[4]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[4]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[4]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  hwq_stop u_stop5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd5),
    .client_wr_valid  (client_wr_valid[5]),
    .client_wr_ready  (client_wr_ready[5]),
    .client_wr_queue  (client_wr_queue[29:25]),
    .client_wr_data   (client_wr_data[767:640]),
    .client_rd_valid  (client_rd_valid[5]),
    .client_rd_ready  (client_rd_ready[5]),
    .client_rd_queue  (client_rd_queue[29:25]),
    .client_rsp_valid (client_rsp_valid[5]),
    .client_rsp_ready (client_rsp_ready[5]),
    .client_rsp_empty (client_rsp_empty[5]),
    .client_rsp_data  (client_rsp_data[767:640]),
    .ring_in_flit     (stop_flit[4]),
    .ring_out_flit    (stop_flit[5]),
    .cfg_req_valid    (cfg_req_valid[5]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[5]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[5]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  hwq_stop u_stop6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd6),
    .client_wr_valid  (client_wr_valid[6]),
    .client_wr_ready  (client_wr_ready[6]),
    .client_wr_queue  (client_wr_queue[34:30]),
    .client_wr_data   (client_wr_data[895:768]),
    .client_rd_valid  (client_rd_valid[6]),
    .client_rd_ready  (client_rd_ready[6]),
    .client_rd_queue  (client_rd_queue[34:30]),
    .client_rsp_valid (client_rsp_valid[6]),
    .client_rsp_ready (client_rsp_ready[6]),
    .client_rsp_empty (client_rsp_empty[6]),
    .client_rsp_data  (client_rsp_data[895:768]),
    .ring_in_flit     (stop_flit[5]),
    .ring_out_flit    (stop_flit[6]),
    .cfg_req_valid    (cfg_req_valid[6]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[6]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[6]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48])
  );

  hwq_stop u_stop7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (3'd7),
    .client_wr_valid  (client_wr_valid[7]),
    .client_wr_ready  (client_wr_ready[7]),
    .client_wr_queue  (client_wr_queue[39:35]),
    .client_wr_data   (client_wr_data[1023:896]),
    .client_rd_valid  (client_rd_valid[7]),
    .client_rd_ready  (client_rd_ready[7]),
    .client_rd_queue  (client_rd_queue[39:35]),
    .client_rsp_valid (client_rsp_valid[7]),
    .client_rsp_ready (client_rsp_ready[7]),
    .client_rsp_empty (client_rsp_empty[7]),
    .client_rsp_data  (client_rsp_data[1023:896]),
    .ring_in_flit     (stop_flit[6]),
    .ring_out_flit    (stop_flit[7]),
    .cfg_req_valid    (cfg_req_valid[7]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[7]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[7]),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_read    (bist_cmd_read),
    .bist_cmd_clear   (bist_cmd_clear),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_expect  (bist_cmd_expect),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56])
  );

  // Gateway, east of stop 7
  logic        gateway_req_valid;
  logic [31:0] gateway_rsp_rdata;

  hwq_gateway u_gateway (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .core_rst_n    (core_rst_n),
    .test_enable   (scan_mode),
    .ring_in_flit  (stop_flit[7]),
    .ring_out_flit (gateway_flit),
    .noc_in_valid  (noc_in_valid),
    .noc_in_ready  (noc_in_ready),
    .noc_in_queue  (noc_in_queue),
    .noc_in_data   (noc_in_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .noc_out_queue (noc_out_queue),
    .noc_out_data  (noc_out_data),
    .cfg_req_valid (gateway_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_rdata (gateway_rsp_rdata)
  );

  // Return path along the south strip, east to west. Each stage's reset copy
  // feeds the next stage's.
  logic [RETURN_STAGES-2:0] return_rst_n;

  hwq_return_stage u_return0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rst_out_n (return_rst_n[0]),
    .flit_in   (gateway_flit),
    .flit_out  (return_flit[0])
  );

  hwq_return_stage u_return1 (
    .clk       (clk),
    .rst_n     (return_rst_n[0]),
    .rst_out_n (return_rst_n[1]),
    .flit_in   (return_flit[0]),
    .flit_out  (return_flit[1])
  );

  hwq_return_stage u_return2 (
    .clk       (clk),
    .rst_n     (return_rst_n[1]),
    .rst_out_n (),
    .flit_in   (return_flit[1]),
    .flit_out  (return_flit[2])
  );

  // Register port
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_response;
  logic [31:0] bus_rdata;

  hwq_reg_bridge u_reg_bridge (
    .ctl_clk        (ctl_clk),
    .ctl_port_rst_n (ctl_port_rst_n),
    .ctl_core_rst_n (ctl_core_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .core_rst_n     (core_rst_n),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_response   (bus_response),
    .bus_rdata      (bus_rdata)
  );

  logic        control_req_valid;
  logic [31:0] control_rsp_rdata;

  hwq_cfg_bus u_cfg_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (bus_request),
    .request_write     (bus_write),
    .request_addr      (bus_addr),
    .request_wdata     (bus_wdata),
    .response          (bus_response),
    .response_rdata    (bus_rdata),
    .stop_req_valid    (cfg_req_valid),
    .gateway_req_valid (gateway_req_valid),
    .control_req_valid (control_req_valid),
    .req_write         (cfg_req_write),
    .req_addr          (cfg_req_addr),
    .req_wdata         (cfg_req_wdata),
    .stop_rsp_valid    (cfg_rsp_valid),
    .stop_rsp_rdata    (cfg_rsp_rdata),
    .gateway_rsp_rdata (gateway_rsp_rdata),
    .control_rsp_rdata (control_rsp_rdata)
  );

  // Control registers and MBIST
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [11:0] mbist_cycles;

  hwq_control_regs u_control_regs (
    .req_valid    (control_req_valid),
    .req_write    (cfg_req_write),
    .req_addr     (cfg_req_addr),
    .req_wdata    (cfg_req_wdata),
    .rsp_rdata    (control_rsp_rdata),
    .mbist_start  (mbist_start),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_cycles (mbist_cycles)
  );

  hwq_mbist_controller u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .start           (mbist_start),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .cycles          (mbist_cycles),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_read   (bist_cmd_read),
    .bist_cmd_clear  (bist_cmd_clear),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_cmd_expect (bist_cmd_expect)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[67:64] = '0;

endmodule
