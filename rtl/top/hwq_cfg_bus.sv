// Configuration bus. One register stage broadcasts each access along the
// south strip with a one-hot stop select, and one register at the east end
// collects the ORed answers. Each stop's select passes a second
// register on its way along the strip, so a stop sees its request one cycle
// after the broadcast, while the address, write bit and write data, which
// hold from the broadcast to the next request, reach it in two cycles (a
// multicycle path of two in the constraints, checked by the assertion at the
// end). Stops answer
// two cycles after their select and drive zeros otherwise. The gateway, the
// control registers and the unused targets answer in the request cycle.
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

  logic [STOPS-1:0] stop_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_select <= '0;
      gateway_req_valid <= 1'b0;
      control_req_valid <= 1'b0;
      unused_req_valid <= 1'b0;
    end else begin
      stop_select <= target[STOPS-1:0];
      gateway_req_valid <= target[TARGET_GATEWAY];
      control_req_valid <= target[TARGET_CONTROL];
      unused_req_valid <= |target[15:TARGET_CONTROL+1];
    end
  end

  // Second stage of the stop selects. Placement puts each register on the
  // way to its stop: from the east end, stop 0 is about a millimetre away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_req_valid <= '0;
    end else begin
      stop_req_valid <= stop_select;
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
  // The stops' answers are ORed in two chains that meet in the middle of the
  // strip, one from stop 0 at the west end and one from the last stop at the
  // east end, and the joined answer runs on to the register at the east end.
  // Each OR stands beside its stop's pins. The chains' nets are kept: left to
  // itself, synthesis balanced the eight answers into OR4 and OR5 trees that
  // mixed stops from both ends, and a placed answer crossed the strip twice.
  localparam int HALF = STOPS / 2;

  (* keep *) logic [STOPS-1:0]       stop_chain_valid;
  (* keep *) logic [STOPS-1:0][31:0] stop_chain_rdata;
  logic        answer_valid;
  logic [31:0] answer_rdata;

  assign stop_chain_valid[0] = stop_rsp_valid[0];
  assign stop_chain_rdata[0] = stop_rsp_rdata[0];
  for (genvar s = 1; s < HALF; s++) begin : g_west_chain
    assign stop_chain_valid[s] = stop_chain_valid[s-1] | stop_rsp_valid[s];
    assign stop_chain_rdata[s] = stop_chain_rdata[s-1] | stop_rsp_rdata[s];
  end
  assign stop_chain_valid[STOPS-1] = stop_rsp_valid[STOPS-1];
  assign stop_chain_rdata[STOPS-1] = stop_rsp_rdata[STOPS-1];
  for (genvar s = HALF; s < STOPS - 1; s++) begin : g_east_chain
    assign stop_chain_valid[s] = stop_chain_valid[s+1] | stop_rsp_valid[s];
    assign stop_chain_rdata[s] = stop_chain_rdata[s+1] | stop_rsp_rdata[s];
  end

  // The answers of the targets in the east block are ORed there, on kept
  // nets, apart from the stops' answers.
  (* keep *) logic        east_answer_valid;
  (* keep *) logic [31:0] east_answer_rdata;

  assign east_answer_valid = gateway_req_valid | control_req_valid | unused_req_valid;
  assign east_answer_rdata = gateway_rsp_rdata | control_rsp_rdata;

  // The two chains join on kept nets in the middle of the strip
  (* keep *) logic        stop_answer_valid;
  (* keep *) logic [31:0] stop_answer_rdata;

  assign stop_answer_valid = stop_chain_valid[HALF-1] | stop_chain_valid[HALF];
  assign stop_answer_rdata = stop_chain_rdata[HALF-1] | stop_chain_rdata[HALF];

  assign answer_valid = stop_answer_valid | east_answer_valid;
  assign answer_rdata = stop_answer_rdata | east_answer_rdata;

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

  // The constraints give the address, write bit and write data two cycles to
  // the stops, so at every edge where a stop's select is high they must have
  // kept the value of the edge before. Synthesis ignores the assertion, and
  // the bench runs it at both levels. It holds from the first reset on, since
  // registers may power up in any state; only the assertion reads
  // reset_seen, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_request_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (stop_req_valid != '0) |-> $stable({req_write, req_addr, data}))
    else $error("configuration request changed in the cycle before a stop's select");

endmodule
