// Pointer coalescer. A queue owes its producer an update once min(T, size)
// reads have passed since the last one sent. A round-robin pick among those
// queues is registered every cycle and offered to the station, and the update
// carries the queue's read pointer of the cycle in which it is injected. A
// pick can be one cycle stale after a configuration write, which at worst
// sends one extra update.
module hwq_coalescer
  import hwq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              endpoint,
  input  logic [4:0]              threshold,

  // Queue table state
  input  logic [QUEUES-1:0]       queue_enable,
  input  logic [QUEUES-1:0][3:0]  queue_size,
  input  logic [QUEUES-1:0][9:0]  queue_count,
  output logic [QUEUES-1:0]       waiting,

  // Picked queue, one-hot
  output logic [QUEUES-1:0]       update_select,
  input  logic [3:0]              update_endpoint,
  input  logic [4:0]              update_handle,
  input  logic [9:0]              update_pointer,

  // Station
  output logic                    update_valid,
  output logic [159:0]            update_flit,
  input  logic                    update_taken
);

  // A threshold of zero acts as one
  logic [4:0] threshold_used;

  assign threshold_used = (threshold == '0) ? 5'd1 : threshold;

  // Queues owing an update
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [9:0] count;
    logic [3:0] size_code;
    logic       past_size;

    assign count = queue_count[q];
    assign size_code = queue_size[q];

    always_comb begin
      past_size = 1'b0;
      for (int b = 0; b < POINTER_BITS; b++) begin
        past_size = past_size | (count[b] & (4'(b) >= size_code));
      end
    end

    assign waiting[q] = queue_enable[q] & (past_size | (count >= 10'(threshold_used)));
  end

  // Lowest set bit, through a prefix OR to keep the depth at log2(QUEUES)
  // rather than a chain
  function automatic logic [QUEUES-1:0] lowest_set(logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] below;
    below = bits << 1;
    for (int s = 1; s < QUEUES; s = s * 2) begin
      below = below | (below << s);
    end
    return bits & ~below;
  endfunction

  // Round robin: the first waiting queue at or after the pointer, else the
  // first waiting queue
  logic [4:0]        pointer;
  logic [QUEUES-1:0] upper;
  logic [QUEUES-1:0] choice_select;
  logic [4:0]        choice;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      upper[q] = waiting[q] & (5'(q) >= pointer);
    end
  end

  assign choice_select = (upper != '0) ? lowest_set(upper) : lowest_set(waiting);

  always_comb begin
    choice = '0;
    for (int q = 0; q < QUEUES; q++) begin
      choice = choice | (5'(q) & {5{choice_select[q]}});
    end
  end

  // Pick register, chosen again every cycle so that update_valid is a flop on
  // its way into the station. The queue whose update is taken on this edge
  // still looks waiting, so it is kept out of the next pick.
  logic       pick_valid;
  logic [4:0] update_queue;
  logic       repeat_pick;

  assign repeat_pick = update_taken & ((choice_select & update_select) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      update_queue <= '0;
      update_select <= '0;
      pointer <= '0;
    end else begin
      pick_valid <= (waiting != '0) & ~repeat_pick;
      update_queue <= choice;
      update_select <= choice_select;
      if (update_taken) begin
        pointer <= update_queue + 1'b1;
      end
    end
  end

  assign update_valid = pick_valid;

  assign update_flit = {1'b1, KIND_UPDATE, 1'b0, update_endpoint, update_handle, endpoint,
                        update_queue, update_pointer, 1'b0, 128'b0};

endmodule
