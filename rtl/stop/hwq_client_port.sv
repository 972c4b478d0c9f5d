// Client port. Writes wait in a two-entry skid buffer whose head is offered to
// the credit check. Reads are registered, then looked up, read from the bank
// and multiplexed into a six-entry response buffer exactly three edges after
// the request register. client_rd_ready counts every read in flight against
// the free entries, so client_rsp_ready can stall for any time.
module hwq_client_port
  import hwq_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  port_rst_n,
  input  logic                  test_enable,

  // Client write channel
  input  logic                  client_wr_valid,
  output logic                  client_wr_ready,
  input  logic [4:0]            client_wr_queue,
  input  logic [127:0]          client_wr_data,

  // Head of the skid buffer
  output logic                  head_valid,
  output logic [4:0]            head_queue,
  output logic [127:0]          head_data,
  input  logic                  head_pop,

  // Client read channel
  input  logic                  client_rd_valid,
  output logic                  client_rd_ready,
  input  logic [4:0]            client_rd_queue,
  output logic                  client_rsp_valid,
  input  logic                  client_rsp_ready,
  output logic                  client_rsp_empty,
  output logic [127:0]          client_rsp_data,

  // Queue lookup of the registered request, the queue decoded one-hot
  output logic                  request_valid,
  output logic [QUEUES-1:0]     request_select,
  input  logic                  lookup_empty,
  input  logic [1:0]            lookup_bank,

  // Capture registers of the four banks
  input  logic [BANKS-1:0][127:0] bank_data
);

  localparam int TAIL_ENTRIES = RESPONSE_ENTRIES - 1;
  localparam int TAIL_BITS = RESPONSE_BITS;
  localparam int CREDIT_BITS = RESPONSE_BITS;

  // Skid buffer
  logic         write_push;
  logic         head_load;
  logic         head_fill;
  logic         spare_valid;
  logic [4:0]   spare_queue;
  logic [127:0] spare_data;
  logic         spare_fill;
  logic         spare_valid_next;
  logic         head_clk;
  logic         spare_clk;

  assign write_push = client_wr_valid & client_wr_ready;
  assign head_load = ~head_valid | head_pop;
  assign head_fill = head_load & (spare_valid | write_push);
  assign spare_fill = write_push & head_valid & ~head_pop;
  assign spare_valid_next = spare_valid ? ~head_load : spare_fill;

  hwq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  hwq_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_fill),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_queue <= spare_queue;
      head_data <= spare_data;
    end else begin
      head_queue <= client_wr_queue;
      head_data <= client_wr_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_queue <= client_wr_queue;
    spare_data <= client_wr_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_fill | (head_valid & ~head_pop);
      spare_valid <= spare_valid_next;
    end
  end

  // Ready falls once both entries are taken
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      client_wr_ready <= 1'b0;
    end else begin
      client_wr_ready <= ~spare_valid_next;
    end
  end

  // Read request register. The queue is kept decoded because its select
  // lines drive the lookup that ends at the macros' raddr_in.
  logic read_accept;

  assign read_accept = client_rd_valid & client_rd_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_select <= '0;
    end else begin
      request_valid <= read_accept;
      for (int q = 0; q < QUEUES; q++) begin
        request_select[q] <= read_accept & (client_rd_queue == 5'(q));
      end
    end
  end

  // Read pipeline beside the SRAM access and the capture register
  logic       macro_valid;
  logic       macro_empty;
  logic [1:0] macro_bank;
  logic       capture_valid;
  logic       capture_empty;
  logic [1:0] capture_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      macro_valid <= 1'b0;
      macro_empty <= 1'b0;
      macro_bank <= '0;
      capture_valid <= 1'b0;
      capture_empty <= 1'b0;
      capture_bank <= '0;
    end else begin
      macro_valid <= request_valid;
      macro_empty <= lookup_empty;
      macro_bank <= lookup_bank;
      capture_valid <= macro_valid;
      capture_empty <= macro_empty;
      capture_bank <= macro_bank;
    end
  end

  // Bank multiplexer
  logic [127:0] response_data;

  always_comb begin
    response_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!capture_empty && capture_bank == 2'(b)) begin
        response_data = bank_data[b];
      end
    end
  end

  // Response buffer: the output register in front of a queue of five
  logic                               response_pop;
  logic                               output_free;
  logic [TAIL_ENTRIES-1:0]            tail_empty;
  logic [TAIL_ENTRIES-1:0][127:0]     tail_data;
  logic [TAIL_BITS-1:0]               tail_read;
  logic [TAIL_BITS-1:0]               tail_write;
  logic [CREDIT_BITS-1:0]             tail_count;
  logic                               tail_any;
  logic                               tail_pop;
  logic                               tail_push;
  logic                               output_fill;
  logic                               output_clk;
  logic                               next_empty;
  logic [127:0]                       next_data;

  assign response_pop = client_rsp_valid & client_rsp_ready;
  assign output_free = ~client_rsp_valid | response_pop;
  assign tail_any = tail_count != '0;
  assign tail_pop = output_free & tail_any;
  assign tail_push = capture_valid & ~(output_free & ~tail_any);
  assign output_fill = output_free & (tail_any | capture_valid);

  always_comb begin
    next_empty = capture_empty;
    next_data = response_data;
    for (int e = 0; e < TAIL_ENTRIES; e++) begin
      if (tail_any && tail_read == TAIL_BITS'(e)) begin
        next_empty = tail_empty[e];
        next_data = tail_data[e];
      end
    end
  end

  for (genvar e = 0; e < TAIL_ENTRIES; e++) begin : g_tail
    logic         entry_clk;
    logic         entry_fill;
    logic         empty_q;
    logic [127:0] data_q;

    assign entry_fill = tail_push & (tail_write == TAIL_BITS'(e));

    hwq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_fill),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      empty_q <= capture_empty;
      data_q <= response_data;
    end

    assign tail_empty[e] = empty_q;
    assign tail_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail_read <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      if (tail_pop) begin
        tail_read <= (tail_read == TAIL_BITS'(TAIL_ENTRIES - 1)) ? '0 : tail_read + 1'b1;
      end
      if (tail_push) begin
        tail_write <= (tail_write == TAIL_BITS'(TAIL_ENTRIES - 1)) ? '0 : tail_write + 1'b1;
      end
      tail_count <= tail_count + CREDIT_BITS'(tail_push) - CREDIT_BITS'(tail_pop);
    end
  end

  // Output register. The data is reset so that the port reads zero until the
  // first response.
  hwq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_fill | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!core_rst_n) begin
      client_rsp_empty <= 1'b0;
      client_rsp_data <= '0;
    end else begin
      client_rsp_empty <= next_empty;
      client_rsp_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      client_rsp_valid <= 1'b0;
    end else begin
      client_rsp_valid <= output_fill | ~output_free;
    end
  end

  // Read credits: free entries less the reads in flight
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign credits_next = credits - CREDIT_BITS'(read_accept) + CREDIT_BITS'(response_pop);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_BITS'(RESPONSE_ENTRIES);
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      client_rd_ready <= 1'b0;
    end else begin
      client_rd_ready <= credits_next != '0;
    end
  end

endmodule
