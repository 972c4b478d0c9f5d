// Configuration bus. One register stage broadcasts each access along the
// south strip with a one-hot stop select, and one register at the east end
// collects the ORed answers. Stops answer two cycles after their request and
// drive zeros otherwise. The gateway, the control registers and the unused
// targets answer in the request cycle.
module hwq_cfg_bus
  import hwq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Register bridge
  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:0]           request_addr,
  input  logic [31:0]           request_wdata,
  output logic                  response,
  output logic [31:0]           response_rdata,

  // Broadcast stage
  output logic [STOPS-1:0]      stop_req_valid,
  output logic                  gateway_req_valid,
  output logic                  control_req_valid,
  output logic                  req_write,
  output logic [11:0]           req_addr,
  output logic [31:0]           req_wdata,

  // Answers
  input  logic [STOPS-1:0]      stop_rsp_valid,
  input  logic [STOPS-1:0][31:0] stop_rsp_rdata,
  input  logic [31:0]           gateway_rsp_rdata,
  input  logic [31:0]           control_rsp_rdata
);

  // Target decode
  logic [15:0] target;
  logic        unused_req_valid;

  assign target = 16'(request) << request_addr[15:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_req_valid <= '0;
      gateway_req_valid <= 1'b0;
      control_req_valid <= 1'b0;
      unused_req_valid <= 1'b0;
    end else begin
      stop_req_valid <= target[STOPS-1:0];
      gateway_req_valid <= target[TARGET_GATEWAY];
      control_req_valid <= target[TARGET_CONTROL];
      unused_req_valid <= |target[15:TARGET_CONTROL+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
    end else if (request) begin
      req_write <= request_write;
      req_addr <= request_addr[11:0];
    end
  end

  // Answers
  logic        answer_valid;
  logic [31:0] answer_rdata;

  always_comb begin
    answer_valid = gateway_req_valid | control_req_valid | unused_req_valid;
    answer_rdata = gateway_rsp_rdata | control_rsp_rdata;
    for (int s = 0; s < STOPS; s++) begin
      answer_valid = answer_valid | stop_rsp_valid[s];
      answer_rdata = answer_rdata | stop_rsp_rdata[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= answer_valid;
    end
  end

  // One data register holds the write data for the broadcast and then the
  // answer, which ctl_clk samples while the bridge's acknowledge level is
  // high. It has no reset, because clearing it on rst_n could change the
  // read data under that sample.
  logic [31:0] data;

  always_ff @(posedge clk) begin
    if (request) begin
      data <= request_wdata;
    end else if (answer_valid) begin
      data <= answer_rdata;
    end
  end

  assign req_wdata = data;
  assign response_rdata = data;

endmodule
