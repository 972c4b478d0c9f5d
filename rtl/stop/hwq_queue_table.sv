// Queue table of the queues that this stop's client reads. A client read is
// looked up in one cycle, with the empty check and the SRAM read address, and
// advances the read pointer. An ejected data flit is checked against the
// queue's producer and addressed in one cycle, and its write pointer moves one
// edge after the SRAM input register, on the edge where the macro takes the
// write, so no read can reach the entry earlier.
module hwq_queue_table
  import hwq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // QUEUE_CONFIG write
  input  logic                         config_write,
  input  logic [4:0]                   config_queue,
  input  logic [31:0]                  config_data,
  output logic                         config_reject,

  // Register read-back
  input  logic [4:0]                   reg_queue,
  output logic [31:0]                  reg_config,
  output logic [31:0]                  reg_points,
  output logic [9:0]                   reg_sent,

  // Client read lookup
  input  logic                         lookup_valid,
  input  logic [QUEUES-1:0]            lookup_select,
  output logic                         lookup_empty,
  output logic [8:0]                   lookup_addr,

  // Ejected data flit
  input  logic                         check_valid,
  input  logic [4:0]                   check_queue,
  input  logic [3:0]                   check_source,
  input  logic [4:0]                   check_tag,
  input  logic [9:0]                   check_pointer,
  output logic                         write_valid,
  output logic [8:0]                   write_addr,
  output logic                         write_drop,

  // Pointer updates to producers
  input  logic [QUEUES-1:0]            update_select,
  input  logic                         update_sent,
  output logic [3:0]                   update_endpoint,
  output logic [4:0]                   update_handle,
  output logic [9:0]                   update_pointer,
  output logic [QUEUES-1:0]            queue_enable,
  output logic [QUEUES-1:0][3:0]       queue_size,
  output logic [QUEUES-1:0][9:0]       queue_count
);

  // Stored fields
  logic [QUEUES-1:0][8:0] base;
  logic [QUEUES-1:0][3:0] producer;
  logic [QUEUES-1:0][4:0] handle;
  logic [QUEUES-1:0][9:0] write_pointer;
  logic [QUEUES-1:0][9:0] read_pointer;

  // Configuration write
  logic config_take;

  assign config_reject = config_write & ({1'b0, config_queue} < 6'(QUEUES))
                       & (config_data[12:9] > 4'(SIZE_CODE_MAX));
  assign config_take = config_write & (config_data[12:9] <= 4'(SIZE_CODE_MAX));

  // Entry at each queue's read pointer and whether it holds data. They are
  // formed in every queue ahead of the lookup multiplexer because the lookup
  // drives raddr_in of the macros directly.
  logic [QUEUES-1:0][8:0] head_addr;
  logic [QUEUES-1:0]      head_full;

  // Client read lookup
  logic              lookup_full;
  logic [9:0]        lookup_read;
  logic [9:0]        lookup_count;
  logic              read_advance;

  always_comb begin
    lookup_full = 1'b0;
    lookup_addr = '0;
    lookup_read = '0;
    lookup_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_full = lookup_full | (head_full[q] & lookup_select[q]);
      lookup_addr = lookup_addr | (head_addr[q] & {9{lookup_select[q]}});
      lookup_read = lookup_read | (read_pointer[q] & {10{lookup_select[q]}});
      lookup_count = lookup_count | (queue_count[q] & {10{lookup_select[q]}});
    end
  end

  assign lookup_empty = ~lookup_full;
  assign read_advance = lookup_valid & lookup_full;

  // Ejected data flit check
  logic [QUEUES-1:0] check_hit;
  logic              check_match;
  logic [8:0]        check_base;
  logic [3:0]        check_size;
  logic [8:0]        check_mask;

  always_comb begin
    check_match = 1'b0;
    check_base = '0;
    check_size = '0;
    for (int q = 0; q < QUEUES; q++) begin
      check_hit[q] = check_queue == 5'(q);
      check_match = check_match
                  | (check_hit[q] & queue_enable[q] & (producer[q] == check_source) & (handle[q] == check_tag));
      check_base = check_base | (base[q] & {9{check_hit[q]}});
      check_size = check_size | (queue_size[q] & {4{check_hit[q]}});
    end
  end

  always_comb begin
    for (int b = 0; b < ENTRY_BITS; b++) begin
      check_mask[b] = 4'(b) < check_size;
    end
  end

  assign write_valid = check_valid & check_match;
  assign write_drop = check_valid & ~check_match;
  assign write_addr = (check_base & ~check_mask) | (check_pointer[8:0] & check_mask);

  // New write pointer, one edge behind the check like the SRAM input register
  logic       commit_valid;
  logic [4:0] commit_queue;
  logic [9:0] commit_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_queue <= '0;
      commit_pointer <= '0;
    end else begin
      commit_valid <= write_valid;
      commit_queue <= check_queue;
      commit_pointer <= check_pointer + 1'b1;
    end
  end

  // Producer of the queue picked for an update
  always_comb begin
    update_endpoint = '0;
    update_handle = '0;
    update_pointer = '0;
    for (int q = 0; q < QUEUES; q++) begin
      update_endpoint = update_endpoint | (producer[q] & {4{update_select[q]}});
      update_handle = update_handle | (handle[q] & {5{update_select[q]}});
      update_pointer = update_pointer | (read_pointer[q] & {10{update_select[q]}});
    end
  end

  // Register read-back
  logic [QUEUES-1:0] reg_hit;
  logic [9:0]        reg_read;
  logic [9:0]        reg_count;

  always_comb begin
    reg_config = '0;
    reg_points = '0;
    reg_read = '0;
    reg_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      reg_hit[q] = reg_queue == 5'(q);
      reg_config = reg_config
                 | ({queue_enable[q], 9'b0, handle[q], producer[q], queue_size[q], base[q]} & {32{reg_hit[q]}});
      reg_points = reg_points | ({6'b0, read_pointer[q], 6'b0, write_pointer[q]} & {32{reg_hit[q]}});
      reg_read = reg_read | (read_pointer[q] & {10{reg_hit[q]}});
      reg_count = reg_count | (queue_count[q] & {10{reg_hit[q]}});
    end
  end

  assign reg_sent = reg_read - reg_count;

  // Queues, each field group behind its own clock gate
  logic [9:0] next_read_pointer;
  logic [9:0] next_count;

  assign next_read_pointer = lookup_read + 1'b1;
  assign next_count = lookup_count + 1'b1;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       config_load;
    logic       clear;
    logic       commit_here;
    logic       read_here;
    logic       sent_here;
    logic       config_clk;
    logic       write_clk;
    logic       read_clk;
    logic       count_clk;
    logic [8:0] base_q;
    logic [3:0] size_q;
    logic [3:0] producer_q;
    logic [4:0] handle_q;
    logic       enable_q;
    logic [9:0] write_q;
    logic [9:0] read_q;
    logic [9:0] count_q;

    assign config_load = config_take & (config_queue == 5'(q));
    assign clear = config_load & config_data[31] & ~enable_q;
    assign commit_here = commit_valid & (commit_queue == 5'(q));
    assign read_here = read_advance & lookup_select[q];
    assign sent_here = update_sent & update_select[q];

    hwq_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (config_clk)
    );

    hwq_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (commit_here | clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    hwq_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_here | clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    hwq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (read_here | sent_here | clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        base_q <= '0;
        size_q <= '0;
        producer_q <= '0;
        handle_q <= '0;
        enable_q <= 1'b0;
      end else begin
        base_q <= config_data[8:0];
        size_q <= config_data[12:9];
        producer_q <= config_data[16:13];
        handle_q <= config_data[21:17];
        enable_q <= config_data[31];
      end
    end

    // A write committed while the queue is disabled and enabled again in
    // quick succession must not survive the clear, so the clear goes first.
    always_ff @(posedge write_clk) begin
      if (!rst_n || clear) begin
        write_q <= '0;
      end else begin
        write_q <= commit_pointer;
      end
    end

    always_ff @(posedge read_clk) begin
      if (!rst_n || clear) begin
        read_q <= '0;
      end else begin
        read_q <= next_read_pointer;
      end
    end

    // Reads since the last update sent. A read on the edge that sends the
    // update is the first of the next count.
    always_ff @(posedge count_clk) begin
      if (!rst_n || clear) begin
        count_q <= '0;
      end else if (sent_here) begin
        count_q <= 10'(read_here);
      end else begin
        count_q <= next_count;
      end
    end

    // Entry at the read pointer: base above the size, pointer below
    logic [8:0] head_q;

    always_comb begin
      for (int b = 0; b < ENTRY_BITS; b++) begin
        head_q[b] = (4'(b) < size_q) ? read_q[b] : base_q[b];
      end
    end

    assign head_addr[q] = head_q;
    assign head_full[q] = enable_q & (write_q != read_q);
    assign base[q] = base_q;
    assign queue_size[q] = size_q;
    assign producer[q] = producer_q;
    assign handle[q] = handle_q;
    assign queue_enable[q] = enable_q;
    assign write_pointer[q] = write_q;
    assign read_pointer[q] = read_q;
    assign queue_count[q] = count_q;
  end

endmodule
