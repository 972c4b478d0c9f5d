// Credit handles for the remote queues that this endpoint writes. The head
// write of the input buffer is looked up here for its destination and space,
// and its injection advances the handle's write pointer. Pointer updates from
// the consumer are taken only when their source and tag match the handle.
module hwq_credit_table
  import hwq_pkg::*;
#(
  parameter int HANDLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // HANDLE_CONFIG write
  input  logic        config_write,
  input  logic [4:0]  config_handle,
  input  logic [31:0] config_data,
  output logic        config_reject,

  // Register read-back
  input  logic [4:0]  reg_handle,
  output logic [31:0] reg_config,
  output logic [31:0] reg_points,

  // Head write of the input buffer, space counted only while enabled
  input  logic [4:0]  lookup_handle,
  output logic        lookup_enable,
  output logic        lookup_space,
  output logic [3:0]  lookup_dest,
  output logic [4:0]  lookup_queue,
  output logic [9:0]  lookup_pointer,
  input  logic        injected,

  // Pointer update from an ejected update flit
  input  logic        update_valid,
  input  logic [4:0]  update_handle,
  input  logic [3:0]  update_source,
  input  logic [4:0]  update_tag,
  input  logic [9:0]  update_pointer,
  output logic        update_drop
);

  // Stored fields
  logic [HANDLES-1:0][3:0] dest;
  logic [HANDLES-1:0][4:0] queue;
  logic [HANDLES-1:0][3:0] size_code;
  logic [HANDLES-1:0]      enable;
  logic [HANDLES-1:0][9:0] write_pointer;
  logic [HANDLES-1:0][9:0] read_pointer;
  logic [HANDLES-1:0]      room;

  // Configuration write
  logic config_take;

  assign config_reject = config_write & ({1'b0, config_handle} < 6'(HANDLES))
                       & (config_data[12:9] > 4'(SIZE_CODE_MAX));
  assign config_take = config_write & (config_data[12:9] <= 4'(SIZE_CODE_MAX));

  // Lookup of the head write
  logic [HANDLES-1:0] lookup_hit;

  always_comb begin
    lookup_enable = 1'b0;
    lookup_space = 1'b0;
    lookup_dest = '0;
    lookup_queue = '0;
    lookup_pointer = '0;
    for (int h = 0; h < HANDLES; h++) begin
      lookup_hit[h] = lookup_handle == 5'(h);
      lookup_enable = lookup_enable | (enable[h] & lookup_hit[h]);
      lookup_space = lookup_space | (room[h] & lookup_hit[h]);
      lookup_dest = lookup_dest | (dest[h] & {4{lookup_hit[h]}});
      lookup_queue = lookup_queue | (queue[h] & {5{lookup_hit[h]}});
      lookup_pointer = lookup_pointer | (write_pointer[h] & {10{lookup_hit[h]}});
    end
  end

  // Update check
  logic [HANDLES-1:0] update_hit;
  logic               update_take;

  always_comb begin
    update_take = 1'b0;
    for (int h = 0; h < HANDLES; h++) begin
      update_hit[h] = update_handle == 5'(h);
      update_take = update_take
                  | (update_hit[h] & enable[h] & (dest[h] == update_source) & (queue[h] == update_tag));
    end
  end

  assign update_drop = update_valid & ~update_take;

  // Register read-back
  logic [HANDLES-1:0] reg_hit;

  always_comb begin
    reg_config = '0;
    reg_points = '0;
    for (int h = 0; h < HANDLES; h++) begin
      reg_hit[h] = reg_handle == 5'(h);
      reg_config = reg_config | ({enable[h], 18'b0, size_code[h], queue[h], dest[h]} & {32{reg_hit[h]}});
      reg_points = reg_points | ({6'b0, read_pointer[h], 6'b0, write_pointer[h]} & {32{reg_hit[h]}});
    end
  end

  // Handles, each field group behind its own clock gate
  logic [9:0] next_write_pointer;

  assign next_write_pointer = lookup_pointer + 1'b1;

  for (genvar h = 0; h < HANDLES; h++) begin : g_handle
    logic       config_load;
    logic       clear;
    logic       inject_here;
    logic       update_here;
    logic       config_clk;
    logic       write_clk;
    logic       read_clk;
    logic [3:0] dest_q;
    logic [4:0] queue_q;
    logic [3:0] size_q;
    logic       enable_q;
    logic [9:0] write_q;
    logic [9:0] read_q;

    assign config_load = config_take & (config_handle == 5'(h));
    assign clear = config_load & config_data[31] & ~enable_q;
    assign inject_here = injected & lookup_hit[h];
    assign update_here = update_valid & update_take & update_hit[h];

    hwq_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (config_clk)
    );

    hwq_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (inject_here | clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    hwq_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (update_here | clear | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        dest_q <= '0;
        queue_q <= '0;
        size_q <= '0;
        enable_q <= 1'b0;
      end else begin
        dest_q <= config_data[3:0];
        queue_q <= config_data[8:4];
        size_q <= config_data[12:9];
        enable_q <= config_data[31];
      end
    end

    // Enabling clears the pointers. Injection and updates need the handle
    // enabled already, so they never meet a clear on one edge.
    always_ff @(posedge write_clk) begin
      if (!rst_n || clear) begin
        write_q <= '0;
      end else begin
        write_q <= next_write_pointer;
      end
    end

    always_ff @(posedge read_clk) begin
      if (!rst_n || clear) begin
        read_q <= '0;
      end else begin
        read_q <= update_pointer;
      end
    end

    // Space is registered because the head lookup feeds the station's slot
    // choice in the same cycle. On an injection edge the register takes the
    // space left after that injection. It lags an update by one cycle and
    // reads no space for one cycle after a configuration write, which can
    // only delay a write, never overrun the queue.
    logic [9:0] used;
    logic       one_free;
    logic       two_free;
    logic       low_full;
    logic       room_q;

    assign used = write_q - read_q;

    always_comb begin
      one_free = enable_q;
      low_full = 1'b1;
      for (int b = 0; b < POINTER_BITS; b++) begin
        if (4'(b) >= size_q) begin
          one_free = one_free & ~used[b];
        end else begin
          low_full = low_full & used[b];
        end
      end
      two_free = one_free & ~low_full;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || config_load) begin
        room_q <= 1'b0;
      end else begin
        room_q <= inject_here ? two_free : one_free;
      end
    end

    assign dest[h] = dest_q;
    assign queue[h] = queue_q;
    assign size_code[h] = size_q;
    assign enable[h] = enable_q;
    assign write_pointer[h] = write_q;
    assign read_pointer[h] = read_q;
    assign room[h] = room_q;
  end

endmodule
