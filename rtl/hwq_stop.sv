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

  import hwq_pkg::*;

  // Resets
  logic port_rst_n;
  logic core_rst_n;

  hwq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  logic [ENDPOINT_BITS-1:0] endpoint;

  assign endpoint = {1'b0, stop_id};

  // Client port
  logic                   head_valid;
  logic [4:0]             head_queue;
  logic [127:0]           head_data;
  logic                   head_pop;
  logic                   request_valid;
  logic [QUEUES-1:0]      request_select;
  logic                   lookup_empty;
  logic [ENTRY_BITS-1:0]  lookup_addr;
  logic [BANKS-1:0][127:0] bank_data;

  hwq_client_port u_client_port (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .port_rst_n       (port_rst_n),
    .test_enable      (scan_mode),
    .client_wr_valid  (client_wr_valid),
    .client_wr_ready  (client_wr_ready),
    .client_wr_queue  (client_wr_queue),
    .client_wr_data   (client_wr_data),
    .head_valid       (head_valid),
    .head_queue       (head_queue),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .client_rd_valid  (client_rd_valid),
    .client_rd_ready  (client_rd_ready),
    .client_rd_queue  (client_rd_queue),
    .client_rsp_valid (client_rsp_valid),
    .client_rsp_ready (client_rsp_ready),
    .client_rsp_empty (client_rsp_empty),
    .client_rsp_data  (client_rsp_data),
    .request_valid    (request_valid),
    .request_select   (request_select),
    .lookup_empty     (lookup_empty),
    .lookup_bank      (lookup_addr[8:7]),
    .bank_data        (bank_data)
  );

  // Credit check of the head write
  logic [4:0]   table_index;
  logic [31:0]  table_data;
  logic         handle_write;
  logic         handle_reject;
  logic [31:0]  handle_config;
  logic [31:0]  handle_points;
  logic         handle_enable;
  logic         handle_space;
  logic [3:0]   handle_dest;
  logic [4:0]   handle_queue;
  logic [9:0]   handle_pointer;
  logic         data_valid;
  logic         data_taken;
  logic [159:0] data_flit;
  logic         write_drop;
  logic         eject_valid;
  logic [159:0] eject_flit;
  logic         update_in;
  logic         update_drop;

  hwq_credit_table #(
    .HANDLES (QUEUES)
  ) u_credit_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_mode),
    .config_write   (handle_write),
    .config_handle  (table_index),
    .config_data    (table_data),
    .config_reject  (handle_reject),
    .reg_handle     (table_index),
    .reg_config     (handle_config),
    .reg_points     (handle_points),
    .lookup_handle  (head_queue),
    .lookup_enable  (handle_enable),
    .lookup_space   (handle_space),
    .lookup_dest    (handle_dest),
    .lookup_queue   (handle_queue),
    .lookup_pointer (handle_pointer),
    .injected       (data_taken),
    .update_valid   (update_in),
    .update_handle  (eject_flit[H_QUEUE_HI:H_QUEUE_LO]),
    .update_source  (eject_flit[H_SOURCE_HI:H_SOURCE_LO]),
    .update_tag     (eject_flit[H_TAG_HI:H_TAG_LO]),
    .update_pointer (eject_flit[H_POINTER_HI:H_POINTER_LO]),
    .update_drop    (update_drop)
  );

  // A write to a disabled or missing handle is taken and dropped
  assign data_valid = head_valid & handle_enable & handle_space;
  assign write_drop = head_valid & ~handle_enable;
  assign head_pop = data_taken | write_drop;
  assign data_flit = {1'b1, KIND_DATA, 1'b0, handle_dest, handle_queue, endpoint,
                      head_queue, handle_pointer, 1'b0, head_data};

  // Ring station
  logic         update_valid;
  logic [159:0] update_flit;
  logic         update_taken;
  logic         parity_error;
  logic [4:0]   threshold;
  logic [7:0]   mark_wait;

  hwq_station #(
    .DISCARD_UNKNOWN (1'b0)
  ) u_station (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .endpoint      (endpoint),
    .mark_wait     (mark_wait),
    .ring_in_flit  (ring_in_flit),
    .ring_out_flit (ring_out_flit),
    .eject_valid   (eject_valid),
    .eject_flit    (eject_flit),
    .update_valid  (update_valid),
    .update_flit   (update_flit),
    .update_taken  (update_taken),
    .data_valid    (data_valid),
    .data_flit     (data_flit),
    .data_taken    (data_taken),
    .discard_event (),
    .parity_event  (parity_error)
  );

  assign update_in = eject_valid & (eject_flit[H_KIND] == KIND_UPDATE);

  // Queue table
  logic                     queue_write;
  logic                     queue_reject;
  logic [31:0]              queue_config;
  logic [31:0]              queue_points;
  logic [9:0]               queue_sent;
  logic                     check_valid;
  logic                     write_valid;
  logic [ENTRY_BITS-1:0]    write_addr;
  logic                     data_drop;
  logic [QUEUES-1:0]        update_select;
  logic [3:0]               update_endpoint;
  logic [4:0]               update_handle;
  logic [9:0]               update_pointer;
  logic [QUEUES-1:0]        queue_enable;
  logic [QUEUES-1:0][3:0]   queue_size;
  logic [QUEUES-1:0][9:0]   queue_count;
  logic [QUEUES-1:0]        queue_waiting;

  assign check_valid = eject_valid & (eject_flit[H_KIND] == KIND_DATA);

  hwq_queue_table u_queue_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_mode),
    .config_write    (queue_write),
    .config_queue    (table_index),
    .config_data     (table_data),
    .config_reject   (queue_reject),
    .reg_queue       (table_index),
    .reg_config      (queue_config),
    .reg_points      (queue_points),
    .reg_sent        (queue_sent),
    .lookup_valid    (request_valid),
    .lookup_select   (request_select),
    .lookup_empty    (lookup_empty),
    .lookup_addr     (lookup_addr),
    .check_valid     (check_valid),
    .check_queue     (eject_flit[H_QUEUE_HI:H_QUEUE_LO]),
    .check_source    (eject_flit[H_SOURCE_HI:H_SOURCE_LO]),
    .check_tag       (eject_flit[H_TAG_HI:H_TAG_LO]),
    .check_pointer   (eject_flit[H_POINTER_HI:H_POINTER_LO]),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_drop      (data_drop),
    .update_select   (update_select),
    .update_sent     (update_taken),
    .update_endpoint (update_endpoint),
    .update_handle   (update_handle),
    .update_pointer  (update_pointer),
    .queue_enable    (queue_enable),
    .queue_size      (queue_size),
    .queue_count     (queue_count)
  );

  // Pointer coalescer
  hwq_coalescer u_coalescer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .endpoint        (endpoint),
    .threshold       (threshold),
    .queue_enable    (queue_enable),
    .queue_size      (queue_size),
    .queue_count     (queue_count),
    .waiting         (queue_waiting),
    .update_select   (update_select),
    .update_endpoint (update_endpoint),
    .update_handle   (update_handle),
    .update_pointer  (update_pointer),
    .update_valid    (update_valid),
    .update_flit     (update_flit),
    .update_taken    (update_taken)
  );

  // MBIST port
  logic                      bist_read;
  logic                      bist_write;
  logic [BANK_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_clear;
  logic                      compare_enable;
  logic                      compare_expect;

  hwq_bist_port u_bist_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_read   (bist_cmd_read),
    .bist_cmd_clear  (bist_cmd_clear),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_cmd_expect (bist_cmd_expect),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .compare_enable  (compare_enable),
    .compare_expect  (compare_expect)
  );

  // One write data register serves the four banks, which saves 384 flops of
  // the scan budget. Each bank keeps its own address and enable.
  logic         write_clk;
  logic [127:0] write_data;

  hwq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= eject_flit[127:0];
  end

  // Banks, bank = entry[8:7]
  logic [BANKS-1:0]  read_enable;
  logic [BANKS-1:0]  write_enable;
  logic [MACROS-1:0] bist_fail;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = request_valid & ~lookup_empty & (lookup_addr[8:7] == 2'(b));
      write_enable[b] = write_valid & (write_addr[8:7] == 2'(b));
    end
  end

  hwq_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_mode),
    .bist_mode      (bist_mode),
    .read_enable    (read_enable[0]),
    .read_addr      (lookup_addr[6:0]),
    .read_data      (bank_data[0]),
    .write_valid    (write_enable[0]),
    .write_addr     (write_addr[6:0]),
    .write_data     (write_data),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail           (bist_fail[1:0])
  );

  hwq_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_mode),
    .bist_mode      (bist_mode),
    .read_enable    (read_enable[1]),
    .read_addr      (lookup_addr[6:0]),
    .read_data      (bank_data[1]),
    .write_valid    (write_enable[1]),
    .write_addr     (write_addr[6:0]),
    .write_data     (write_data),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail           (bist_fail[3:2])
  );

  hwq_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_mode),
    .bist_mode      (bist_mode),
    .read_enable    (read_enable[2]),
    .read_addr      (lookup_addr[6:0]),
    .read_data      (bank_data[2]),
    .write_valid    (write_enable[2]),
    .write_addr     (write_addr[6:0]),
    .write_data     (write_data),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail           (bist_fail[5:4])
  );

  hwq_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_mode),
    .bist_mode      (bist_mode),
    .read_enable    (read_enable[3]),
    .read_addr      (lookup_addr[6:0]),
    .read_data      (bank_data[3]),
    .write_valid    (write_enable[3]),
    .write_addr     (write_addr[6:0]),
    .write_data     (write_data),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail           (bist_fail[7:6])
  );

  // Stop registers
  hwq_stop_regs u_regs (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (port_rst_n),
    .test_enable   (scan_mode),
    .stop_id       (stop_id),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .table_index   (table_index),
    .table_data    (table_data),
    .queue_write   (queue_write),
    .queue_reject  (queue_reject),
    .queue_config  (queue_config),
    .queue_points  (queue_points),
    .queue_sent    (queue_sent),
    .queue_waiting (queue_waiting),
    .handle_write  (handle_write),
    .handle_reject (handle_reject),
    .handle_config (handle_config),
    .handle_points (handle_points),
    .threshold     (threshold),
    .mark_wait     (mark_wait),
    .write_drop    (write_drop),
    .data_drop     (data_drop),
    .update_drop   (update_drop),
    .parity_error  (parity_error),
    .bist_fail     (bist_fail)
  );

  // Scan chains are stitched by the flow, which also connects scan_en
  assign scan_out = '0;

endmodule
