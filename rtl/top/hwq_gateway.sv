// NoC gateway, endpoint 8 on the ring. Its station sits between stop 7 and
// the return path. NoC writes wait in one input register and go out through
// eight ingress credit handles, while data flits for the gateway land in the
// egress pool and leave through noc_out. Flits for the gateway are decoded
// straight from ring_in_flit, in the cycle the station ejects them.
module hwq_gateway
  import hwq_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 core_rst_n,
  input  logic                 test_enable,

  // Ring
  input  logic [FLIT_BITS-1:0] ring_in_flit,
  output logic [FLIT_BITS-1:0] ring_out_flit,

  // NoC
  input  logic                 noc_in_valid,
  output logic                 noc_in_ready,
  input  logic [2:0]           noc_in_queue,
  input  logic [127:0]         noc_in_data,
  output logic                 noc_out_valid,
  input  logic                 noc_out_ready,
  output logic [2:0]           noc_out_queue,
  output logic [127:0]         noc_out_data,

  // Configuration bus, answered in the request cycle
  input  logic                 cfg_req_valid,
  input  logic                 cfg_req_write,
  input  logic [11:0]          cfg_req_addr,
  input  logic [31:0]          cfg_req_wdata,
  output logic [31:0]          cfg_rsp_rdata
);

  localparam int INGRESS_HANDLES = 8;
  localparam logic [11:0] REG_DISCARDS = 12'h203;

  // CONTROL
  logic [4:0] threshold;
  logic [7:0] mark_wait;

  // Flits for the gateway are decoded here, the same way the station loads its
  // eject register. That register is left unread, so synthesis removes its
  // 160 flops, which the top needs to stay inside four chains of 700.
  logic arrive;
  logic arrive_data;
  logic arrive_update;

  assign arrive = ring_in_flit[H_VALID]
                & (ring_in_flit[H_DEST_HI:H_DEST_LO] == 4'(GATEWAY))
                & ~^ring_in_flit[H_VALID:H_PARITY];
  assign arrive_data = arrive & (ring_in_flit[H_KIND] == KIND_DATA);
  assign arrive_update = arrive & (ring_in_flit[H_KIND] == KIND_UPDATE);

  // Station
  logic                 update_valid;
  logic [FLIT_BITS-1:0] update_flit;
  logic                 update_taken;
  logic                 data_valid;
  logic [FLIT_BITS-1:0] data_flit;
  logic                 data_taken;
  logic                 discard_event;
  logic                 parity_event;

  hwq_station #(
    .DISCARD_UNKNOWN (1'b1)
  ) u_station (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .endpoint      (4'(GATEWAY)),
    .mark_wait     (mark_wait),
    .ring_in_flit  (ring_in_flit),
    .ring_out_flit (ring_out_flit),
    .eject_valid   (),
    .eject_flit    (),
    .update_valid  (update_valid),
    .update_flit   (update_flit),
    .update_taken  (update_taken),
    .data_valid    (data_valid),
    .data_flit     (data_flit),
    .data_taken    (data_taken),
    .discard_event (discard_event),
    .parity_event  (parity_event)
  );

  // Register decode
  logic       reg_read;
  logic       reg_write;
  logic       egress_select;
  logic       ingress_select;
  logic [1:0] field;

  assign reg_read = cfg_req_valid & ~cfg_req_write;
  assign reg_write = cfg_req_valid & cfg_req_write;
  assign egress_select = cfg_req_addr[11:5] == '0;
  assign ingress_select = cfg_req_addr[11:7] == 5'b00010;
  assign field = cfg_req_addr[1:0];

  // NoC input register
  logic         noc_accept;
  logic         in_valid;
  logic [2:0]   in_queue;
  logic [127:0] in_data;
  logic         in_clk;
  logic         in_leave;
  logic         in_valid_next;

  assign noc_accept = noc_in_valid & noc_in_ready;

  hwq_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (noc_accept | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!core_rst_n) begin
      in_queue <= '0;
      in_data <= '0;
    end else begin
      in_queue <= noc_in_queue;
      in_data <= noc_in_data;
    end
  end

  assign in_valid_next = noc_accept | (in_valid & ~in_leave);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // Ready only while the input register is empty, so at most one write is
  // taken every two cycles
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      noc_in_ready <= 1'b0;
    end else begin
      noc_in_ready <= ~in_valid_next;
    end
  end

  // Ingress handles
  logic        ingress_write;
  logic [31:0] ingress_config;
  logic [31:0] ingress_points;
  logic        lookup_enable;
  logic        lookup_space;
  logic [3:0]  lookup_dest;
  logic [4:0]  lookup_queue;
  logic [9:0]  lookup_pointer;
  logic        update_drop;
  logic        write_drop;

  assign ingress_write = reg_write & ingress_select & (field == 2'd0);

  hwq_credit_table #(
    .HANDLES (INGRESS_HANDLES)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .config_write   (ingress_write),
    .config_handle  (cfg_req_addr[6:2]),
    .config_data    (cfg_req_wdata),
    .config_reject  (),
    .reg_handle     (cfg_req_addr[6:2]),
    .reg_config     (ingress_config),
    .reg_points     (ingress_points),
    .lookup_handle  ({2'b00, in_queue}),
    .lookup_enable  (lookup_enable),
    .lookup_space   (lookup_space),
    .lookup_dest    (lookup_dest),
    .lookup_queue   (lookup_queue),
    .lookup_pointer (lookup_pointer),
    .injected       (data_taken),
    .update_valid   (arrive_update),
    .update_handle  (ring_in_flit[H_QUEUE_HI:H_QUEUE_LO]),
    .update_source  (ring_in_flit[H_SOURCE_HI:H_SOURCE_LO]),
    .update_tag     (ring_in_flit[H_TAG_HI:H_TAG_LO]),
    .update_pointer (ring_in_flit[H_POINTER_HI:H_POINTER_LO]),
    .update_drop    (update_drop)
  );

  // A write to a disabled handle is taken and dropped
  assign write_drop = in_valid & ~lookup_enable;
  assign data_valid = in_valid & lookup_enable & lookup_space;
  assign in_leave = write_drop | data_taken;

  always_comb begin
    data_flit = '0;
    data_flit[H_VALID] = 1'b1;
    data_flit[H_KIND] = KIND_DATA;
    data_flit[H_DEST_HI:H_DEST_LO] = lookup_dest;
    data_flit[H_QUEUE_HI:H_QUEUE_LO] = lookup_queue;
    data_flit[H_SOURCE_HI:H_SOURCE_LO] = 4'(GATEWAY);
    data_flit[H_TAG_HI:H_TAG_LO] = {2'b00, in_queue};
    data_flit[H_POINTER_HI:H_POINTER_LO] = lookup_pointer;
    data_flit[PAYLOAD_BITS-1:0] = in_data;
  end

  // Egress queues
  logic        egress_write;
  logic [31:0] egress_config;
  logic [31:0] egress_points;
  logic        data_drop;

  assign egress_write = reg_write & egress_select & (field == 2'd0);

  hwq_egress u_egress (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .core_rst_n     (core_rst_n),
    .test_enable    (test_enable),
    .arrive_valid   (arrive_data),
    .arrive_queue   (ring_in_flit[H_QUEUE_HI:H_QUEUE_LO]),
    .arrive_source  (ring_in_flit[H_SOURCE_HI:H_SOURCE_LO]),
    .arrive_tag     (ring_in_flit[H_TAG_HI:H_TAG_LO]),
    .arrive_pointer (ring_in_flit[H_POINTER_HI:H_POINTER_LO]),
    .arrive_payload (ring_in_flit[PAYLOAD_BITS-1:0]),
    .arrive_drop    (data_drop),
    .config_write   (egress_write),
    .config_queue   (cfg_req_addr[4:2]),
    .config_data    (cfg_req_wdata),
    .reg_queue      (cfg_req_addr[4:2]),
    .reg_config     (egress_config),
    .reg_points     (egress_points),
    .threshold      (threshold),
    .update_valid   (update_valid),
    .update_flit    (update_flit),
    .update_taken   (update_taken),
    .noc_out_valid  (noc_out_valid),
    .noc_out_ready  (noc_out_ready),
    .noc_out_queue  (noc_out_queue),
    .noc_out_data   (noc_out_data)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      threshold <= THRESHOLD_RESET;
      mark_wait <= MARK_WAIT_RESET;
    end else if (reg_write && cfg_req_addr == REG_CONTROL) begin
      threshold <= cfg_req_wdata[4:0];
      mark_wait <= cfg_req_wdata[15:8];
    end
  end

  // Counters. The drops found on ring_in_flit are registered first to keep
  // the counters off the ring input path.
  logic        data_drop_event;
  logic        update_drop_event;
  logic [15:0] write_drops;
  logic [15:0] data_drops;
  logic [15:0] update_drops;
  logic [15:0] discards;
  logic [15:0] parity_drops;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_drop_event <= 1'b0;
      update_drop_event <= 1'b0;
    end else begin
      data_drop_event <= data_drop;
      update_drop_event <= update_drop;
    end
  end

  hwq_event_counter u_write_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (reg_write && cfg_req_addr == REG_WRITE_DROPS),
    .event_in (write_drop),
    .count    (write_drops)
  );

  hwq_event_counter u_data_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (reg_write && cfg_req_addr == REG_FLIT_DROPS),
    .event_in (data_drop_event),
    .count    (data_drops)
  );

  hwq_event_counter u_update_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (reg_write && cfg_req_addr == REG_FLIT_DROPS),
    .event_in (update_drop_event),
    .count    (update_drops)
  );

  hwq_event_counter u_discards (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (reg_write && cfg_req_addr == REG_DISCARDS),
    .event_in (discard_event),
    .count    (discards)
  );

  hwq_event_counter u_parity_drops (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (reg_write && cfg_req_addr == REG_DISCARDS),
    .event_in (parity_event),
    .count    (parity_drops)
  );

  // Read-back
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (egress_select) begin
      case (field)
        2'd0: read_data = egress_config;
        2'd1: read_data = egress_points;
        default: read_data = '0;
      endcase
    end else if (ingress_select) begin
      case (field)
        2'd0: read_data = ingress_config;
        2'd1: read_data = ingress_points;
        default: read_data = '0;
      endcase
    end else begin
      case (cfg_req_addr)
        REG_CONTROL: read_data = {16'b0, mark_wait, 3'b0, threshold};
        REG_WRITE_DROPS: read_data = {16'b0, write_drops};
        REG_FLIT_DROPS: read_data = {update_drops, data_drops};
        REG_DISCARDS: read_data = {parity_drops, discards};
        default: read_data = '0;
      endcase
    end
  end

  assign cfg_rsp_rdata = reg_read ? read_data : '0;

endmodule
