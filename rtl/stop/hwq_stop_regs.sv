// Stop registers on the configuration bus. A request is registered, decoded
// and performed in the next cycle, and its response register answers exactly
// two cycles after the request, writes with zero data. The counters saturate,
// and a write clears them.
module hwq_stop_regs
  import hwq_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                port_rst_n,
  input  logic                test_enable,
  input  logic [2:0]          stop_id,

  // Configuration bus
  input  logic                cfg_req_valid,
  input  logic                cfg_req_write,
  input  logic [11:0]         cfg_req_addr,
  input  logic [31:0]         cfg_req_wdata,
  output logic                cfg_rsp_valid,
  output logic [31:0]         cfg_rsp_rdata,

  // Queue and handle tables
  output logic [4:0]          table_index,
  output logic [31:0]         table_data,
  output logic                queue_write,
  input  logic                queue_reject,
  input  logic [31:0]         queue_config,
  input  logic [31:0]         queue_points,
  input  logic [9:0]          queue_sent,
  input  logic [QUEUES-1:0]   queue_waiting,
  output logic                handle_write,
  input  logic                handle_reject,
  input  logic [31:0]         handle_config,
  input  logic [31:0]         handle_points,

  // CONTROL
  output logic [4:0]          threshold,
  output logic [7:0]          mark_wait,

  // Events
  input  logic                write_drop,
  input  logic                data_drop,
  input  logic                update_drop,
  input  logic                parity_error,
  input  logic [MACROS-1:0]   bist_fail
);

  // Request register
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic        request_clk;

  hwq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    table_data <= cfg_req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  // Decode
  logic       queue_area;
  logic       handle_area;
  logic       index_valid;
  logic [1:0] field;
  logic       read;
  logic       write;

  assign table_index = request_addr[6:2];
  assign field = request_addr[1:0];
  assign index_valid = {1'b0, table_index} < 6'(QUEUES);
  assign queue_area = (request_addr[11:7] == 5'h00) & index_valid;
  assign handle_area = (request_addr[11:7] == 5'h02) & index_valid;
  assign read = request_valid & ~request_write;
  assign write = request_valid & request_write;
  assign queue_write = write & queue_area & (field == 2'd0);
  assign handle_write = write & handle_area & (field == 2'd0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      threshold <= THRESHOLD_RESET;
      mark_wait <= MARK_WAIT_RESET;
    end else if (write && request_addr == REG_CONTROL) begin
      threshold <= table_data[4:0];
      mark_wait <= table_data[15:8];
    end
  end

  // Counters
  logic [15:0] write_drops;
  logic [15:0] data_drops;
  logic [15:0] update_drops;
  logic [15:0] config_rejects;
  logic [15:0] parity_errors;
  logic        clear_write_drops;
  logic        clear_flit_drops;
  logic        clear_errors;

  assign clear_write_drops = write && request_addr == REG_WRITE_DROPS;
  assign clear_flit_drops = write && request_addr == REG_FLIT_DROPS;
  assign clear_errors = write && request_addr == REG_ERRORS;

  hwq_event_counter u_write_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (clear_write_drops),
    .event_in (write_drop),
    .count    (write_drops)
  );

  hwq_event_counter u_data_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (clear_flit_drops),
    .event_in (data_drop),
    .count    (data_drops)
  );

  hwq_event_counter u_update_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (clear_flit_drops),
    .event_in (update_drop),
    .count    (update_drops)
  );

  hwq_event_counter u_config_rejects (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (clear_errors),
    .event_in (queue_reject | handle_reject),
    .count    (config_rejects)
  );

  hwq_event_counter u_parity_errors (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (clear_errors),
    .event_in (parity_error),
    .count    (parity_errors)
  );

  // Read data
  logic [31:0] read_data;
  logic        waiting;

  always_comb begin
    waiting = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      waiting = waiting | (queue_waiting[q] & (table_index == 5'(q)));
    end
  end

  always_comb begin
    read_data = '0;
    if (queue_area) begin
      case (field)
        2'd0: read_data = queue_config;
        2'd1: read_data = queue_points;
        2'd2: read_data = {15'b0, waiting, 6'b0, queue_sent};
        default: read_data = '0;
      endcase
    end else if (handle_area) begin
      case (field)
        2'd0: read_data = handle_config;
        2'd1: read_data = handle_points;
        default: read_data = '0;
      endcase
    end else begin
      case (request_addr)
        REG_CONTROL: read_data = {16'b0, mark_wait, 3'b0, threshold};
        REG_WRITE_DROPS: read_data = {16'b0, write_drops};
        REG_FLIT_DROPS: read_data = {update_drops, data_drops};
        REG_ERRORS: read_data = {parity_errors, config_rejects};
        REG_BIST_STATUS: read_data = {24'b0, bist_fail};
        REG_STOP_INFO: read_data = {16'b0, 8'(QUEUES), 5'b0, stop_id};
        default: read_data = '0;
      endcase
    end
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_rdata <= read ? read_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= request_valid;
    end
  end

endmodule
