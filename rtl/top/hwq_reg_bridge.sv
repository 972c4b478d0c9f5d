// Register port bridge. A reg_* request is captured on ctl_clk and passed to
// clk by a four-phase handshake of two levels, each through a two-flop
// synchronizer. The held request changes only while the request level is low
// and the read data only while the acknowledge level is low, so each side
// samples the other's data whenever it sees the qualifying level high.
module hwq_reg_bridge (
  // Port side
  input  logic        ctl_clk,
  input  logic        ctl_port_rst_n,
  input  logic        ctl_core_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_response,
  input  logic [31:0] bus_rdata
);

  logic request_level;
  logic request_seen;
  logic acknowledge_level;
  logic acknowledge_seen;

  // ctl_clk side
  logic accept;
  logic finish;
  logic held_write;
  logic [15:0] held_addr;
  logic [31:0] held_data;

  hwq_sync u_acknowledge_sync (
    .clk      (ctl_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // A new request waits until the clk side has dropped its acknowledge,
  // which also covers an access still finishing there after a ctl_rst_n.
  assign accept = reg_req & ~request_level & ~reg_ack & ~acknowledge_seen;
  assign finish = request_level & acknowledge_seen;

  // The request level sits on the port reset, one edge ahead of the held
  // request, so clk never samples the held request while ctl_rst_n clears it.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_port_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // One data register carries the write data out and the read data back.
  // A write leaves it alone, so reg_rdata returns the written value.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_core_rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
    end else if (accept) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_data <= reg_wdata;
    end else if (finish && !held_write) begin
      held_data <= bus_rdata;
    end
  end

  assign reg_rdata = held_data;

  // clk side
  logic waiting;
  logic [3:0] settle;
  logic settled;

  hwq_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // After rst_n the clk side waits 15 cycles before it takes a request. An
  // acknowledge raised just before the reset can still be crossing for up to
  // 13 ns, and ctl_clk then samples the read data, which a new access on the
  // bus would overwrite. The wait also lets a request level that ctl_clk has
  // already dropped reach us, so that access is not made twice. The count
  // sits on the port step with the acknowledge level. On the core step it
  // would still read full in the cycle after the acknowledge level fell, and
  // a request made then overwrites the answer that ctl_clk has yet to take.
  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign bus_request = request_seen & settled & ~waiting & ~acknowledge_level;
  assign bus_write = held_write;
  assign bus_addr = held_addr;
  assign bus_wdata = held_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
    end else if (bus_request) begin
      waiting <= 1'b1;
    end else if (bus_response) begin
      waiting <= 1'b0;
    end
  end

  // An access whose request level fell while it was on the bus completes
  // without an acknowledge. Its result is dropped.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (waiting && bus_response && request_seen) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // Registers may power up in any state, so the check starts at the first
  // reset. Only the assertion reads reset_seen, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_request_in_reset : assert property (@(posedge clk) disable iff (!reset_seen)
      (!core_rst_n) |-> (!bus_request))
    else $error("bus request made while the clk side is in reset");

endmodule
