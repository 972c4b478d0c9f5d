// Egress side of the gateway. Stop g writes gateway queue g, and the eight
// queues share a pool of eight 128-bit entries, each queue owning the
// aligned block that its base and size code give. Entries leave through the
// noc_out register in round robin, and each queue returns a pointer update to
// its producer once min(T, size) entries have been read since the last one.
module hwq_egress
  import hwq_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         test_enable,

  // Data flit for the gateway, in the cycle it arrives at the station
  input  logic         arrive_valid,
  input  logic [4:0]   arrive_queue,
  input  logic [3:0]   arrive_source,
  input  logic [4:0]   arrive_tag,
  input  logic [9:0]   arrive_pointer,
  input  logic [127:0] arrive_payload,
  output logic         arrive_drop,

  // EGRESS_CONFIG and EGRESS_POINTS
  input  logic         config_write,
  input  logic [2:0]   config_queue,
  input  logic [31:0]  config_data,
  input  logic [2:0]   reg_queue,
  output logic [31:0]  reg_config,
  output logic [31:0]  reg_points,
  input  logic [4:0]   threshold,

  // Pointer updates to the producing stops
  output logic         update_valid,
  output logic [159:0] update_flit,
  input  logic         update_taken,

  // NoC output
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [2:0]   noc_out_queue,
  output logic [127:0] noc_out_data
);

  localparam int EGRESS_QUEUES = 8;

  // Queue table
  logic [EGRESS_QUEUES-1:0][2:0] base;
  logic [EGRESS_QUEUES-1:0][1:0] size_code;
  logic [EGRESS_QUEUES-1:0][4:0] handle;
  logic [EGRESS_QUEUES-1:0]      enable;
  logic [EGRESS_QUEUES-1:0][9:0] write_pointer;
  logic [EGRESS_QUEUES-1:0][9:0] read_pointer;
  logic [EGRESS_QUEUES-1:0][3:0] unsent;

  // Pool entry of a pointer. The base bits below the size are ignored.
  function automatic logic [2:0] entry_of(logic [2:0] base_value, logic [1:0] code,
                                          logic [2:0] pointer);
    logic [2:0] mask;
    mask = 3'((4'd1 << code) - 4'd1);
    entry_of = (base_value & ~mask) | (pointer & mask);
  endfunction

  // First requester after the last one served
  function automatic logic [2:0] round_robin(logic [EGRESS_QUEUES-1:0] request,
                                             logic [2:0] last);
    logic found;
    logic [2:0] candidate;
    round_robin = last;
    found = 1'b0;
    for (int step = 1; step <= EGRESS_QUEUES; step++) begin
      candidate = 3'(last + 3'(step));
      if (!found && request[candidate]) begin
        round_robin = candidate;
        found = 1'b1;
      end
    end
  endfunction

  // Arriving data flit
  logic [2:0] arrive_index;
  logic       arrive_take;
  logic [2:0] arrive_entry;

  assign arrive_index = arrive_queue[2:0];
  assign arrive_take = arrive_valid
                     & (arrive_queue[4:3] == 2'b00)
                     & enable[arrive_index]
                     & (arrive_source == {1'b0, arrive_index})
                     & (arrive_tag == handle[arrive_index]);
  assign arrive_drop = arrive_valid & ~arrive_take;
  assign arrive_entry = entry_of(base[arrive_index], size_code[arrive_index], arrive_pointer[2:0]);

  // Read into noc_out. The round-robin pick is registered a cycle ahead,
  // which costs nothing because noc_out takes at most one entry in two cycles.
  logic [EGRESS_QUEUES-1:0] readable;
  logic [2:0]               read_last;
  logic [2:0]               read_pick;
  logic                     read_load;
  logic [2:0]               read_entry;
  logic [2:0]               read_from;

  always_comb begin
    for (int g = 0; g < EGRESS_QUEUES; g++) begin
      readable[g] = enable[g] & (write_pointer[g] != read_pointer[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pick <= '0;
    end else begin
      read_pick <= round_robin(readable, read_last);
    end
  end

  // The next entry loads only into an empty noc_out register, so noc_out_ready
  // drives nothing but noc_out_valid after its 500 ps of input delay. That
  // caps noc_out at one entry every two cycles, above what the credit turn
  // lets the pool deliver.
  assign read_load = readable[read_pick] & ~noc_out_valid;
  assign read_from = 3'(read_pointer[read_pick]);
  assign read_entry = entry_of(base[read_pick], size_code[read_pick], read_from);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_last <= '0;
    end else if (read_load) begin
      read_last <= read_pick;
    end
  end

  // Pointer updates, T = 0 acting as 1
  logic [4:0]               threshold_used;
  logic [EGRESS_QUEUES-1:0] waiting;
  logic [EGRESS_QUEUES-1:0][4:0] limit;

  assign threshold_used = (threshold == '0) ? 5'd1 : threshold;

  always_comb begin
    for (int g = 0; g < EGRESS_QUEUES; g++) begin
      limit[g] = (threshold_used < (5'd1 << size_code[g])) ? threshold_used : (5'd1 << size_code[g]);
      waiting[g] = enable[g] & (5'(unsent[g]) >= limit[g]);
    end
  end

  // The pick is registered and held until the station takes it. A queue
  // just served is left out of the next pick, because its own count only
  // clears on that edge.
  logic                     update_pending;
  logic [2:0]               update_pick;
  logic                     pick_load;
  logic [EGRESS_QUEUES-1:0] candidates;

  assign pick_load = ~update_valid | update_taken;
  assign candidates = waiting & ~(EGRESS_QUEUES'(update_taken) << update_pick);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_pending <= 1'b0;
      update_pick <= '0;
    end else if (pick_load) begin
      update_pending <= candidates != '0;
      update_pick <= round_robin(candidates, update_pick);
    end
  end

  assign update_valid = update_pending & enable[update_pick];

  always_comb begin
    update_flit = '0;
    update_flit[H_VALID] = 1'b1;
    update_flit[H_KIND] = KIND_UPDATE;
    update_flit[H_DEST_HI:H_DEST_LO] = {1'b0, update_pick};
    update_flit[H_QUEUE_HI:H_QUEUE_LO] = handle[update_pick];
    update_flit[H_SOURCE_HI:H_SOURCE_LO] = 4'(GATEWAY);
    update_flit[H_TAG_HI:H_TAG_LO] = {2'b00, update_pick};
    update_flit[H_POINTER_HI:H_POINTER_LO] = read_pointer[update_pick];
  end

  // Queues, configuration and pointers behind their own clock gates
  for (genvar g = 0; g < EGRESS_QUEUES; g++) begin : g_queue
    logic       config_load;
    logic       clear;
    logic       write_here;
    logic       read_here;
    logic       sent_here;
    logic       config_clk;
    logic       pointer_clk;
    logic [2:0] base_q;
    logic [1:0] size_q;
    logic [4:0] handle_q;
    logic       enable_q;
    logic [9:0] write_q;
    logic [9:0] read_q;
    logic [3:0] unsent_q;

    assign config_load = config_write & (config_queue == 3'(g));
    assign clear = config_load & config_data[31] & ~enable_q;
    assign write_here = arrive_take & (arrive_index == 3'(g));
    assign read_here = read_load & (read_pick == 3'(g));
    assign sent_here = update_taken & (update_pick == 3'(g));

    hwq_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (config_clk)
    );

    hwq_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (clear | write_here | read_here | sent_here | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!core_rst_n) begin
        base_q <= '0;
        size_q <= '0;
        handle_q <= '0;
        enable_q <= 1'b0;
      end else begin
        base_q <= config_data[2:0];
        size_q <= config_data[4:3];
        handle_q <= config_data[9:5];
        enable_q <= config_data[31];
      end
    end

    // Enabling clears the pointers. Arrivals, reads and updates all need the
    // queue enabled already, so none of them meets a clear on one edge.
    always_ff @(posedge pointer_clk) begin
      if (!core_rst_n || clear) begin
        write_q <= '0;
        read_q <= '0;
        unsent_q <= '0;
      end else begin
        if (write_here) begin
          write_q <= arrive_pointer + 1'b1;
        end
        if (read_here) begin
          read_q <= read_q + 1'b1;
        end
        if (sent_here) begin
          unsent_q <= {3'b000, read_here};
        end else if (read_here) begin
          unsent_q <= unsent_q + 1'b1;
        end
      end
    end

    assign base[g] = base_q;
    assign size_code[g] = size_q;
    assign handle[g] = handle_q;
    assign enable[g] = enable_q;
    assign write_pointer[g] = write_q;
    assign read_pointer[g] = read_q;
    assign unsent[g] = unsent_q;
  end

  // Pool. The reset writes zeros through the shared write data, so the eight
  // entries need no reset gates of their own.
  logic [EGRESS_QUEUES-1:0][127:0] pool;
  logic [127:0]                    pool_write_data;

  assign pool_write_data = arrive_payload & {128{core_rst_n}};

  for (genvar e = 0; e < EGRESS_QUEUES; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    hwq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((arrive_take & (arrive_entry == 3'(e))) | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pool_write_data;
    end

    assign pool[e] = entry_q;
  end

  // noc_out register
  logic noc_out_clk;

  hwq_clock_gate u_noc_out_gate (
    .clk         (clk),
    .enable      (read_load | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (noc_out_clk)
  );

  always_ff @(posedge noc_out_clk) begin
    if (!core_rst_n) begin
      noc_out_queue <= '0;
      noc_out_data <= '0;
    end else begin
      noc_out_queue <= read_pick;
      noc_out_data <= pool[read_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      noc_out_valid <= 1'b0;
    end else if (read_load) begin
      noc_out_valid <= 1'b1;
    end else if (noc_out_ready) begin
      noc_out_valid <= 1'b0;
    end
  end

  // Register read-back
  assign reg_config = {enable[reg_queue], 21'b0, handle[reg_queue], size_code[reg_queue], base[reg_queue]};
  assign reg_points = {6'b0, read_pointer[reg_queue], 6'b0, write_pointer[reg_queue]};

endmodule
