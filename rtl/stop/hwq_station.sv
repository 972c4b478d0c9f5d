// Ring station. A flit for this endpoint goes to the eject register, any other
// valid flit passes to the ring register, and a free slot takes the waiting
// pointer update, else the waiting data flit. After mark_wait refused cycles
// the station marks one passing flit and records the ring phase of its slot,
// and only this station may fill that slot when it comes back reserved from
// the station that ejects the flit.
module hwq_station
  import hwq_pkg::*;
#(
  parameter bit DISCARD_UNKNOWN = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   endpoint,
  input  logic [7:0]   mark_wait,
  input  logic [159:0] ring_in_flit,
  output logic [159:0] ring_out_flit,
  output logic         eject_valid,
  output logic [159:0] eject_flit,
  input  logic         update_valid,
  input  logic [159:0] update_flit,
  output logic         update_taken,
  input  logic         data_valid,
  input  logic [159:0] data_flit,
  output logic         data_taken,
  output logic         discard_event,
  output logic         parity_event
);

  // Incoming slot
  logic                     in_valid;
  logic                     in_mark;
  logic [ENDPOINT_BITS-1:0] in_dest;
  logic                     to_here;
  logic                     unknown;
  logic                     removed;
  logic                     passing;
  logic                     reserved_in;
  logic                     parity_good;

  assign in_valid = ring_in_flit[H_VALID];
  assign in_mark = ring_in_flit[H_MARK];
  assign in_dest = ring_in_flit[H_DEST_HI:H_DEST_LO];
  assign to_here = in_valid & (in_dest == endpoint);
  assign unknown = DISCARD_UNKNOWN & in_valid & (in_dest > ENDPOINT_BITS'(GATEWAY));
  assign removed = to_here | unknown;
  assign passing = in_valid & ~removed;
  assign reserved_in = ~in_valid & in_mark;
  assign parity_good = ~^ring_in_flit[H_VALID:H_PARITY];

  // Ring phase, one count per slot of the turn
  logic [PHASE_BITS-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_BITS'(RING_SLOTS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Injection mark
  logic [7:0]            wait_count;
  logic                  mark_held;
  logic [PHASE_BITS-1:0] mark_phase;
  logic                  has_flit;
  logic                  armed;
  logic                  mark_now;
  logic                  own_slot;

  assign has_flit = update_valid | data_valid;
  assign armed = has_flit & ~mark_held & (wait_count >= mark_wait);
  assign mark_now = passing & ~in_mark & armed;
  assign own_slot = reserved_in & mark_held & (phase == mark_phase);

  // Slot choice
  logic free_slot;
  logic leave_reserved;

  assign free_slot = (~in_mark & (~in_valid | removed)) | own_slot;
  assign leave_reserved = removed & in_mark;
  assign update_taken = free_slot & update_valid;
  assign data_taken = free_slot & ~update_valid & data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (~has_flit | update_taken | data_taken) begin
      wait_count <= '0;
    end else if (wait_count != 8'hff) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_held <= 1'b0;
      mark_phase <= '0;
    end else if (own_slot) begin
      mark_held <= 1'b0;
    end else if (mark_now) begin
      mark_held <= 1'b1;
      mark_phase <= phase;
    end
  end

  // Ring register
  logic [FLIT_BITS-1:0] ring_next;
  logic                 update_parity;
  logic                 data_parity;

  assign update_parity = ^update_flit[H_VALID:H_PARITY+1];
  assign data_parity = ^data_flit[H_VALID:H_PARITY+1];

  always_comb begin
    ring_next = '0;
    if (passing | (reserved_in & ~own_slot)) begin
      ring_next = ring_in_flit;
      ring_next[H_MARK] = in_mark | mark_now;
      ring_next[H_PARITY] = ring_in_flit[H_PARITY] ^ mark_now;
    end else if (leave_reserved) begin
      ring_next[H_MARK] = 1'b1;
      ring_next[H_PARITY] = 1'b1;
    end else if (update_taken) begin
      ring_next = update_flit;
      ring_next[H_PARITY] = update_parity;
    end else if (data_taken) begin
      ring_next = data_flit;
      ring_next[H_PARITY] = data_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_flit <= '0;
    end else begin
      ring_out_flit <= ring_next;
    end
  end

  // Eject register, loaded every cycle to keep the late ring input short.
  // Only eject_valid qualifies it.
  always_ff @(posedge clk) begin
    eject_flit <= ring_in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_valid <= 1'b0;
      parity_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      eject_valid <= to_here & parity_good;
      parity_event <= to_here & ~parity_good;
      discard_event <= unknown;
    end
  end

endmodule
