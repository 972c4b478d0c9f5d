// Top-level testbench of the queue ring, checked against hwq_ref_model
module hwq_tb;

  import hwq_ref_model::*;

  localparam int AGENTS = 9;
  localparam int AGENT_SLOTS = 16;
  localparam int NOC = 8;
  localparam real CTL_PERIOD_NS = 5.0;
  localparam real CTL_PHASE_NS = 1.3;
  localparam int READ_LATENCY = 4;
  localparam int WRITE_LATENCY_LIMIT = 20;
  localparam int MBIST_CYCLE_LIMIT = 4000;
  // Length of an MBIST run from start to done in clk cycles (Hardware queue
  // ring: specification, section MBIST)
  localparam int MBIST_RUN_CYCLES = 1286;
  localparam int RESPONSE_BUFFER = 6;
  localparam int REG_TIMEOUT = 400;
  localparam int SETTLE_CYCLES = 15;

  // Minimum length of rst_n in the specification. Only a run that shows what
  // a shorter reset leaves behind sets +rst_cycles.
  localparam int RST_CYCLES = 6;

  // An acknowledge raised on clk before rst_n acts can still reach reg_ack
  // two ctl_clk periods after rst_n falls, plus up to one more period before
  // the acknowledge synchronizer first samples it.
  localparam real ACK_CROSSING_NS = 3.0 * CTL_PERIOD_NS;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Client ports
  logic [7:0] client_wr_valid = '0;
  logic [7:0] client_wr_ready;
  logic [39:0] client_wr_queue = '0;
  logic [1023:0] client_wr_data = '0;
  logic [7:0] client_rd_valid = '0;
  logic [7:0] client_rd_ready;
  logic [39:0] client_rd_queue = '0;
  logic [7:0] client_rsp_valid;
  logic [7:0] client_rsp_ready = '0;
  logic [7:0] client_rsp_empty;
  logic [1023:0] client_rsp_data;

  // NoC gateway
  logic noc_in_valid = 1'b0;
  logic noc_in_ready;
  logic [2:0] noc_in_queue = '0;
  logic [127:0] noc_in_data = '0;
  logic noc_out_valid;
  logic noc_out_ready = 1'b0;
  logic [2:0] noc_out_queue;
  logic [127:0] noc_out_data;

  // Register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // Test
  logic bist_mode = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  hwq_ring dut (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .client_wr_valid  (client_wr_valid),
    .client_wr_ready  (client_wr_ready),
    .client_wr_queue  (client_wr_queue),
    .client_wr_data   (client_wr_data),
    .client_rd_valid  (client_rd_valid),
    .client_rd_ready  (client_rd_ready),
    .client_rd_queue  (client_rd_queue),
    .client_rsp_valid (client_rsp_valid),
    .client_rsp_ready (client_rsp_ready),
    .client_rsp_empty (client_rsp_empty),
    .client_rsp_data  (client_rsp_data),
    .noc_in_valid     (noc_in_valid),
    .noc_in_ready     (noc_in_ready),
    .noc_in_queue     (noc_in_queue),
    .noc_in_data      (noc_in_data),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (noc_out_ready),
    .noc_out_queue    (noc_out_queue),
    .noc_out_data     (noc_out_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .bist_mode        (bist_mode),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  string first_error = "";
  bit checks_on = 1'b0;
  bit bench_running = 1'b0;
  longint cycle = 0;
  hwq_model model;

  // Random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // A point inside a clk period, in picoseconds, away from the edges
  function automatic int random_phase();
    return 50 + 10 * random_below(int'(period_ns * 90.0));
  endfunction

  // Failures
  function automatic void fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
    if (errors == 100) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_bench();
  endtask

  // Clocks. Every delay in the bench is a constant: once Verilator sees a
  // delay it cannot evaluate at compile time, it runs the whole simulation
  // about three times slower. A period other than 1 ns is stepped in
  // picoseconds.
  initial begin
    int half_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    if (half_ps == 500) begin
      forever begin
        #0.5;
        clk = ~clk;
      end
    end else begin
      forever begin
        repeat (half_ps) #0.001;
        clk = ~clk;
      end
    end
  end

  // ctl_clk runs with an offset so that its edges never meet those of clk
  initial begin
    #(CTL_PHASE_NS);
    forever begin
      ctl_clk = ~ctl_clk;
      #(CTL_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected reset stages of each domain: two synchronizer flops, the port
  // stage that clears ready and valid, then the core stage
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_stage = 1'b0;
  logic ctl_sync1 = 1'b0;
  logic ctl_sync2 = 1'b0;
  logic ctl_stage = 1'b0;
  bit core_in_reset = 1'b1;

  always @(posedge clk) begin
    core_in_reset = !core_stage;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_stage <= core_sync2;
  end

  // rst_n and reg_req edges as seen at the pins
  real rst_n_fall = -1.0e6;
  real rst_n_rise = -1.0e6;
  real reg_req_rise = -1.0e6;

  always @(negedge rst_n) begin
    rst_n_fall = $realtime;
  end

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
  end

  always @(posedge reg_req) begin
    reg_req_rise = $realtime;
  end

  function automatic bit in_ack_crossing(real at);
    return at >= rst_n_fall && at <= rst_n_fall + ACK_CROSSING_NS;
  endfunction

  always @(posedge ctl_clk) begin
    ctl_sync1 <= ctl_rst_n;
    ctl_sync2 <= ctl_sync1;
    ctl_stage <= ctl_sync2;
  end

  // Agents: eight client ports and the NoC input (agent 8)
  typedef enum int {WRITE_IDLE, WRITE_STREAM, WRITE_RANDOM, WRITE_SINGLE, WRITE_LIST} write_mode_t;
  typedef enum int {READ_IDLE, READ_POLL, READ_RANDOM, READ_DRAIN, READ_KEEP} read_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_NEVER} ready_mode_t;

  typedef struct {
    int queue;
    longint cycle;
    longint seen;
  } read_record_t;

  write_mode_t write_mode [AGENTS];
  int write_handle [AGENTS];
  int write_percent [AGENTS];
  int write_choices [AGENT_SLOTS][$];
  int write_list [AGENT_SLOTS][$];
  int drop_handle [AGENTS];
  bit write_active [AGENTS];
  int write_current_handle [AGENTS];
  logic [127:0] write_current_data [AGENTS];
  longint write_count [AGENTS];
  longint window_writes [AGENTS];
  hwq_entry last_entry [AGENTS];
  int data_sequence = 0;

  read_mode_t read_mode [STOPS];
  int read_percent [STOPS];
  int read_queues [STOPS][$];
  int read_next [STOPS];
  int keep_level [STOPS];
  bit read_active [STOPS];
  int read_current_queue [STOPS];
  read_record_t pending_reads [STOPS][$];
  ready_mode_t response_mode [STOPS];
  int response_percent [STOPS];
  bit strict_latency [STOPS];
  longint data_reads [STOPS];
  longint window_reads [STOPS];
  bit response_held [STOPS];
  logic [128:0] held_response [STOPS];

  ready_mode_t noc_out_mode = READY_ALWAYS;
  int noc_out_percent = 100;
  longint noc_out_count = 0;
  bit noc_out_held = 1'b0;
  logic [130:0] held_noc_out = '0;

  // Measurements
  longint window_start = -1;
  longint window_end = -1;
  int read_latency_max = 0;
  int strict_empty_reads = 0;
  int strict_data_reads = 0;
  longint landing_max [AGENTS];
  longint egress_landing_max = 0;
  bit quiet_reported = 1'b0;
  bit core_open_before = 1'b0;
  bit core_open_lagged = 1'b0;
  bit core_stage_before = 1'b0;

  // Set where the synchronizers may take rst_n up to one edge apart: the
  // outputs are then judged quiet from one edge later
  bit reset_lag = 1'b0;
  int rst_cycles = RST_CYCLES;

  initial begin
    for (int a = 0; a < AGENTS; a++) begin
      write_mode[a] = WRITE_IDLE;
      write_handle[a] = 0;
      write_percent[a] = 0;
      drop_handle[a] = -1;
      write_active[a] = 1'b0;
      write_current_handle[a] = 0;
      write_current_data[a] = '0;
      write_count[a] = 0;
      window_writes[a] = 0;
      last_entry[a] = null;
      landing_max[a] = 0;
    end
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_IDLE;
      read_percent[s] = 0;
      read_next[s] = 0;
      keep_level[s] = 0;
      read_active[s] = 1'b0;
      read_current_queue[s] = 0;
      response_mode[s] = READY_ALWAYS;
      response_percent[s] = 100;
      strict_latency[s] = 1'b0;
      data_reads[s] = 0;
      window_reads[s] = 0;
      response_held[s] = 1'b0;
      held_response[s] = '0;
    end
  end

  function automatic logic [127:0] make_data(int producer, int h);
    logic [127:0] value;
    data_sequence++;
    value = {random64(), random64()};
    value[127:124] = producer[3:0];
    value[123:119] = h[4:0];
    value[118:96] = data_sequence[22:0];
    return value;
  endfunction

  function automatic bit in_window(longint at);
    return window_start >= 0 && at >= window_start && at < window_end;
  endfunction

  // Choice of the next write
  function automatic void choose_write(int a);
    int h;
    bit go;
    go = 1'b0;
    h = 0;
    case (write_mode[a])
      WRITE_STREAM: begin
        go = 1'b1;
        h = write_handle[a];
      end
      WRITE_RANDOM: begin
        if (write_choices[a].size() != 0 && chance(write_percent[a])) begin
          go = 1'b1;
          h = write_choices[a][random_below(write_choices[a].size())];
          if (drop_handle[a] >= 0 && chance(3)) begin
            h = drop_handle[a];
          end
        end
      end
      WRITE_SINGLE: begin
        if (last_entry[a] == null || last_entry[a].taken || last_entry[a].dropped) begin
          go = chance(50);
          h = write_handle[a];
        end
      end
      WRITE_LIST: begin
        if (write_list[a].size() != 0) begin
          go = 1'b1;
          h = write_list[a].pop_front();
        end
      end
      default: begin
      end
    endcase
    if (go) begin
      write_active[a] = 1'b1;
      write_current_handle[a] = h;
      write_current_data[a] = make_data(a, h);
    end
  endfunction

  // Choice of the next read
  function automatic void choose_read(int s);
    int q;
    bit go;
    go = 1'b0;
    q = 0;
    case (read_mode[s])
      READ_POLL: begin
        if (read_queues[s].size() != 0) begin
          q = read_queues[s][read_next[s] % read_queues[s].size()];
          read_next[s]++;
          go = 1'b1;
        end
      end
      READ_RANDOM: begin
        if (read_queues[s].size() != 0 && chance(read_percent[s])) begin
          q = read_queues[s][random_below(read_queues[s].size())];
          go = 1'b1;
        end
      end
      READ_DRAIN: begin
        for (int i = 0; i < QUEUES; i++) begin
          if (!go && model.held(s, (read_next[s] + i) % QUEUES) != 0) begin
            q = (read_next[s] + i) % QUEUES;
            go = 1'b1;
          end
        end
        read_next[s] = q + 1;
      end
      READ_KEEP: begin
        if (read_queues[s].size() != 0) begin
          q = read_queues[s][0];
          go = model.held(s, q) > keep_level[s];
        end
      end
      default: begin
      end
    endcase
    if (go) begin
      read_active[s] = 1'b1;
      read_current_queue[s] = q;
    end
  endfunction

  function automatic bit decide_ready(ready_mode_t mode, int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(percent);
      default: return 1'b0;
    endcase
  endfunction

  // Response side of one stop
  function automatic void step_response(int s);
    read_record_t head;
    hwq_entry entry;
    string message;
    longint latency;
    logic [127:0] data;
    bit empty;

    // A response not taken stays on the port unchanged
    if (response_held[s] && (!client_rsp_valid[s] || held_response[s] !== {client_rsp_empty[s], client_rsp_data[128*s +: 128]})) begin
      fail($sformatf("stop %0d: response changed or withdrawn before client_rsp_ready", s));
    end
    client_rsp_ready[s] = decide_ready(response_mode[s], response_percent[s]);
    response_held[s] = client_rsp_valid[s] && !client_rsp_ready[s];
    held_response[s] = {client_rsp_empty[s], client_rsp_data[128*s +: 128]};
    if (!client_rsp_valid[s]) begin
      return;
    end
    if (pending_reads[s].size() == 0) begin
      fail($sformatf("stop %0d: client_rsp_valid without a read in flight", s));
      return;
    end

    head = pending_reads[s][0];
    if (head.seen < 0) begin
      latency = cycle - head.cycle;
      pending_reads[s][0].seen = cycle;
      if (latency < READ_LATENCY) begin
        fail($sformatf("stop %0d: response %0d cycles after its read", s, latency));
      end
      if (strict_latency[s]) begin
        if (latency != READ_LATENCY) begin
          fail($sformatf("stop %0d queue %0d: read latency %0d, expected %0d", s, head.queue, latency, READ_LATENCY));
        end
        if (latency > read_latency_max) begin
          read_latency_max = int'(latency);
        end
        if (client_rsp_empty[s]) begin
          strict_empty_reads++;
        end else begin
          strict_data_reads++;
        end
      end
    end
    if (!client_rsp_ready[s]) begin
      return;
    end

    void'(pending_reads[s].pop_front());
    data = client_rsp_data[128*s +: 128];
    empty = client_rsp_empty[s];
    entry = null;
    if (!empty && model.queue_exists(s, head.queue) && model.held(s, head.queue) != 0) begin
      entry = model.contents[s][head.queue][0];
    end
    message = model.read_response(s, head.queue, head.cycle, empty, data);
    if (message != "") begin
      fail(message);
      return;
    end
    if (!empty) begin
      data_reads[s]++;
      if (in_window(head.cycle)) begin
        window_reads[s]++;
      end
      if (entry != null && entry.producer < AGENTS && entry.landed - entry.written > landing_max[entry.producer]) begin
        landing_max[entry.producer] = entry.landed - entry.written;
      end
    end
  endfunction

  // Read request side of one stop
  function automatic void step_read(int s);
    read_record_t record;
    if (!read_active[s]) begin
      choose_read(s);
    end
    client_rd_valid[s] = read_active[s];
    client_rd_queue[5*s +: 5] = read_current_queue[s][4:0];
    if (read_active[s] && client_rd_ready[s]) begin
      record.queue = read_current_queue[s];
      record.cycle = cycle;
      record.seen = -1;
      pending_reads[s].push_back(record);
      read_active[s] = 1'b0;
    end
  endfunction

  // Write side of a stop or of the NoC input
  function automatic void step_write(int a);
    bit ready;
    ready = (a == NOC) ? noc_in_ready : client_wr_ready[a];
    if (!write_active[a]) begin
      choose_write(a);
    end
    if (a == NOC) begin
      noc_in_valid = write_active[a];
      noc_in_queue = write_current_handle[a][2:0];
      noc_in_data = write_current_data[a];
    end else begin
      client_wr_valid[a] = write_active[a];
      client_wr_queue[5*a +: 5] = write_current_handle[a][4:0];
      client_wr_data[128*a +: 128] = write_current_data[a];
    end
    if (write_active[a] && ready) begin
      last_entry[a] = model.write(a, write_current_handle[a], write_current_data[a], cycle);
      write_count[a]++;
      if (in_window(cycle)) begin
        window_writes[a]++;
      end
      write_active[a] = 1'b0;
    end
  endfunction

  function automatic void step_noc_out();
    string message;
    hwq_entry entry;
    if (noc_out_held && (!noc_out_valid || held_noc_out !== {noc_out_queue, noc_out_data})) begin
      fail("noc_out entry changed or withdrawn before noc_out_ready");
    end
    noc_out_ready = decide_ready(noc_out_mode, noc_out_percent);
    noc_out_held = noc_out_valid && !noc_out_ready;
    held_noc_out = {noc_out_queue, noc_out_data};
    if (noc_out_valid && noc_out_ready) begin
      entry = null;
      if (noc_out_queue < GATEWAY_QUEUES && model.held(GATEWAY, noc_out_queue) != 0) begin
        entry = model.contents[GATEWAY][noc_out_queue][0];
      end
      message = model.egress(noc_out_queue, noc_out_data, cycle);
      if (message != "") begin
        fail(message);
      end else begin
        noc_out_count++;
        if (entry != null && entry.landed - entry.written > egress_landing_max) begin
          egress_landing_max = entry.landed - entry.written;
        end
      end
    end
  endfunction

  // No ready or valid output may be high from the third clk edge after
  // rst_n falls until the core leaves reset
  function automatic void check_quiet();
    if (client_wr_ready != 0 || client_rd_ready != 0 || client_rsp_valid != 0 || noc_in_ready || noc_out_valid) begin
      if (!quiet_reported) begin
        fail($sformatf("ready or valid output high while the clk domain is in reset (wr_ready %b rd_ready %b rsp_valid %b noc_in_ready %b noc_out_valid %b)",
                       client_wr_ready, client_rd_ready, client_rsp_valid, noc_in_ready, noc_out_valid));
        quiet_reported = 1'b1;
      end
    end
  endfunction

  function automatic void bench_step();
    bit quiet;
    bit core_reset;
    quiet = !core_open_before && !(reset_lag && core_open_lagged);
    core_reset = !core_stage_before;
    core_open_lagged = core_open_before;
    core_open_before = core_sync2 & core_stage;
    core_stage_before = core_stage;

    if (core_reset) begin
      model.reset();
      for (int s = 0; s < STOPS; s++) begin
        pending_reads[s].delete();
      end
    end
    if (quiet || !checks_on) begin
      noc_out_held = 1'b0;
      for (int s = 0; s < STOPS; s++) begin
        response_held[s] = 1'b0;
      end
    end
    // Nothing is judged before the first reset has acted
    if (!checks_on) begin
      return;
    end
    if (quiet) begin
      check_quiet();
    end else begin
      quiet_reported = 1'b0;
    end

    for (int s = 0; s < STOPS; s++) begin
      step_response(s);
      step_read(s);
    end
    for (int a = 0; a < AGENTS; a++) begin
      step_write(a);
    end
    step_noc_out();
  endfunction

  always @(negedge clk) begin
    if (bench_running) begin
      bench_step();
    end
  end

  // Register port checks on ctl_clk: reg_ack stays low while the ctl_clk
  // domain is in reset, and rises while the clk domain is in reset only for
  // an acknowledge that was already crossing when rst_n fell
  bit ctl_open_before = 1'b0;
  bit reg_ack_before = 1'b0;
  bit clk_reset_at_ctl_edge = 1'b0;
  bit ack_reported = 1'b0;

  always @(posedge ctl_clk) begin
    clk_reset_at_ctl_edge <= !core_stage;
  end

  always @(negedge ctl_clk) begin
    if (checks_on) begin
      if (!ctl_open_before && reg_ack && !ack_reported) begin
        fail("reg_ack high while the ctl_clk domain is in reset");
        ack_reported = 1'b1;
      end
      if (reg_ack && !reg_ack_before && clk_reset_at_ctl_edge && !in_ack_crossing($realtime - CTL_PERIOD_NS / 2.0)) begin
        fail($sformatf("reg_ack rose at %0.2f ns while the clk domain was in reset, rst_n fell at %0.2f ns",
                       $realtime - CTL_PERIOD_NS / 2.0, rst_n_fall));
      end
    end
    if (ctl_open_before) begin
      ack_reported = 1'b0;
    end
    ctl_open_before = ctl_sync2 & ctl_stage;
    reg_ack_before = reg_ack;
  end

  // Handshake outputs change only in the time step of their own clock's
  // rising edge. One cleared straight from a reset pin would change between
  // edges, inside the setup window of the logic that samples it.
  real clk_edge_time = -1.0;
  real ctl_edge_time = -1.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge ctl_clk) begin
    ctl_edge_time = $realtime;
  end

  function automatic logic [25:0] handshake_outputs();
    return {client_wr_ready, client_rd_ready, client_rsp_valid, noc_in_ready, noc_out_valid};
  endfunction

  always @(client_wr_ready or client_rd_ready or client_rsp_valid or noc_in_ready or noc_out_valid) begin
    if (checks_on && $realtime != clk_edge_time) begin
      fail($sformatf("ready or valid output changed at %0.3f ns, between clk edges (last edge at %0.3f ns)",
                     $realtime, clk_edge_time));
    end
  end

  always @(reg_ack) begin
    if (checks_on && $realtime != ctl_edge_time) begin
      fail($sformatf("reg_ack changed at %0.3f ns, between ctl_clk edges (last edge at %0.3f ns)",
                     $realtime, ctl_edge_time));
    end
  end

  // Register accesses, four-phase, made by one process for every caller so
  // that the handshake is not copied into each call site. An access cut by
  // ctl_rst_n is dropped, as the requester is reset with the port.
  bit reg_busy = 1'b0;
  bit reg_aborted = 1'b0;
  bit request_write = 1'b0;
  int request_target = 0;
  int request_offset = 0;
  logic [31:0] request_data = '0;
  logic [31:0] request_result = '0;
  event request_start;
  event request_done;

  initial begin
    int waited;
    forever begin
      @(request_start);
      reg_aborted = 1'b0;
      request_result = '0;
      @(negedge ctl_clk);
      reg_addr = reg_address(request_target, request_offset);
      reg_write = request_write;
      reg_wdata = request_data;
      reg_req = 1'b1;

      waited = 0;
      while (!reg_aborted && !reg_ack) begin
        @(negedge ctl_clk);
        waited++;
        if (!ctl_rst_n) begin
          reg_req = 1'b0;
          reg_aborted = 1'b1;
        end else if (waited > REG_TIMEOUT) begin
          give_up($sformatf("no reg_ack for the access to %h (write %b)", reg_addr, request_write));
        end
      end

      if (!reg_aborted) begin
        request_result = reg_rdata;
        if (request_write) begin
          model.register_write(request_target, request_offset, request_data, cycle);
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && ctl_rst_n) begin
          @(negedge ctl_clk);
          waited++;
          if (waited > REG_TIMEOUT) begin
            give_up($sformatf("reg_ack stays high after %h", reg_addr));
          end
        end
      end
      -> request_done;
    end
  end

  task automatic reg_access(input bit write, input int target, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (reg_busy) begin
      @(negedge ctl_clk);
    end
    reg_busy = 1'b1;
    request_write = write;
    request_target = target;
    request_offset = offset;
    request_data = wdata;
    -> request_start;
    @(request_done);
    rdata = request_result;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(int target, int offset, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, target, offset, data, unused);
  endtask

  task automatic reg_read_word(int target, int offset, output logic [31:0] data);
    reg_access(1'b0, target, offset, '0, data);
  endtask

  task automatic reg_expect(int target, int offset, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read_word(target, offset, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, reg_address(target, offset), value, expected & mask));
    end
  endtask

  // Compares a register with the model, where the model knows its value
  task automatic reg_expect_model(int target, int offset, string what);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = model.register_value(target, offset, mask);
    reg_expect(target, offset, expected, mask, what);
  endtask

  // Programming
  task automatic program_queue(int ep, int q, int base, int code, int producer, int h);
    if (ep == GATEWAY) begin
      reg_write_word(TARGET_GATEWAY, 4 * q, egress_config_word(1'b1, base, code, h));
    end else begin
      reg_write_word(ep, 4 * q, queue_config_word(1'b1, base, code, producer, h));
    end
  endtask

  task automatic program_handle(int ep, int h, int dest, int q, int code);
    reg_write_word(ep, REG_HANDLES + 4 * h, handle_config_word(1'b1, dest, q, code));
  endtask

  task automatic connect(int producer, int h, int consumer, int q, int base, int code);
    program_queue(consumer, q, base, code, producer, h);
    program_handle(producer, h, consumer, q, code);
  endtask

  task automatic disable_queue(int ep, int q);
    reg_write_word(ep, 4 * q, '0);
  endtask

  task automatic disable_handle(int ep, int h);
    reg_write_word(ep, REG_HANDLES + 4 * h, '0);
  endtask

  task automatic set_control(int ep, int threshold, int mark_wait);
    reg_write_word(ep, REG_CONTROL, control_word(threshold, mark_wait));
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    for (int a = 0; a < AGENTS; a++) begin
      if (write_active[a] || model.waiting[a].size() != 0) begin
        return 1'b0;
      end
    end
    for (int s = 0; s < STOPS; s++) begin
      if (read_active[s] || pending_reads[s].size() != 0) begin
        return 1'b0;
      end
    end
    return model.all_empty();
  endfunction

  task automatic stop_writers();
    for (int a = 0; a < AGENTS; a++) begin
      write_mode[a] = WRITE_IDLE;
      write_list[a].delete();
    end
  endtask

  task automatic stop_readers();
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_IDLE;
    end
  endtask

  // Stops writing, then reads every queue out and fails on what is left
  task automatic drain(int limit, string what);
    int waited;
    stop_writers();
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_DRAIN;
      response_mode[s] = READY_ALWAYS;
    end
    noc_out_mode = READY_ALWAYS;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    stop_readers();
    wait_cycles(8);
    if (!traffic_idle()) begin
      for (int ep = 0; ep < ENDPOINTS; ep++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (model.held(ep, q) != 0) begin
            fail($sformatf("%s: endpoint %0d queue %0d still owes %0d entries, first written at cycle %0d",
                           what, ep, q, model.held(ep, q), model.contents[ep][q][0].written));
          end
        end
      end
      for (int a = 0; a < AGENTS; a++) begin
        if (write_active[a]) begin
          fail($sformatf("%s: agent %0d write to handle %0d never accepted", what, a, write_current_handle[a]));
        end
      end
    end
  endtask

  task automatic check_counters(string what);
    for (int ep = 0; ep < ENDPOINTS; ep++) begin
      reg_expect_model(ep, REG_WRITE_DROPS, $sformatf("%s: WRITE_DROPS of endpoint %0d", what, ep));
      reg_expect_model(ep, REG_FLIT_DROPS, $sformatf("%s: FLIT_DROPS of endpoint %0d", what, ep));
      reg_expect_model(ep, REG_ERRORS, $sformatf("%s: counter 0x203 of endpoint %0d", what, ep));
    end
  endtask

  // Pointer registers of a quiet queue and of the handle that feeds it
  task automatic check_pointers(int consumer, int q, string what);
    logic [31:0] points;
    logic [31:0] sent;
    logic [31:0] handle_points;
    int producer;
    int h;
    int read_pointer;
    int write_pointer;
    int step;

    producer = model.queue_producer[consumer][q];
    h = model.queue_handle[consumer][q];
    read_pointer = model.reads[consumer][q] % POINTER_WRAP;
    write_pointer = (model.reads[consumer][q] + model.held(consumer, q)) % POINTER_WRAP;
    step = model.update_step(consumer, q);

    reg_read_word(consumer, 4 * q + 1, points);
    if (points[9:0] != write_pointer || points[25:16] != read_pointer) begin
      fail($sformatf("%s: endpoint %0d queue %0d pointers read %h, expected write %0d read %0d",
                     what, consumer, q, points, write_pointer, read_pointer));
    end
    sent = '0;
    if (consumer != GATEWAY) begin
      reg_read_word(consumer, 4 * q + 2, sent);
      if (sent[16] || 10'(read_pointer - int'(sent[9:0])) >= step) begin
        fail($sformatf("%s: stop %0d queue %0d QUEUE_SENT %h with read pointer %0d and step %0d",
                       what, consumer, q, sent, read_pointer, step));
      end
    end
    if (producer > GATEWAY) begin
      return;
    end
    reg_read_word(producer, REG_HANDLES + 4 * h + 1, handle_points);
    if (handle_points[9:0] != model.writes[producer][h] % POINTER_WRAP) begin
      fail($sformatf("%s: endpoint %0d handle %0d write pointer %0d, expected %0d",
                     what, producer, h, handle_points[9:0], model.writes[producer][h] % POINTER_WRAP));
    end
    if (consumer != GATEWAY && handle_points[25:16] != sent[9:0]) begin
      fail($sformatf("%s: endpoint %0d handle %0d last read pointer %0d, consumer sent %0d",
                     what, producer, h, handle_points[25:16], sent[9:0]));
    end
  endtask

  task automatic wait_ps(int delay);
    repeat (delay / 10) #0.01;
    repeat (delay % 10) #0.001;
  endtask

  // Resets at a given phase after a clock edge, each at its minimum length.
  // A phase of rst_n past one clk period delays the fall by whole cycles.
  // They are counted on clk, because a long wait in picosecond steps slows
  // the simulation several times.
  task automatic pulse_rst_n(int phase_ps);
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    @(posedge clk);
    repeat (phase_ps / period_ps) @(posedge clk);
    wait_ps(phase_ps % period_ps);
    rst_n = 1'b0;
    repeat (rst_cycles) @(posedge clk);
    wait_ps(phase_ps % period_ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ctl_rst_n(int phase_ps);
    @(posedge ctl_clk);
    wait_ps(phase_ps);
    ctl_rst_n = 1'b0;
    repeat (4) @(posedge ctl_clk);
    wait_ps(phase_ps);
    ctl_rst_n = 1'b1;
  endtask

  task automatic pulse_both(int phase_ps);
    @(posedge clk);
    wait_ps(phase_ps);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        wait_ps(phase_ps);
        rst_n = 1'b1;
      end
      begin
        #20;
        ctl_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_out_of_reset();
    while (core_in_reset || !core_open_before || !(ctl_sync2 & ctl_stage)) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #50;
    @(negedge clk);
    rst_n = 1'b1;
    #7.5;
    ctl_rst_n = 1'b1;
    wait_out_of_reset();
    checks_on = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload
  task automatic test_workload();
    real rate;
    real lowest;
    int warmup;
    int window;

    model.landing_limit = WRITE_LATENCY_LIMIT + 16 + 24;
    for (int s = 0; s < STOPS; s++) begin
      connect((s + STOPS - 1) % STOPS, 0, s, 0, 0, 6);
    end
    for (int s = 0; s < STOPS; s++) begin
      write_mode[s] = WRITE_STREAM;
      write_handle[s] = 0;
      read_mode[s] = READ_POLL;
      read_queues[s] = '{0};
      response_mode[s] = READY_ALWAYS;
      strict_latency[s] = 1'b1;
    end

    warmup = 600;
    window = 3000;
    wait_cycles(warmup);
    window_start = cycle + 1;
    window_end = window_start + window;
    wait_cycles(window + 8);

    lowest = 100.0;
    for (int s = 0; s < STOPS; s++) begin
      rate = 100.0 * real'(window_writes[s]) / real'(window);
      if (rate < lowest) begin
        lowest = rate;
      end
      $display("stop %0d: %0.2f writes and %0.2f reads with data per 100 cycles", s, rate,
               100.0 * real'(window_reads[s]) / real'(window));
      rate = 100.0 * real'(window_reads[s]) / real'(window);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("measured from %0.0f ns to %0.0f ns", real'(window_start) * period_ns, real'(window_end) * period_ns);
    $display("FIGURE stop_rate_pct %0.2f", lowest);
    if (lowest < 66.66) begin
      fail($sformatf("sustained rate %0.2f per 100 cycles is below 2 in 3", lowest));
    end

    // Traffic runs on while the counters are read
    for (int s = 0; s < STOPS; s++) begin
      reg_expect_model(s, REG_FLIT_DROPS, $sformatf("FLIT_DROPS of stop %0d", s));
      reg_expect_model(s, REG_ERRORS, $sformatf("ERRORS of stop %0d", s));
    end
    reg_expect_model(TARGET_GATEWAY, REG_ERRORS, "DISCARDS");
  endtask

  //--------------------------------------------------------------------------
  // Latency without contention
  task automatic measure_write(int producer, int h, int consumer, int q, ref longint worst, input string what);
    int waited;
    longint latency;
    read_mode[consumer] = READ_POLL;
    read_queues[consumer] = '{q};
    response_mode[consumer] = READY_ALWAYS;
    strict_latency[consumer] = 1'b1;
    wait_cycles(6);
    write_list[producer].push_back(h);
    write_mode[producer] = WRITE_LIST;
    wait_cycles(2);
    waited = 0;
    while (!(last_entry[producer] != null && last_entry[producer].taken) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (last_entry[producer] == null || !last_entry[producer].taken) begin
      fail($sformatf("%s: write from %0d handle %0d never read back", what, producer, h));
    end else begin
      latency = last_entry[producer].landed - last_entry[producer].written;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > WRITE_LATENCY_LIMIT) begin
        fail($sformatf("%s: write from %0d to %0d queue %0d took %0d cycles", what, producer, consumer, q, latency));
      end
    end
    read_mode[consumer] = READ_IDLE;
    wait_cycles(8);
    strict_latency[consumer] = 1'b0;
  endtask

  task automatic test_latency();
    longint next_worst;
    longint own_worst;
    longint gateway_worst;

    model.landing_limit = WRITE_LATENCY_LIMIT;
    for (int s = 0; s < STOPS; s++) begin
      connect(s, 1, (s + 1) % STOPS, 1, 0, 4);
      connect(s, 2, s, 2, 16, 4);
    end
    connect(NOC, 0, 3, 3, 32, 4);
    connect(5, 3, GATEWAY, 5, 0, 0);

    next_worst = 0;
    own_worst = 0;
    gateway_worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < STOPS; s++) begin
        measure_write(s, 1, (s + 1) % STOPS, 1, next_worst, "next stop");
        measure_write(s, 2, s, 2, own_worst, "own queue");
      end
      measure_write(NOC, 0, 3, 3, gateway_worst, "NoC to stop 3");
    end

    // Stop 5 to the NoC, from write handshake to noc_out
    noc_out_mode = READY_ALWAYS;
    write_list[5].push_back(3);
    write_list[5].push_back(3);
    write_mode[5] = WRITE_LIST;
    wait_cycles(120);
    if (noc_out_count != 2) begin
      fail($sformatf("stop 5 wrote 2 entries to the NoC, %0d came out", noc_out_count));
    end

    $display("write latency: next stop %0d, own queue round the ring %0d, NoC to stop 3 %0d, stop 5 to noc_out %0d cycles",
             next_worst, own_worst, gateway_worst, egress_landing_max);
    $display("reads checked for latency: %0d empty, %0d with data", strict_empty_reads, strict_data_reads);
    $display("FIGURE write_latency_max %0d", (own_worst > next_worst) ? own_worst : next_worst);
    $display("FIGURE read_latency_max %0d", read_latency_max);
    if (strict_empty_reads == 0 || strict_data_reads == 0) begin
      fail("read latency was not measured on both empty and non-empty queues");
    end
  endtask

  //--------------------------------------------------------------------------
  // Random traffic
  typedef struct {
    int producer;
    int handle;
    int consumer;
    int queue;
    int slot;
    int base;
    int code;
    bit frozen;
  } channel_t;

  channel_t channels [$];
  bit random_traffic_on = 1'b0;
  int forks_running = 0;
  int reprogrammed = 0;

  function automatic void rebuild_choices();
    for (int a = 0; a < AGENTS; a++) begin
      write_choices[a].delete();
    end
    foreach (channels[i]) begin
      if (!channels[i].frozen) begin
        write_choices[channels[i].producer].push_back(channels[i].handle);
      end
    end
  endfunction

  function automatic int free_handle(ref bit used [AGENTS][QUEUES], input int producer);
    int limit;
    int h;
    limit = (producer == NOC) ? GATEWAY_QUEUES : QUEUES;
    for (int tries = 0; tries < 200; tries++) begin
      h = random_below(limit);
      if (!used[producer][h]) begin
        used[producer][h] = 1'b1;
        return h;
      end
    end
    return -1;
  endfunction

  task automatic reprogram_channel(int index);
    channel_t channel;
    int waited;
    channel = channels[index];
    channels[index].frozen = 1'b1;
    rebuild_choices();

    waited = 0;
    while (waited < 4000 && ((write_active[channel.producer] && write_current_handle[channel.producer] == channel.handle)
                             || model.held(channel.consumer, channel.queue) != 0
                             || model.waiting_on_handle(channel.producer, channel.handle) != 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("channel %0d/%0d to %0d/%0d never went idle", channel.producer, channel.handle,
                     channel.consumer, channel.queue));
      return;
    end
    wait_cycles(150);

    if (channel.consumer != GATEWAY) begin
      channel.code = random_below(7);
      channel.base = 64 * channel.slot + (1 << channel.code) * random_below(64 >> channel.code);
    end
    disable_handle(channel.producer, channel.handle);
    disable_queue(channel.consumer, channel.queue);
    connect(channel.producer, channel.handle, channel.consumer, channel.queue, channel.base, channel.code);
    channel.frozen = 1'b0;
    channels[index] = channel;
    rebuild_choices();
    reprogrammed++;
  endtask

  task automatic random_stalls();
    int s;
    while (random_traffic_on) begin
      wait_cycles(100 + random_below(300));
      s = random_below(STOPS);
      if (random_traffic_on && response_mode[s] == READY_RANDOM) begin
        response_mode[s] = READY_NEVER;
        wait_cycles(20 + random_below(200));
        response_mode[s] = READY_RANDOM;
      end
    end
  endtask

  task automatic random_reprogramming();
    while (random_traffic_on) begin
      wait_cycles(300 + random_below(500));
      if (random_traffic_on && channels.size() != 0) begin
        reprogram_channel(random_below(channels.size()));
      end
    end
  endtask

  task automatic test_random();
    bit used [AGENTS][QUEUES];
    bit queue_used [QUEUES];
    bit pool [8];
    int order [$];
    int queue_count;
    int q;
    int code;
    int producer;
    int h;
    int size;
    int base;
    int widest_wait;
    int gateway_handles;
    channel_t channel;

    for (int a = 0; a < AGENTS; a++) begin
      for (int i = 0; i < QUEUES; i++) begin
        used[a][i] = 1'b0;
      end
    end

    // Thresholds and mark waits
    widest_wait = 0;
    for (int ep = 0; ep < ENDPOINTS; ep++) begin
      set_control(ep, random_below(32), 4 + random_below(29));
      if (model.mark_wait[ep] > widest_wait) begin
        widest_wait = model.mark_wait[ep];
      end
    end
    model.landing_limit = WRITE_LATENCY_LIMIT + widest_wait + 24;

    // Queues in the stops, each in its own 64-entry slot
    gateway_handles = 0;
    for (int c = 0; c < STOPS; c++) begin
      for (int i = 0; i < QUEUES; i++) begin
        queue_used[i] = 1'b0;
      end
      queue_count = 2 + random_below(3);
      for (int k = 0; k < queue_count; k++) begin
        do begin
          q = random_below(QUEUES);
        end while (queue_used[q]);
        queue_used[q] = 1'b1;
        code = random_below(7);
        base = 64 * k + (1 << code) * random_below(64 >> code);
        producer = random_below(ENDPOINTS);
        if (producer == NOC && gateway_handles >= 6) begin
          producer = random_below(STOPS);
        end
        if (producer == NOC) begin
          gateway_handles++;
        end
        h = free_handle(used, producer);
        channel = '{producer: producer, handle: h, consumer: c, queue: q, slot: k, base: base, code: code, frozen: 1'b0};
        channels.push_back(channel);
        connect(producer, h, c, q, base, code);
        read_queues[c].push_back(q);
      end
      // One unused queue, read for empty answers
      do begin
        q = random_below(QUEUES);
      end while (queue_used[q]);
      read_queues[c].push_back(q);
    end

    // Gateway queues share a pool of eight entries
    for (int i = 0; i < 8; i++) begin
      pool[i] = 1'b0;
      order.push_back(i);
    end
    order.shuffle();
    foreach (order[i]) begin
      size = 1 << random_below(3);
      base = -1;
      while (base < 0 && size >= 1) begin
        for (int b = 0; b < 8 && base < 0; b += size) begin
          bit free;
          free = 1'b1;
          for (int e = b; e < b + size; e++) begin
            free &= !pool[e];
          end
          if (free) begin
            base = b;
          end
        end
        if (base < 0) begin
          size = size / 2;
        end
      end
      if (base >= 0) begin
        for (int e = base; e < base + size; e++) begin
          pool[e] = 1'b1;
        end
        code = (size == 4) ? 2 : ((size == 2) ? 1 : 0);
        h = free_handle(used, order[i]);
        channel = '{producer: order[i], handle: h, consumer: GATEWAY, queue: order[i], slot: 0, base: base, code: code, frozen: 1'b0};
        channels.push_back(channel);
        connect(order[i], h, GATEWAY, order[i], base, code);
      end
    end

    // Handles never enabled, for dropped writes
    for (int a = 0; a < AGENTS; a++) begin
      drop_handle[a] = free_handle(used, a);
    end
    rebuild_choices();
    $display("random traffic over %0d channels, landing limit %0d cycles", channels.size(), model.landing_limit);

    // Traffic
    for (int a = 0; a < AGENTS; a++) begin
      write_mode[a] = WRITE_RANDOM;
      write_percent[a] = 10 + random_below(35);
    end
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_RANDOM;
      read_percent[s] = 30 + random_below(60);
      response_mode[s] = READY_RANDOM;
      response_percent[s] = 40 + random_below(60);
    end
    noc_out_mode = READY_RANDOM;
    noc_out_percent = 20 + random_below(80);

    random_traffic_on = 1'b1;
    forks_running = 2;
    fork
      begin
        random_stalls();
        forks_running--;
      end
      begin
        random_reprogramming();
        forks_running--;
      end
    join_none
    wait_cycles(5000);
    random_traffic_on = 1'b0;
    while (forks_running != 0) begin
      @(posedge clk);
    end

    drain(3000, "random traffic");
    $display("random traffic: %0d writes, %0d reads with data, %0d to the NoC, %0d channels reprogrammed",
             write_count.sum(), data_reads.sum(), noc_out_count, reprogrammed);
    $display("empty reads: oldest entry missing %0d cycles after it was free to leave, %0d past 20 cycles",
             model.oldest_missing, model.late_landings);
    check_counters("after random traffic");
    for (int i = 0; i < 3; i++) begin
      channel = channels[random_below(channels.size())];
      check_pointers(channel.consumer, channel.queue, "after random traffic");
    end
  endtask

  //--------------------------------------------------------------------------
  // Gateway rates
  task automatic test_gateway();
    longint start_count;
    longint start_cycle;
    real egress_rate;
    real ingress_rate;
    int waited;

    model.landing_limit = WRITE_LATENCY_LIMIT + 16 + 24;
    for (int g = 0; g < STOPS; g++) begin
      connect(g, 3, GATEWAY, g, g, 0);
    end
    for (int h = 0; h < GATEWAY_QUEUES; h++) begin
      connect(NOC, h, h, 5, 64, 4);
    end
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_POLL;
      read_queues[s] = '{5};
      response_mode[s] = READY_ALWAYS;
    end

    // Eight producers into eight one-entry queues
    for (int g = 0; g < STOPS; g++) begin
      write_mode[g] = WRITE_STREAM;
      write_handle[g] = 3;
    end
    noc_out_mode = READY_RANDOM;
    noc_out_percent = 80;
    wait_cycles(200);
    start_count = noc_out_count;
    start_cycle = cycle;
    wait_cycles(1200);
    egress_rate = real'(noc_out_count - start_count) / real'(cycle - start_cycle);
    $display("egress rate %0.3f flits per cycle (eight one-entry queues, noc_out_ready 80%%)", egress_rate);
    for (int g = 0; g < STOPS; g++) begin
      write_mode[g] = WRITE_IDLE;
    end
    drain(500, "egress");
    for (int s = 0; s < STOPS; s++) begin
      read_mode[s] = READ_POLL;
    end

    // NoC input through all eight ingress handles
    write_mode[NOC] = WRITE_RANDOM;
    write_percent[NOC] = 100;
    write_choices[NOC] = '{0, 1, 2, 3, 4, 5, 6, 7};
    wait_cycles(100);
    start_count = write_count[NOC];
    start_cycle = cycle;
    wait_cycles(600);
    ingress_rate = real'(write_count[NOC] - start_count) / real'(cycle - start_cycle);
    $display("ingress rate %0.3f flits per cycle", ingress_rate);
    if (ingress_rate > 0.51) begin
      fail($sformatf("ingress rate %0.3f is above one flit every two cycles", ingress_rate));
    end
    if (egress_rate < 0.05 || ingress_rate < 0.05) begin
      fail("gateway traffic stalled");
    end

    // Both ways at once
    for (int g = 0; g < STOPS; g++) begin
      write_mode[g] = WRITE_STREAM;
    end
    wait_cycles(600);
    drain(600, "gateway both ways");
    check_counters("after gateway traffic");
    check_pointers(GATEWAY, 3, "gateway queue 3");

    // An egress queue larger than T returns an update every T entries
    set_control(TARGET_GATEWAY, 2, model.mark_wait[GATEWAY]);
    for (int g = 0; g < STOPS; g++) begin
      write_mode[g] = WRITE_IDLE;
      disable_queue(GATEWAY, g);
    end
    disable_handle(3, 3);
    connect(3, 3, GATEWAY, 3, 0, 3);
    noc_out_mode = READY_RANDOM;
    noc_out_percent = 50;
    for (int i = 0; i < 40; i++) begin
      write_list[3].push_back(3);
    end
    write_mode[3] = WRITE_LIST;
    waited = 0;
    while ((write_list[3].size() != 0 || write_active[3]) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    drain(600, "egress queue of eight entries with T = 2");
    $display("egress queue of eight entries with T = 2: %0d entries reached the NoC", model.reads[GATEWAY][3]);
    check_pointers(GATEWAY, 3, "egress queue of eight entries with T = 2");
  endtask

  //--------------------------------------------------------------------------
  // Registers
  task automatic expect_reset_values(int target, bit every_bit);
    logic [31:0] mask;
    logic [31:0] expected;
    int entries [$];
    entries = (target == TARGET_GATEWAY) ? '{0, 1, 2, 4, 7} : (every_bit ? '{0, 1, 2, 4, 8, 16, QUEUES - 1, 31} : '{QUEUES - 1});
    foreach (entries[i]) begin
      int q;
      q = entries[i];
      for (int k = 0; k < ((target == TARGET_GATEWAY) ? 2 : 3); k++) begin
        reg_expect(target, 4 * q + k, '0, '1, $sformatf("queue %0d word %0d of target %0d", q, k, target));
      end
      for (int k = 0; k < 2; k++) begin
        reg_expect(target, REG_HANDLES + 4 * q + k, '0, '1, $sformatf("handle %0d word %0d of target %0d", q, k, target));
      end
    end
    reg_expect(target, REG_CONTROL, CONTROL_RESET, '1, $sformatf("CONTROL of target %0d", target));
    for (int offset = REG_WRITE_DROPS; offset <= REG_ERRORS; offset++) begin
      reg_expect(target, offset, '0, '1, $sformatf("counter %h of target %0d", offset, target));
    end
    if (target != TARGET_GATEWAY) begin
      reg_expect(target, REG_BIST_STATUS, '0, '1, $sformatf("BIST_STATUS of stop %0d", target));
      expected = model.register_value(target, REG_STOP_INFO, mask);
      reg_expect(target, REG_STOP_INFO, expected, '1, $sformatf("STOP_INFO of stop %0d", target));
    end
  endtask

  task automatic expect_fields(int target, int offset, logic [31:0] pattern, string what);
    logic [31:0] mask;
    logic [31:0] expected;
    reg_write_word(target, offset, pattern);
    expected = model.register_value(target, offset, mask);
    reg_expect(target, offset, expected, '1, what);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int unlisted [$];
    int probes [$];

    // Reset values of every register. Queues and handles are sampled so that
    // each bit of their index is seen set in stop 0 and in the gateway.
    for (int t = 0; t <= TARGET_GATEWAY; t++) begin
      expect_reset_values(t, t == 0);
    end
    reg_expect(TARGET_CONTROL, REG_MBIST_CONTROL, '0, '1, "MBIST_CONTROL");
    reg_expect(TARGET_CONTROL, REG_RING_INFO, RING_INFO_VALUE, '1, "RING_INFO");

    // Read/write fields. Bases are aligned to their sizes, and the first
    // pattern also sets every unused bit.
    for (int t = 0; t < STOPS; t += 5) begin
      probes = (t == 0) ? '{0, 13, QUEUES - 1, 31} : '{QUEUES - 1};
      foreach (probes[i]) begin
        expect_fields(t, 4 * probes[i], 32'hffc0_01ff | queue_config_word(1'b1, 9'h1ff, 0, 15, 31), $sformatf("QUEUE_CONFIG %0d of stop %0d", probes[i], t));
        expect_fields(t, 4 * probes[i], queue_config_word(1'b0, 0, 9, 0, 0), $sformatf("QUEUE_CONFIG %0d of stop %0d", probes[i], t));
        expect_fields(t, 4 * probes[i], queue_config_word(1'b1, 9'h0c0, 6, 5, 10), $sformatf("QUEUE_CONFIG %0d of stop %0d", probes[i], t));
        expect_fields(t, REG_HANDLES + 4 * probes[i], 32'h7fff_e000 | handle_config_word(1'b1, 15, 31, 0), $sformatf("HANDLE_CONFIG %0d of stop %0d", probes[i], t));
        expect_fields(t, REG_HANDLES + 4 * probes[i], handle_config_word(1'b0, 0, 0, 9), $sformatf("HANDLE_CONFIG %0d of stop %0d", probes[i], t));
        expect_fields(t, REG_HANDLES + 4 * probes[i], handle_config_word(1'b1, 10, 21, 6), $sformatf("HANDLE_CONFIG %0d of stop %0d", probes[i], t));
        reg_write_word(t, 4 * probes[i], '0);
        reg_write_word(t, REG_HANDLES + 4 * probes[i], '0);
      end
    end
    for (int t = 2; t <= TARGET_GATEWAY; t += 6) begin
      expect_fields(t, REG_CONTROL, 32'hffff_ffff, $sformatf("CONTROL of target %0d", t));
      expect_fields(t, REG_CONTROL, control_word(16, 16), $sformatf("CONTROL of target %0d", t));
    end
    probes = '{0, 7};
    foreach (probes[i]) begin
      int g;
      g = probes[i];
      expect_fields(TARGET_GATEWAY, 4 * g, 32'hffff_fc07 | egress_config_word(1'b1, 7, 0, 31), $sformatf("EGRESS_CONFIG %0d", g));
      expect_fields(TARGET_GATEWAY, 4 * g, egress_config_word(1'b0, 0, 3, 0), $sformatf("EGRESS_CONFIG %0d", g));
      expect_fields(TARGET_GATEWAY, 4 * g, egress_config_word(1'b1, 2, 1, 10), $sformatf("EGRESS_CONFIG %0d", g));
      expect_fields(TARGET_GATEWAY, REG_HANDLES + 4 * g, 32'h7fff_e000 | handle_config_word(1'b1, 15, 31, 0), $sformatf("INGRESS_CONFIG %0d", g));
      expect_fields(TARGET_GATEWAY, REG_HANDLES + 4 * g, handle_config_word(1'b0, 0, 0, 9), $sformatf("INGRESS_CONFIG %0d", g));
      expect_fields(TARGET_GATEWAY, REG_HANDLES + 4 * g, handle_config_word(1'b1, 10, 21, 6), $sformatf("INGRESS_CONFIG %0d", g));
      reg_write_word(TARGET_GATEWAY, 4 * g, '0);
      reg_write_word(TARGET_GATEWAY, REG_HANDLES + 4 * g, '0);
    end

    // Size codes above 9 are rejected and counted
    reg_write_word(2, 4 * 7, queue_config_word(1'b1, 0, 4, 3, 3));
    for (int code = 10; code < 16; code++) begin
      reg_write_word(2, 4 * 7, queue_config_word(1'b1, 64, code, 4, 4));
      reg_write_word(2, REG_HANDLES + 4 * 7, handle_config_word(1'b1, 4, 4, code));
    end
    reg_expect_model(2, 4 * 7, "QUEUE_CONFIG after rejected writes");
    reg_expect_model(2, REG_HANDLES + 4 * 7, "HANDLE_CONFIG after rejected writes");
    reg_expect(2, REG_ERRORS, 32'd12, '1, "ERRORS after twelve rejected writes");
    reg_write_word(2, 4 * 7, '0);

    // Rejected writes past 2,048
    for (int i = 0; i < 2050; i++) begin
      if (i % 2 == 0) begin
        reg_write_word(0, 4 * 5, queue_config_word(1'b1, 0, 10 + i % 6, 1, 1));
      end else begin
        reg_write_word(0, REG_HANDLES + 4 * 5, handle_config_word(1'b1, 1, 1, 10 + i % 6));
      end
    end
    reg_expect(0, REG_ERRORS, 32'd2050, '1, "ERRORS of stop 0 after 2,050 rejected writes");
    reg_expect_model(0, 4 * 5, "QUEUE_CONFIG 5 of stop 0 after rejected writes");
    reg_expect_model(0, REG_HANDLES + 4 * 5, "HANDLE_CONFIG 5 of stop 0 after rejected writes");
    reg_write_word(0, REG_ERRORS, 32'h0000_0800);
    reg_expect(0, REG_ERRORS, '0, '1, "ERRORS of stop 0 after a clear");

    // One rejected write of each kind in every other stop
    for (int t = 0; t < STOPS; t++) begin
      if (t != 2) begin
        reg_write_word(t, 4 * (t + 3), queue_config_word(1'b1, 0, 12, 1, 1));
        reg_write_word(t, REG_HANDLES + 4 * (t + 3), handle_config_word(1'b1, 1, 1, 15));
      end
    end

    // Read-only registers ignore writes. In every stop but stop 4 only the
    // counters show it, because a write that reached a configuration word
    // would carry size code 15 and be rejected.
    for (int t = 0; t < STOPS; t++) begin
      if (t != 4) begin
        reg_write_word(t, 4 * t + 1, '1);
        reg_write_word(t, 4 * t + 2, '1);
        reg_write_word(t, REG_HANDLES + 4 * t + 1, '1);
      end
    end
    reg_write_word(4, 4 * 3 + 1, '1);
    reg_write_word(4, 4 * 3 + 2, '1);
    reg_write_word(4, REG_HANDLES + 4 * 3 + 1, '1);
    reg_write_word(4, REG_BIST_STATUS, '1);
    reg_write_word(4, REG_STOP_INFO, '1);
    reg_write_word(TARGET_GATEWAY, 4 * 3 + 1, '1);
    reg_write_word(TARGET_GATEWAY, REG_HANDLES + 4 * 3 + 1, '1);
    reg_write_word(TARGET_CONTROL, REG_RING_INFO, '1);
    reg_expect(4, 4 * 3 + 1, '0, '1, "QUEUE_POINTS after a write");
    reg_expect(4, 4 * 3 + 2, '0, '1, "QUEUE_SENT after a write");
    reg_expect(4, REG_HANDLES + 4 * 3 + 1, '0, '1, "HANDLE_POINTS after a write");
    reg_expect(4, REG_BIST_STATUS, '0, '1, "BIST_STATUS after a write");
    reg_expect_model(4, REG_STOP_INFO, "STOP_INFO after a write");
    reg_expect(TARGET_GATEWAY, 4 * 3 + 1, '0, '1, "EGRESS_POINTS after a write");
    reg_expect(TARGET_GATEWAY, REG_HANDLES + 4 * 3 + 1, '0, '1, "INGRESS_POINTS after a write");
    reg_expect(TARGET_CONTROL, REG_RING_INFO, RING_INFO_VALUE, '1, "RING_INFO after a write");

    // MBIST start is ignored while bist_mode is low
    reg_write_word(TARGET_CONTROL, REG_MBIST_CONTROL, 32'h1);
    wait_cycles(50);
    reg_expect(TARGET_CONTROL, REG_MBIST_CONTROL, '0, '1, "MBIST_CONTROL after a start without bist_mode");

    // Unlisted addresses read zero and ignore writes
    unlisted = '{4 * (QUEUES - 1) + 3, 'h07f, 'h103, 'h180, 'h206, 'h300, 'hfff};
    foreach (unlisted[i]) begin
      reg_write_word(6, unlisted[i], '1);
      reg_expect(6, unlisted[i], '0, '1, $sformatf("unlisted offset %h of stop 6", unlisted[i]));
    end
    unlisted = '{'h003, 'h020, 'h102, 'h120, 'h204, 'hfff};
    foreach (unlisted[i]) begin
      reg_write_word(TARGET_GATEWAY, unlisted[i], '1);
      reg_expect(TARGET_GATEWAY, unlisted[i], '0, '1, $sformatf("unlisted gateway offset %h", unlisted[i]));
    end
    unlisted = '{'h002, 'h100, 'hfff};
    foreach (unlisted[i]) begin
      reg_write_word(TARGET_CONTROL, unlisted[i], '1);
      reg_expect(TARGET_CONTROL, unlisted[i], '0, '1, $sformatf("unlisted control offset %h", unlisted[i]));
    end
    for (int t = 10; t < 16; t += 5) begin
      reg_write_word(t, REG_CONTROL, '1);
      reg_expect(t, REG_CONTROL, '0, '1, $sformatf("target %0d", t));
      reg_expect(t, 0, '0, '1, $sformatf("target %0d", t));
    end
    for (int t = 0; t <= TARGET_GATEWAY; t++) begin
      reg_expect_model(t, REG_CONTROL, $sformatf("CONTROL of target %0d after unlisted writes", t));
    end
    reg_expect_model(6, 0, "QUEUE_CONFIG 0 of stop 6 after unlisted writes");
    reg_expect_model(6, REG_HANDLES, "HANDLE_CONFIG 0 of stop 6 after unlisted writes");

    // Counters count and clear on any write
    write_list[1] = '{20, 21, 22};
    write_mode[1] = WRITE_LIST;
    write_list[NOC] = '{5, 6};
    write_mode[NOC] = WRITE_LIST;
    connect(3, 9, 12, 0, 0, 2);
    program_handle(5, 4, 6, 11, 2);
    write_list[3] = '{9};
    write_mode[3] = WRITE_LIST;
    write_list[5] = '{4};
    write_mode[5] = WRITE_LIST;
    wait_cycles(80);
    reg_expect(1, REG_WRITE_DROPS, 32'd3, '1, "WRITE_DROPS of stop 1 after three writes to disabled handles");
    reg_expect(TARGET_GATEWAY, REG_WRITE_DROPS, 32'd2, '1, "gateway WRITE_DROPS after two NoC writes to disabled handles");
    reg_expect(TARGET_GATEWAY, REG_ERRORS, 32'd1, '1, "DISCARDS after a write to endpoint 12");
    reg_expect(6, REG_FLIT_DROPS, 32'd1, '1, "FLIT_DROPS of stop 6 after a flit to a disabled queue");
    reg_write_word(1, REG_WRITE_DROPS, '0);
    reg_write_word(TARGET_GATEWAY, REG_WRITE_DROPS, 32'h1234);
    reg_write_word(TARGET_GATEWAY, REG_ERRORS, '0);
    reg_write_word(6, REG_FLIT_DROPS, '1);
    reg_write_word(2, REG_ERRORS, '0);
    check_counters("after clearing");

    // Pointer registers after a short transfer through a four-entry queue
    connect(0, 2, 1, 4, 32, 2);
    connect(NOC, 1, 7, 6, 256, 3);
    connect(2, 0, GATEWAY, 2, 4, 2);
    write_list[0] = '{2, 2, 2, 2, 2};
    write_mode[0] = WRITE_LIST;
    write_list[NOC] = '{1, 1, 1};
    write_mode[NOC] = WRITE_LIST;
    write_list[2] = '{0, 0, 0};
    write_mode[2] = WRITE_LIST;
    noc_out_mode = READY_NEVER;
    wait_cycles(60);
    reg_expect(1, 4 * 4 + 1, 32'h0000_0004, '1, "QUEUE_POINTS of a full queue");
    reg_expect(0, REG_HANDLES + 4 * 2 + 1, 32'h0000_0004, '1, "HANDLE_POINTS without credit");
    // The noc_out register may already hold the first entry
    reg_expect(TARGET_GATEWAY, 4 * 2 + 1, 32'h0000_0003, 32'hfffe_ffff, "EGRESS_POINTS before the NoC takes anything");
    read_mode[1] = READ_POLL;
    read_queues[1] = '{4};
    read_mode[7] = READ_POLL;
    read_queues[7] = '{6};
    noc_out_mode = READY_ALWAYS;
    drain(400, "pointer registers");
    reg_expect(1, 4 * 4 + 1, 32'h0005_0005, '1, "QUEUE_POINTS after five entries");
    reg_expect(1, 4 * 4 + 2, 32'h0000_0004, '1, "QUEUE_SENT after five reads of a four-entry queue");
    reg_expect(0, REG_HANDLES + 4 * 2 + 1, 32'h0004_0005, '1, "HANDLE_POINTS after one update");
    reg_expect(7, 4 * 6 + 1, 32'h0003_0003, '1, "QUEUE_POINTS of the NoC's queue");
    reg_expect(TARGET_GATEWAY, REG_HANDLES + 4 * 1 + 1, 32'h0000_0003, '1, "INGRESS_POINTS before an update");
    reg_expect(TARGET_GATEWAY, 4 * 2 + 1, 32'h0003_0003, '1, "EGRESS_POINTS after three entries");
    reg_expect(2, REG_HANDLES + 1, 32'h0000_0003, '1, "HANDLE_POINTS before the gateway's update");

    // Enabling again clears the pointers
    disable_queue(1, 4);
    disable_handle(0, 2);
    connect(0, 2, 1, 4, 32, 2);
    reg_expect(1, 4 * 4 + 1, '0, '1, "QUEUE_POINTS after the queue is enabled again");
    reg_expect(1, 4 * 4 + 2, '0, '1, "QUEUE_SENT after the queue is enabled again");
    reg_expect(0, REG_HANDLES + 4 * 2 + 1, '0, '1, "HANDLE_POINTS after the handle is enabled again");
    check_counters("at the end");
  endtask

  //--------------------------------------------------------------------------
  // MBIST
  task automatic test_mbist(bit with_fault);
    logic [31:0] control;
    logic [31:0] status;
    int polls;
    bit busy_seen;
    // The count in MBIST_CONTROL is sampled on clk at some edge between the
    // start and the end of each register read, so between two reads during a
    // run it advances by at least the clk edges from the end of the first read
    // to the start of the second, and by at most those from the start of the
    // first to the end of the second.
    longint read_start;
    longint read_end;
    longint busy_start;
    longint busy_end;
    int busy_count;
    int busy_reads;
    int advance;

    busy_reads = 0;

    if (with_fault) begin
      sram_fault_pkg::fault_stop = "u_stop3";
      sram_fault_pkg::fault_bank = "u_bank1";
      sram_fault_pkg::fault_half = "u_sram0";
      sram_fault_pkg::fault_bit = 37;
      sram_fault_pkg::fault_value = 1'b1;
    end

    reg_write_word(TARGET_CONTROL, REG_MBIST_CONTROL, 32'h1);
    reg_read_word(TARGET_CONTROL, REG_MBIST_CONTROL, control);
    busy_seen = control[1];
    if (control[0]) begin
      fail("MBIST start bit reads back as 1");
    end
    // A second start during the run is ignored
    reg_write_word(TARGET_CONTROL, REG_MBIST_CONTROL, 32'h1);

    polls = 0;
    do begin
      wait_cycles(100);
      read_start = cycle;
      reg_read_word(TARGET_CONTROL, REG_MBIST_CONTROL, control);
      read_end = cycle;
      busy_seen |= control[1];
      if (control[1]) begin
        if (busy_reads > 0) begin
          advance = int'(control[27:16]) - busy_count;
          if (advance < read_start - busy_end - 1 || advance > read_end - busy_start + 1) begin
            fail($sformatf("MBIST cycle count went from %0d to %0d during the run, over %0d to %0d clk cycles",
                           busy_count, control[27:16], read_start - busy_end, read_end - busy_start));
          end
        end
        busy_count = int'(control[27:16]);
        busy_start = read_start;
        busy_end = read_end;
        busy_reads++;
      end
      polls++;
    end while (!control[2] && polls < 80);

    $display("MBIST_CONTROL %h after %0d polls", control, polls);
    if (!control[2]) begin
      fail("MBIST never reported done");
    end
    if (control[1]) begin
      fail("MBIST busy together with done");
    end
    if (!busy_seen) begin
      fail("MBIST never reported busy");
    end
    $display("FIGURE mbist_cycles %0d", control[27:16]);
    if (control[27:16] >= MBIST_CYCLE_LIMIT) begin
      fail($sformatf("MBIST took %0d cycles, the limit is under %0d", control[27:16], MBIST_CYCLE_LIMIT));
    end
    if (control[27:16] != MBIST_RUN_CYCLES) begin
      fail($sformatf("MBIST_CONTROL gives a run of %0d cycles, expected %0d", control[27:16], MBIST_RUN_CYCLES));
    end
    if (busy_reads < 2) begin
      fail($sformatf("MBIST_CONTROL read busy %0d times, too few to see its count advance", busy_reads));
    end

    for (int s = 0; s < STOPS; s++) begin
      reg_read_word(s, REG_BIST_STATUS, status);
      $display("stop %0d BIST_STATUS %h", s, status);
      if (with_fault && s == 3) begin
        if (status != 32'h0000_0004) begin
          fail($sformatf("stop 3 BIST_STATUS %h, only macro 2 (bank 1, half 0) is faulty", status));
        end
      end else if (status != '0) begin
        fail($sformatf("stop %0d BIST_STATUS %h, expected every macro to pass", s, status));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets in mid-traffic
  // Odd stops write to the next stop, even stops to a disabled handle
  task automatic start_reset_traffic();
    for (int s = 1; s < STOPS; s += 2) begin
      connect(s, 0, (s + 1) % STOPS, 0, 0, 5);
    end
    connect(NOC, 0, 4, 1, 64, 4);
    connect(2, 1, GATEWAY, 2, 0, 1);
    for (int s = 0; s < STOPS; s++) begin
      write_mode[s] = WRITE_RANDOM;
      write_percent[s] = 90;
      write_choices[s] = '{0};
      read_mode[s] = READ_POLL;
      read_queues[s] = '{0};
      response_mode[s] = READY_RANDOM;
      response_percent[s] = 85;
    end
    write_choices[2] = '{0, 1};
    read_queues[4] = '{0, 1};
    write_mode[NOC] = WRITE_RANDOM;
    write_percent[NOC] = 60;
    write_choices[NOC] = '{0};
    noc_out_mode = READY_RANDOM;
    noc_out_percent = 70;
  endtask

  task automatic pause_writers(output write_mode_t saved [AGENTS]);
    int waited;
    for (int a = 0; a < AGENTS; a++) begin
      saved[a] = write_mode[a];
      write_mode[a] = WRITE_IDLE;
    end
    waited = 0;
    while (waited < 200) begin
      bit busy;
      busy = 1'b0;
      for (int a = 0; a < AGENTS; a++) begin
        busy |= write_active[a];
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // Every ready high, an empty response held on each stop and an entry held
  // on noc_out, so that all 26 handshake outputs are high and steady
  task automatic raise_handshake_outputs();
    int waited;
    connect(2, 1, GATEWAY, 2, 0, 1);
    write_list[2] = '{1};
    write_mode[2] = WRITE_LIST;
    noc_out_mode = READY_NEVER;
    for (int s = 0; s < STOPS; s++) begin
      response_mode[s] = READY_NEVER;
      read_active[s] = 1'b1;
      read_current_queue[s] = 0;
    end

    waited = 0;
    while (handshake_outputs() != '1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (handshake_outputs() != '1) begin
      fail($sformatf("handshake outputs %b, not all high before the reset", handshake_outputs()));
    end
  endtask

  // The synchronizer's two flops take a falling rst_n on the first and
  // second clk edges after it, and the port stage clears the outputs on the
  // third. Until then they must hold, even when rst_n falls just before an
  // edge.
  task automatic rst_n_on_steady_outputs(int phase_ps);
    logic [25:0] at_fall;
    logic [25:0] expected;
    raise_handshake_outputs();

    @(posedge clk);
    wait_ps(phase_ps);
    at_fall = handshake_outputs();
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      expected = (edge_number < 3) ? at_fall : '0;
      if (handshake_outputs() != expected) begin
        fail($sformatf("rst_n fell %0d ps before clk edge 1: handshake outputs %b after edge %0d, expected %b",
                       int'(period_ns * 1000.0) - phase_ps, handshake_outputs(), edge_number, expected));
      end
    end

    repeat (rst_cycles - 3) @(posedge clk);
    wait_ps(phase_ps);
    rst_n = 1'b1;
    wait_out_of_reset();
    stop_writers();
  endtask

  // The same for ctl_rst_n and reg_ack. The requester holds reg_req high
  // after reg_ack rises, which keeps reg_ack up until the port stage clears
  // it, and drops reg_req after the third edge to avoid a second access.
  task automatic ctl_rst_n_on_held_ack(int phase_ps);
    int waited;
    while (reg_busy) begin
      @(negedge ctl_clk);
    end
    reg_busy = 1'b1;

    @(negedge ctl_clk);
    reg_addr = reg_address(5, REG_CONTROL);
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (!reg_ack) begin
      give_up("no reg_ack for the read held across ctl_rst_n");
    end

    @(posedge ctl_clk);
    wait_ps(phase_ps);
    ctl_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge ctl_clk);
      @(negedge ctl_clk);
      if (reg_ack != (edge_number < 3)) begin
        fail($sformatf("ctl_rst_n fell %0d ps before ctl_clk edge 1: reg_ack %b after edge %0d",
                       int'(CTL_PERIOD_NS * 1000.0) - phase_ps, reg_ack, edge_number));
      end
    end

    reg_req = 1'b0;
    @(posedge ctl_clk);
    wait_ps(phase_ps);
    ctl_rst_n = 1'b1;
    reg_busy = 1'b0;
    wait_out_of_reset();
    reg_expect_model(5, REG_CONTROL, "first register read after ctl_rst_n with reg_ack held");
  endtask

  task automatic test_resets();
    write_mode_t saved [AGENTS];
    logic [31:0] value;
    int phase;
    int clk_period_ps;
    int ctl_period_ps;
    longint writes_before;
    int kind;

    // Reset assertion at 1 ps after and before an edge, then at random phases
    clk_period_ps = int'(period_ns * 1000.0);
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: phase = clk_period_ps - 1;
        1: phase = 1;
        default: phase = 1 + random_below(clk_period_ps - 1);
      endcase
      $display("rst_n on steady outputs, %0d ps after an edge, at cycle %0d", phase, cycle);
      rst_n_on_steady_outputs(phase);
    end
    ctl_period_ps = int'(CTL_PERIOD_NS * 1000.0);
    for (int round = 0; round < 3; round++) begin
      phase = (round == 0) ? ctl_period_ps - 1 : 1 + random_below(ctl_period_ps - 1);
      $display("ctl_rst_n with reg_ack held, %0d ps after a ctl_clk edge, at cycle %0d", phase, cycle);
      ctl_rst_n_on_held_ack(phase);
    end
    response_mode = '{default: READY_ALWAYS};
    noc_out_mode = READY_ALWAYS;

    model.landing_limit = WRITE_LATENCY_LIMIT + 16 + 24;
    start_reset_traffic();
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      phase = (round < 3) ? 700 : random_phase();
      wait_cycles(250 + random_below(100));
      writes_before = write_count.sum();

      case (kind)
        0: begin
          $display("rst_n alone, %0d ps after an edge, at cycle %0d", phase, cycle);
          pulse_rst_n(phase);
        end
        1: begin
          $display("ctl_rst_n alone during a register read, at cycle %0d", cycle);
          fork
            reg_read_word(5, REG_CONTROL, value);
          join_none
          wait_cycles(7 + random_below(20));
          pulse_ctl_rst_n(5 * random_phase());
          while (reg_busy) begin
            @(posedge clk);
          end
        end
        default: begin
          $display("both resets, %0d ps after an edge, at cycle %0d", phase, cycle);
          pulse_both(phase);
        end
      endcase

      if (kind == 1) begin
        // The first request after ctl_rst_n, then traffic runs on unchanged
        reg_expect_model(5, REG_CONTROL, "first register read after ctl_rst_n");
        reg_expect_model(1, REG_HANDLES, "HANDLE_CONFIG 0 of stop 1 after ctl_rst_n");
        continue;
      end

      // Writes held valid through the reset are taken in the first cycle a
      // ready is high, and dropped because every handle is disabled
      wait_out_of_reset();
      wait_cycles(20);
      if (write_count.sum() == writes_before) begin
        fail("no write accepted after the reset");
      end
      pause_writers(saved);
      for (int ep = 0; ep < ENDPOINTS; ep++) begin
        reg_expect_model(ep, REG_WRITE_DROPS, $sformatf("WRITE_DROPS of endpoint %0d right after the reset", ep));
      end

      start_reset_traffic();
      for (int a = 0; a < AGENTS; a++) begin
        write_mode[a] = saved[a];
      end
    end
    wait_cycles(200);
    drain(1500, "traffic after resets");
    check_counters("after resets");
    check_pointers(4, 0, "after resets");
  endtask

  //--------------------------------------------------------------------------
  // rst_n at its minimum length on a full ring, with the synchronizers taking
  // it up to one edge apart (tests/reset_spread delays their inputs). Nothing
  // sent before the reset may be left after it: every counter as the model
  // gives it, and a write to the next stop read at the no-contention latency
  // in each of the 12 ring phases, which a stray marked slot would delay.
  localparam int RING_PHASES = 12;
  localparam int SPREAD_ROUNDS = 8;

  task automatic phase_write(int producer, int phase, output longint written, output longint latency);
    int consumer;
    int waited;
    longint count_before;
    consumer = (producer + 1) % STOPS;
    read_mode[consumer] = READ_POLL;
    read_queues[consumer] = '{1};
    response_mode[consumer] = READY_ALWAYS;
    wait_cycles(6);
    while (cycle % RING_PHASES != phase) begin
      @(posedge clk);
    end
    count_before = write_count[producer];
    write_list[producer].push_back(1);
    write_mode[producer] = WRITE_LIST;
    waited = 0;
    while (!(write_count[producer] != count_before && last_entry[producer].taken) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    written = -1;
    latency = -1;
    if (write_count[producer] == count_before || !last_entry[producer].taken) begin
      fail($sformatf("write from stop %0d in ring phase %0d never read back", producer, phase));
    end else begin
      written = last_entry[producer].written;
      latency = last_entry[producer].landed - last_entry[producer].written;
    end
    read_mode[consumer] = READ_IDLE;
    wait_cycles(8);
  endtask

  task automatic test_reset_spread();
    int phase;
    int expected;
    longint written;
    longint latency;
    logic [RING_PHASES-1:0] phases_seen;

    // The streams overload the ring on purpose and wait for credit, which no
    // bound limits, so the model's landing bound is only a backstop here
    reset_lag = 1'b1;
    model.landing_limit = 400;
    for (int round = 0; round < SPREAD_ROUNDS; round++) begin
      // Full ring: each stop streams to the stop before it, so every flit
      // but stop 0's passes the gateway and the return path, and stations
      // mark after waiting 0 to 2 cycles
      for (int s = 0; s < STOPS; s++) begin
        connect(s, 0, (s + STOPS - 1) % STOPS, 0, 0, 6);
        set_control(s, 16, random_below(3));
      end
      for (int s = 0; s < STOPS; s++) begin
        write_mode[s] = WRITE_STREAM;
        write_handle[s] = 0;
        read_mode[s] = READ_POLL;
        read_queues[s] = '{0};
        response_mode[s] = READY_ALWAYS;
      end
      wait_cycles(200 + random_below(100));

      // Clients stop offering as rst_n falls
      phase = 1 + random_below(int'(period_ns * 1000.0) - 1);
      $display("round %0d: rst_n low for %0d cycles, falling %0d ps after an edge, at cycle %0d",
               round, rst_cycles, phase, cycle);
      @(posedge clk);
      wait_ps(phase);
      rst_n = 1'b0;
      for (int a = 0; a < AGENTS; a++) begin
        write_mode[a] = WRITE_IDLE;
      end
      for (int s = 0; s < STOPS; s++) begin
        read_mode[s] = READ_IDLE;
      end
      repeat (rst_cycles) @(posedge clk);
      wait_ps(phase);
      rst_n = 1'b1;
      wait_out_of_reset();
      check_counters($sformatf("round %0d, after the reset", round));

      // One write to the next stop in each ring phase
      for (int s = 0; s < STOPS; s++) begin
        connect(s, 1, (s + 1) % STOPS, 1, 0, 4);
      end
      for (int s = 0; s < STOPS; s++) begin
        expected = (s == STOPS - 1) ? 8 : 4;
        phases_seen = '0;
        for (int k = 0; k < RING_PHASES; k++) begin
          phase_write(s, k, written, latency);
          if (written >= 0) begin
            phases_seen[written % RING_PHASES] = 1'b1;
            if (latency != expected) begin
              fail($sformatf("round %0d: write from stop %0d to stop %0d at cycle %0d read after %0d cycles, expected %0d",
                             round, s, (s + 1) % STOPS, written, latency, expected));
            end
          end
        end
        if (phases_seen != '1) begin
          fail($sformatf("round %0d: writes from stop %0d covered ring phases %b only", round, s, phases_seen));
        end
      end
      check_counters($sformatf("round %0d, after the writes to the next stop", round));

      // A long reset clears whatever the round left
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2 * RST_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_out_of_reset();
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets in each cycle of a register access between the clocks
  task automatic disturbed_access(int kind, bit write, int target, int offset, int offset_cycles, int phase,
                                  logic [31:0] value, output bit acked, output real ack_time, output bit aborted,
                                  output logic [31:0] rdata);
    int waited;
    longint start;
    acked = 1'b0;
    aborted = 1'b0;
    ack_time = 0.0;
    rdata = '0;
    while (reg_busy) begin
      @(negedge ctl_clk);
    end
    reg_busy = 1'b1;
    @(negedge ctl_clk);
    reg_addr = reg_address(target, offset);
    reg_write = write;
    reg_wdata = value;
    reg_req = 1'b1;
    start = cycle;

    fork
      begin
        while (cycle < start + offset_cycles) begin
          @(posedge clk);
        end
        case (kind)
          0: pulse_rst_n(phase);
          1: pulse_ctl_rst_n(5 * phase);
          default: pulse_both(phase);
        endcase
      end
      begin
        waited = 0;
        while (1) begin
          @(negedge ctl_clk);
          waited++;
          if (!ctl_rst_n) begin
            reg_req = 1'b0;
            aborted = 1'b1;
            break;
          end
          if (reg_ack && !acked) begin
            acked = 1'b1;
            ack_time = $realtime - CTL_PERIOD_NS / 2.0;
            rdata = reg_rdata;
            reg_req = 1'b0;
          end
          if (acked && !reg_ack) begin
            break;
          end
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("access pending across a reset (kind %0d, offset %0d) never finished", kind, offset_cycles));
            break;
          end
        end
      end
    join
    reg_busy = 1'b0;
  endtask

  // Where an acknowledge lies against the last rst_n pulse: 0 before the
  // fall, 1 inside the crossing window, 2 for an access made after the reset
  function automatic int ack_outcome(real ack_time, string what);
    if (ack_time < rst_n_fall) begin
      return 0;
    end
    if (ack_time <= rst_n_fall + ACK_CROSSING_NS) begin
      return 1;
    end
    if (ack_time < rst_n_rise + SETTLE_CYCLES * period_ns) begin
      fail($sformatf("%s: acknowledged at %0.2f ns, less than %0d clk cycles after rst_n rose at %0.2f ns",
                     what, ack_time, SETTLE_CYCLES, rst_n_rise));
    end
    return 2;
  endfunction

  task automatic test_reset_crossing();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint start;
    int span;
    bit acked;
    bit aborted;
    real ack_time;
    int phase;
    string what;
    bit ok;
    int outcomes [3];
    int wrong [3];
    int outcome;
    real latest_crossing;
    real fall_after_request;
    int targets [2];
    int offsets [2];
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] pattern;

    // Length of an undisturbed access, in clk cycles
    start = cycle;
    reg_write_word(5, REG_CONTROL, control_word(3, 40));
    span = int'(cycle - start);
    $display("register write takes %0d clk cycles from request to acknowledge low", span);

    old_value = control_word(3, 40);
    outcomes = '{0, 0, 0};
    latest_crossing = 0.0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        new_value = control_word(1 + (offset + 7 * kind) % 31, 64 + offset + 48 * kind);
        phase = random_phase();
        disturbed_access(kind, 1'b1, 5, REG_CONTROL, offset, phase, new_value, acked, ack_time, aborted, value);
        wait_out_of_reset();
        reg_read_word(5, REG_CONTROL, value);
        case (kind)
          0: what = "rst_n";
          1: what = "ctl_rst_n";
          default: what = "both resets";
        endcase
        what = $sformatf("%s at offset %0d", what, offset);

        case (kind)
          0: begin
            // A write acknowledged by the end of the crossing window was made
            // before the reset, which cleared it. Any later acknowledge is for
            // the write made again after the wait that follows the reset.
            ok = 1'b1;
            if (!acked) begin
              fail($sformatf("%s: write never acknowledged", what));
            end else begin
              outcome = ack_outcome(ack_time, what);
              outcomes[outcome]++;
              ok = value == ((outcome == 2) ? new_value : CONTROL_RESET);
              if (outcome == 1 && ack_time - rst_n_fall > latest_crossing) begin
                latest_crossing = ack_time - rst_n_fall;
              end
            end
          end
          1: begin
            ok = (value == new_value) || (!acked && value == old_value);
          end
          default: begin
            // Only an acknowledged write is sure to be lost. A request still
            // held when the clk side leaves reset may be made before
            // ctl_rst_n clears it.
            if (acked && ack_time <= rst_n_fall + ACK_CROSSING_NS) begin
              ok = value == CONTROL_RESET;
            end else begin
              ok = (value == CONTROL_RESET) || (value == new_value);
            end
          end
        endcase
        if (!ok) begin
          fail($sformatf("%s: CONTROL reads %h (old %h, written %h, %s)", what, value, old_value, new_value,
                         acked ? $sformatf("acknowledged at %0.2f ns, rst_n low from %0.2f to %0.2f ns", ack_time, rst_n_fall, rst_n_rise)
                               : "not acknowledged"));
        end
        model.register_write(5, REG_CONTROL, value, cycle);
        old_value = value;
      end
      if (kind == 0) begin
        $display("rst_n sweep: %0d writes acknowledged before rst_n fell, %0d up to %0.2f ns after it, %0d made again after the reset",
                 outcomes[0], outcomes[1], latest_crossing, outcomes[2]);
      end
    end

    // Reads across rst_n alone, of two read-only registers with different bus
    // latencies and with write data that is neither value. At 1 ns the first
    // clk edge comes 0.7 ns after reg_req, so rst_n falls 7.0 to 21.0 ns after
    // the request, at five phases of clk and never on a rising ctl_clk edge.
    targets = '{TARGET_CONTROL, 2};
    offsets = '{REG_RING_INFO, REG_STOP_INFO};
    outcomes = '{0, 0, 0};
    wrong = '{0, 0, 0};
    latest_crossing = 0.0;
    for (int fall_ps = 6300; fall_ps <= 20300; fall_ps += 200) begin
      for (int r = 0; r < 2; r++) begin
        expected = model.register_value(targets[r], offsets[r], mask);
        pattern = 32'ha5a5_0000 | fall_ps / 100;
        disturbed_access(0, 1'b0, targets[r], offsets[r], 0, fall_ps, pattern, acked, ack_time, aborted, value);
        fall_after_request = rst_n_fall - reg_req_rise;
        wait_out_of_reset();
        what = $sformatf("read of %h, rst_n fell %0.2f ns after reg_req", reg_address(targets[r], offsets[r]), fall_after_request);
        if (!acked) begin
          fail($sformatf("%s: read never acknowledged", what));
          continue;
        end

        outcome = ack_outcome(ack_time, what);
        outcomes[outcome]++;
        if (outcome == 1 && ack_time - rst_n_fall > latest_crossing) begin
          latest_crossing = ack_time - rst_n_fall;
        end
        if (value !== expected) begin
          wrong[outcome]++;
          fail($sformatf("%s: reg_rdata %h, expected %h (reg_wdata %h), reg_ack rose %0.2f ns after rst_n fell",
                         what, value, expected, pattern, ack_time - rst_n_fall));
        end
      end
    end
    $display("rst_n read sweep: %0d reads acknowledged before rst_n fell (%0d wrong), %0d up to %0.2f ns after it (%0d wrong), %0d made after the reset (%0d wrong)",
             outcomes[0], wrong[0], outcomes[1], latest_crossing, wrong[1], outcomes[2], wrong[2]);

    // The ring works after all of that
    model.landing_limit = WRITE_LATENCY_LIMIT;
    connect(4, 0, 5, 0, 0, 4);
    write_list[4] = '{0, 0, 0};
    write_mode[4] = WRITE_LIST;
    read_mode[5] = READ_POLL;
    read_queues[5] = '{0};
    wait_cycles(60);
    drain(200, "after the reset sweep");
    check_counters("after the reset sweep");
  endtask

  //--------------------------------------------------------------------------
  // Every queue and handle index of every stop carries a full queue, one
  // write that must wait for credit and 16 more. For index i, stop p feeds
  // queue i of stop p + 1 through its handle i, in two passes: first with
  // size code (i + p) mod 7, then with 8 minus that code. Every handle is
  // thus filled once at 16 entries or fewer and once at 16 or more, and each
  // index is seen at every size from 1 to 256 entries. The NoC takes the
  // place of stop i mod 8, through ingress handle i mod 8.
  localparam int SWEEP_EXTRA = 17;
  localparam int SWEEP_PASSES = 2;
  localparam int RING_TURN = 12;

  bit sweep_programmed = 1'b0;

  function automatic int sweep_agent(int p, int index);
    return (p == index % STOPS) ? NOC : p;
  endfunction

  function automatic int sweep_handle(int p, int index);
    return (p == index % STOPS) ? index % GATEWAY_QUEUES : index;
  endfunction

  function automatic int sweep_code(int pass, int p, int index);
    return (pass == 0) ? (index + p) % 7 : 8 - (index + p) % 7;
  endfunction

  function automatic int sweep_size(int pass, int p, int index);
    return 1 << sweep_code(pass, p, index);
  endfunction

  task automatic sweep_program(int pass, int index);
    int agent;
    int h;
    int consumer;
    int size;
    for (int p = 0; p < STOPS; p++) begin
      agent = sweep_agent(p, index);
      h = sweep_handle(p, index);
      consumer = (p + 1) % STOPS;
      size = sweep_size(pass, p, index);
      if (pass == 0) begin
        // Stop p's last request wrote a QUEUE_CONFIG word (for stop 0, in
        // the index before), so a handle that loads on another entry's write
        // reads back that word here
        reg_expect_model(p, REG_HANDLES + 4 * index, $sformatf("table sweep: HANDLE_CONFIG %0d of stop %0d after a QUEUE_CONFIG write", index, p));
        // A queue's reset value shows nowhere but in this read
        reg_expect_model(consumer, 4 * index, $sformatf("table sweep: QUEUE_CONFIG %0d of stop %0d before programming", index, consumer));
      end
      if (model.queue_enable[consumer][index]) begin
        disable_queue(consumer, index);
      end
      if (model.handle_enable[agent][h]) begin
        disable_handle(agent, h);
      end
      connect(agent, h, consumer, index, (64 * index) % 512 / size * size, sweep_code(pass, p, index));
    end
    sweep_programmed = 1'b1;
  endtask

  function automatic bit sweep_busy(int index);
    for (int a = 0; a < AGENTS; a++) begin
      if (write_list[a].size() != 0 || write_active[a] || model.waiting[a].size() != 0) begin
        return 1'b1;
      end
    end
    for (int s = 0; s < STOPS; s++) begin
      if (model.held(s, index) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic sweep_tables();
    int pass;
    int i;
    int agent;
    int waited;
    int size;
    int noc_stop;
    bit filled;
    longint accepted [AGENTS];
    longint taken;
    longint first_write [STOPS];
    longint last_credit [STOPS];
    longint reads_before;
    logic [31:0] sent;
    int step;

    reads_before = data_reads.sum();

    // A write to each handle that is disabled or missing is dropped
    for (int a = 0; a < AGENTS; a++) begin
      for (int h = 0; h < ((a == NOC) ? GATEWAY_QUEUES : 32); h++) begin
        if (h >= QUEUES || !model.handle_enable[a][h]) begin
          write_list[a].push_back(h);
        end
      end
      write_mode[a] = WRITE_LIST;
    end
    while (sweep_busy(0)) begin
      @(posedge clk);
    end
    wait_cycles(4);

    // A threshold of 31 leaves counts of 16 and more in the large queues
    for (int s = 0; s < STOPS; s++) begin
      set_control(s, 31, model.mark_wait[s]);
    end

    sweep_program(0, 0);
    for (int step = 0; step < SWEEP_PASSES * QUEUES; step++) begin
      pass = step / QUEUES;
      i = step % QUEUES;

      // Fill every queue, then the writes beyond its size wait for credit.
      // The stops go first and the NoC after them, because the gateway's
      // flits pass other stations and a waiting gateway marks flits, either
      // of which takes slots from the stops' bursts.
      for (int p = 0; p < STOPS; p++) begin
        agent = sweep_agent(p, i);
        accepted[agent] = write_count[agent];
        first_write[p] = -1;
        last_credit[p] = -1;
        if (agent != NOC) begin
          for (int n = 0; n < sweep_size(pass, p, i) + SWEEP_EXTRA; n++) begin
            write_list[agent].push_back(sweep_handle(p, i));
          end
        end
      end

      // The next index is programmed while this one runs
      sweep_programmed = 1'b0;
      if (step + 1 < SWEEP_PASSES * QUEUES) begin
        fork
          sweep_program((step + 1) / QUEUES, (step + 1) % QUEUES);
        join_none
      end else begin
        sweep_programmed = 1'b1;
      end

      // No reads until every producer holds a write beyond the queue size,
      // so a queue that takes too many is overwritten before it is read
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        filled = 1'b1;
        for (int p = 0; p < STOPS; p++) begin
          agent = sweep_agent(p, i);
          if (agent != NOC) begin
            taken = write_count[agent] - accepted[agent];
            if (taken >= 1 && first_write[p] < 0) begin
              first_write[p] = cycle;
            end
            if (taken >= sweep_size(pass, p, i) && last_credit[p] < 0) begin
              last_credit[p] = cycle;
            end
            filled &= taken > sweep_size(pass, p, i);
          end
        end
      end while (!filled && waited < 600);

      // A handle with credit and a free slot takes a write every cycle, so
      // each stop's burst up to the queue size has no gap
      for (int p = 0; p < STOPS; p++) begin
        agent = sweep_agent(p, i);
        size = sweep_size(pass, p, i);
        if (agent == NOC) begin
          continue;
        end
        if (write_count[agent] - accepted[agent] <= size) begin
          fail($sformatf("table sweep: pass %0d index %0d, stop %0d took %0d writes into an empty queue of %0d entries",
                         pass, i, p, write_count[agent] - accepted[agent], size));
        end else if (last_credit[p] - first_write[p] != size - 1) begin
          fail($sformatf("table sweep: pass %0d index %0d, stop %0d took %0d cycles for %0d writes with credit",
                         pass, i, p, last_credit[p] - first_write[p] + 1, size));
        end
      end

      // The NoC's burst, at one write every two cycles
      noc_stop = i % STOPS;
      size = sweep_size(pass, noc_stop, i);
      for (int n = 0; n < size + SWEEP_EXTRA; n++) begin
        write_list[NOC].push_back(sweep_handle(noc_stop, i));
      end
      waited = 0;
      while (write_count[NOC] - accepted[NOC] <= size && waited < 2 * size + 100) begin
        @(posedge clk);
        waited++;
      end
      if (write_count[NOC] - accepted[NOC] <= size) begin
        fail($sformatf("table sweep: pass %0d index %0d, the NoC took %0d writes into an empty queue of %0d entries",
                       pass, i, write_count[NOC] - accepted[NOC], size));
      end
      wait_cycles(20);

      // Reads come in random gaps, so a count of reads that is lost while
      // the queue is not looked up shows as a missing update
      for (int s = 0; s < STOPS; s++) begin
        read_mode[s] = READ_RANDOM;
        read_percent[s] = 60;
        read_queues[s] = '{i};
      end
      waited = 0;
      while (sweep_busy(i) && waited < 1500) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1500) begin
        fail($sformatf("table sweep: pass %0d index %0d did not finish", pass, i));
      end
      // Updates sent after the last reads clear the ring before the next burst
      stop_readers();
      wait_cycles(2 * RING_TURN);
      while (!sweep_programmed) begin
        @(posedge clk);
      end
    end
    $display("table sweep: %0d indices on eight stops and the NoC in %0d passes, %0d entries read",
             QUEUES, SWEEP_PASSES, data_reads.sum() - reads_before);

    // Every queue of every stop now answers empty
    for (int s = 0; s < STOPS; s++) begin
      read_queues[s].delete();
      for (int q = 0; q < QUEUES; q++) begin
        read_queues[s].push_back(q);
      end
      read_next[s] = 0;
      read_mode[s] = READ_POLL;
    end
    wait_cycles(QUEUES + 2);
    stop_readers();
    wait_cycles(8);

    // Read-back of every entry of the stop 0 to stop 1 pair
    for (int i = 0; i < QUEUES; i++) begin
      reg_expect_model(1, 4 * i, $sformatf("table sweep: QUEUE_CONFIG %0d of stop 1", i));
      reg_expect_model(0, REG_HANDLES + 4 * i, $sformatf("table sweep: HANDLE_CONFIG %0d of stop 0", i));
      reg_read_word(1, 4 * i + 2, sent);
      step = model.update_step(1, i);
      if (sent[16] || 10'(model.reads[1][i] - int'(sent[9:0])) >= step) begin
        fail($sformatf("table sweep: stop 1 QUEUE_SENT %0d reads %h after %0d reads with step %0d",
                       i, sent, model.reads[1][i], step));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Counterexamples of the protocol models, kept as directed cases
  task automatic single_read(int s, int q);
    read_queues[s] = '{q};
    read_mode[s] = READ_POLL;
    wait_cycles(1);
    read_mode[s] = READ_IDLE;
  endtask

  task automatic test_model_cases();
    int waited;

    // Handle re-pointed while two writes wait on it without credit. They
    // are dropped, and the next write goes to the new queue.
    program_queue(2, 0, 0, 1, 0, 0);
    program_queue(2, 1, 2, 0, 0, 0);
    program_handle(0, 0, 2, 0, 1);
    write_list[0] = '{0, 0};
    write_mode[0] = WRITE_LIST;
    wait_cycles(30);
    write_list[0] = '{0, 0};
    wait_cycles(10);
    reg_write_word(0, REG_HANDLES, handle_config_word(1'b0, 2, 1, 0));
    reg_write_word(0, REG_HANDLES, handle_config_word(1'b1, 2, 1, 0));
    write_list[0] = '{0};
    wait_cycles(30);
    read_mode[2] = READ_POLL;
    read_queues[2] = '{0, 1};
    waited = 0;
    while ((model.held(2, 0) != 0 || model.held(2, 1) != 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    read_mode[2] = READ_IDLE;
    if (model.reads[2][0] != 2 || model.reads[2][1] != 1) begin
      fail($sformatf("re-pointed handle: queues 0 and 1 of stop 2 returned %0d and %0d entries, expected 2 and 1",
                     model.reads[2][0], model.reads[2][1]));
    end
    // The update that queue 0 sends after its two reads no longer matches
    model.update_drops[0]++;
    reg_expect_model(0, REG_WRITE_DROPS, "re-pointed handle: WRITE_DROPS of stop 0");
    reg_expect_model(0, REG_FLIT_DROPS, "re-pointed handle: FLIT_DROPS of stop 0");
    reg_expect(0, REG_HANDLES + 1, 32'h0001_0001, '1, "re-pointed handle: HANDLE_POINTS 0 of stop 0");

    // With T = 1, a second read 1, 2 or 3 cycles after the first meets the
    // injection of the first update, and must still be counted
    for (int gap = 1; gap <= 3; gap++) begin
      if (model.queue_enable[7][1]) begin
        disable_queue(7, 1);
        disable_handle(6, 1);
      end
      set_control(7, 1, model.mark_wait[7]);
      connect(6, 1, 7, 1, 0, 1);
      write_list[6] = '{1, 1};
      write_mode[6] = WRITE_LIST;
      wait_cycles(30);
      single_read(7, 1);
      wait_cycles(gap - 1);
      single_read(7, 1);
      wait_cycles(40);
      reg_expect(7, 4 * 1 + 2, 32'h0000_0002, '1, $sformatf("read meeting an update, gap %0d: QUEUE_SENT 1 of stop 7", gap));
      reg_expect(6, REG_HANDLES + 4 * 1 + 1, 32'h0002_0002, '1, $sformatf("read meeting an update, gap %0d: HANDLE_POINTS 1 of stop 6", gap));

      // The producer then needs every credit back
      set_control(7, 16, model.mark_wait[7]);
      write_list[6] = '{1, 1, 1};
      read_mode[7] = READ_POLL;
      waited = 0;
      while ((write_list[6].size() != 0 || write_active[6] || model.held(7, 1) != 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(10);
      read_mode[7] = READ_IDLE;
      if (model.reads[7][1] != 5) begin
        fail($sformatf("read meeting an update, gap %0d: %0d of 5 entries read", gap, model.reads[7][1]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Design-review cases and other directed cases
  task automatic test_directed();
    longint start_count;
    int accepted;
    int waited;
    logic [31:0] value;

    model.landing_limit = WRITE_LATENCY_LIMIT;
    for (int s = 0; s < STOPS; s++) begin
      response_mode[s] = READY_ALWAYS;
      strict_latency[s] = 1'b1;
    end

    // DR-1: queues smaller than T keep flowing with eager consumers
    connect(0, 4, 1, 4, 0, 2);
    connect(2, 5, 3, 5, 0, 0);
    read_mode[1] = READ_POLL;
    read_queues[1] = '{4};
    read_mode[3] = READ_POLL;
    read_queues[3] = '{5};
    write_mode[0] = WRITE_STREAM;
    write_handle[0] = 4;
    write_mode[2] = WRITE_STREAM;
    write_handle[2] = 5;
    model.landing_limit = WRITE_LATENCY_LIMIT + 16 + 24;
    wait_cycles(50);
    start_count = data_reads[1] + data_reads[3];
    wait_cycles(300);
    $display("DR-1: %0d entries through a four-entry and a one-entry queue in 300 cycles",
             data_reads[1] + data_reads[3] - start_count);
    if (data_reads[1] + data_reads[3] - start_count < 20) begin
      fail("DR-1: queues smaller than T stalled");
    end
    drain(300, "DR-1");
    model.landing_limit = WRITE_LATENCY_LIMIT;
    for (int s = 0; s < STOPS; s++) begin
      strict_latency[s] = 1'b1;
    end

    // DR-3: a long client_rsp_ready stall, then everything comes in order
    connect(3, 6, 4, 6, 64, 6);
    for (int i = 0; i < 40; i++) begin
      write_list[3].push_back(6);
    end
    write_mode[3] = WRITE_LIST;
    wait_cycles(80);
    strict_latency[4] = 1'b0;
    response_mode[4] = READY_NEVER;
    read_mode[4] = READ_POLL;
    read_queues[4] = '{6};
    wait_cycles(200);
    accepted = pending_reads[4].size();
    if (accepted != RESPONSE_BUFFER) begin
      fail($sformatf("DR-3: %0d reads accepted during a response stall, the buffer holds %0d", accepted, RESPONSE_BUFFER));
    end
    if (client_rd_ready[4]) begin
      fail("DR-3: client_rd_ready high with the response buffer full");
    end
    response_mode[4] = READY_RANDOM;
    response_percent[4] = 30;
    waited = 0;
    while (model.held(4, 6) != 0 && waited < 1500) begin
      @(posedge clk);
      waited++;
    end
    if (model.held(4, 6) != 0) begin
      fail("DR-3: entries lost after the stall");
    end
    read_mode[4] = READ_IDLE;
    wait_cycles(40);
    response_mode[4] = READY_ALWAYS;
    wait_cycles(10);
    strict_latency[4] = 1'b1;

    // DR-5: across the pointer wrap with the queue more than a third full
    connect(5, 7, 6, 7, 64, 6);
    reg_write_word(6, 4 * 8, queue_config_word(1'b1, 128, 10, 5, 8));
    reg_expect(6, 4 * 8, '0, '1, "DR-5: QUEUE_CONFIG after a size code of 10");
    reg_expect(6, REG_ERRORS, 32'd1, '1, "DR-5: ERRORS after a size code of 10");
    write_mode[5] = WRITE_STREAM;
    write_handle[5] = 7;
    read_mode[6] = READ_KEEP;
    read_queues[6] = '{7};
    keep_level[6] = 28;
    model.landing_limit = WRITE_LATENCY_LIMIT + 16 + 24;
    waited = 0;
    while (model.writes[5][7] < 1100 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    write_mode[5] = WRITE_IDLE;
    if (model.reads[6][7] < 1024) begin
      fail($sformatf("DR-5: only %0d entries passed the queue", model.reads[6][7]));
    end
    drain(300, "DR-5");
    model.landing_limit = WRITE_LATENCY_LIMIT;
    check_pointers(6, 7, "DR-5 after the wrap");

    // DR-6: a write to an unprogrammed handle does not block the next one
    connect(7, 8, 0, 8, 128, 4);
    connect(7, 10, 0, 10, 144, 0);
    read_mode[0] = READ_POLL;
    read_queues[0] = '{8};
    write_list[7] = '{9, 8};
    write_mode[7] = WRITE_LIST;
    wait_cycles(40);
    if (last_entry[7] == null || !last_entry[7].taken || last_entry[7].landed - last_entry[7].written > WRITE_LATENCY_LIMIT) begin
      fail("DR-6: write after a dropped one did not land within 20 cycles");
    end
    reg_expect(7, REG_WRITE_DROPS, 32'd1, '1, "DR-6: WRITE_DROPS after one write to an unprogrammed handle");

    // DR-6: disabling a handle drops the write waiting on it
    write_list[7] = '{10, 10, 8};
    wait_cycles(40);
    if (model.waiting_on_handle(7, 10) != 1) begin
      fail("DR-6: the second write to the one-entry queue should be waiting for credit");
    end
    disable_handle(7, 10);
    wait_cycles(30);
    if (model.held(0, 8) != 0) begin
      fail("DR-6: the write behind a dropped one never landed");
    end
    reg_expect(7, REG_WRITE_DROPS, 32'd2, '1, "DR-6: WRITE_DROPS after disabling a handle with a waiting write");
    // Reading the entry that did land sends an update to the disabled
    // handle, which drops it
    read_queues[0] = '{10};
    wait_cycles(30);
    read_mode[0] = READ_IDLE;
    model.update_drops[7]++;

    // Late update from the old queue after a handle is pointed elsewhere
    connect(1, 11, 2, 11, 256, 2);
    program_queue(2, 12, 260, 2, 1, 11);
    write_list[1] = '{11, 11, 11, 11};
    write_mode[1] = WRITE_LIST;
    wait_cycles(40);
    disable_handle(1, 11);
    program_handle(1, 11, 2, 12, 2);
    read_mode[2] = READ_POLL;
    read_queues[2] = '{11};
    wait_cycles(60);
    model.update_drops[1]++;
    for (int i = 0; i < 12; i++) begin
      write_list[1].push_back(11);
    end
    read_queues[2] = '{12};
    waited = 0;
    while ((write_list[1].size() != 0 || model.held(2, 12) != 0) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (model.reads[2][12] != 12) begin
      fail($sformatf("late update: %0d of 12 writes through the re-pointed handle arrived", model.reads[2][12]));
    end
    reg_expect(1, REG_FLIT_DROPS, 32'h0001_0000, '1, "late update: FLIT_DROPS of stop 1");
    read_mode[2] = READ_IDLE;

    // Endpoints 9 to 15: data and updates are discarded at the gateway
    connect(3, 6, 4, 6, 64, 6);
    program_handle(3, 12, 12, 0, 2);
    connect(3, 13, 4, 13, 192, 2);
    write_list[3] = '{12, 6, 12, 6, 12, 12, 6, 13, 13, 13, 13, 6, 6};
    write_mode[3] = WRITE_LIST;
    read_mode[4] = READ_POLL;
    read_queues[4] = '{6};
    wait_cycles(80);
    reg_write_word(4, 4 * 13, queue_config_word(1'b1, 192, 2, 13, 13));
    read_queues[4] = '{6, 13};
    wait_cycles(80);
    if (model.held(4, 13) != 0 || model.held(4, 6) != 0) begin
      fail("discard: traffic next to flits for endpoint 12 did not complete");
    end
    model.discards++;
    reg_expect(TARGET_GATEWAY, REG_ERRORS, 32'd5, '1, "DISCARDS after four data flits and one update to endpoints above 8");
    read_mode[4] = READ_IDLE;

    // All eight gateway queues hold an entry at once
    for (int g = 0; g < STOPS; g++) begin
      connect(g, 14, GATEWAY, g, g, 0);
    end
    noc_out_mode = READY_NEVER;
    for (int g = 0; g < STOPS; g++) begin
      write_list[g] = '{14, 14};
      write_mode[g] = WRITE_LIST;
    end
    // Every queue takes its entry. The noc_out register can hold a ninth.
    wait_cycles(120);
    accepted = 0;
    for (int g = 0; g < STOPS; g++) begin
      reg_read_word(TARGET_GATEWAY, 4 * g + 1, value);
      accepted += value[9:0];
      if (value[9:0] == 10'd0) begin
        fail($sformatf("gateway queue %0d took nothing with the NoC stalled", g));
      end
    end
    if (accepted > 9) begin
      fail($sformatf("gateway took %0d entries into eight one-entry queues and the noc_out register", accepted));
    end
    noc_out_mode = READY_ALWAYS;
    wait_cycles(200);
    if (noc_out_count != 16) begin
      fail($sformatf("gateway: %0d of 16 entries reached the NoC", noc_out_count));
    end

    drain(400, "directed cases");
    $display("directed: read latency %0d on %0d empty and %0d data reads", read_latency_max, strict_empty_reads, strict_data_reads);
    if (strict_empty_reads == 0 || strict_data_reads == 0) begin
      fail("DR-2: read latency not seen on both empty and non-empty queues");
    end

    test_model_cases();
    sweep_tables();
    check_counters("after the directed cases");
  endtask

  //--------------------------------------------------------------------------
  // DR-4: injection under streaming pass-through traffic
  task automatic single_writes(int cycles_to_run);
    write_mode[1] = WRITE_SINGLE;
    write_handle[1] = 1;
    write_mode[4] = WRITE_SINGLE;
    write_handle[4] = 1;
    write_mode[NOC] = WRITE_SINGLE;
    write_handle[NOC] = 0;
    wait_cycles(cycles_to_run);
    write_mode[1] = WRITE_IDLE;
    write_mode[4] = WRITE_IDLE;
    write_mode[NOC] = WRITE_IDLE;
    wait_cycles(150);
  endtask

  task automatic test_starvation();
    longint base_stop;
    longint base_noc;
    longint base_egress;
    longint streamed;
    int wait_bound;

    model.landing_limit = 300;
    connect(0, 0, 2, 0, 0, 7);
    connect(7, 0, 0, 0, 0, 7);
    connect(1, 1, 3, 1, 128, 6);
    connect(NOC, 0, 5, 2, 128, 6);
    connect(4, 1, GATEWAY, 4, 0, 0);
    for (int s = 0; s < STOPS; s++) begin
      response_mode[s] = READY_ALWAYS;
    end
    read_mode[2] = READ_POLL;
    read_queues[2] = '{0};
    read_mode[0] = READ_POLL;
    read_queues[0] = '{0};
    read_mode[3] = READ_POLL;
    read_queues[3] = '{1};
    read_mode[5] = READ_POLL;
    read_queues[5] = '{2};
    noc_out_mode = READY_ALWAYS;

    // Uncontended first
    single_writes(400);
    base_stop = landing_max[1];
    base_noc = landing_max[NOC];
    base_egress = egress_landing_max;
    $display("uncontended: stop 1 to stop 3 %0d, NoC to stop 5 %0d, stop 4 to noc_out %0d cycles", base_stop, base_noc, base_egress);
    landing_max[1] = 0;
    landing_max[NOC] = 0;
    egress_landing_max = 0;

    // Streams from stop 0 to stop 2 and from stop 7 to stop 0
    write_mode[0] = WRITE_STREAM;
    write_handle[0] = 0;
    write_mode[7] = WRITE_STREAM;
    write_handle[7] = 0;
    wait_cycles(100);
    streamed = write_count[0] + write_count[7];
    forks_running = 1;
    fork
      begin
        single_writes(1500);
        forks_running--;
      end
    join_none
    wait_cycles(1500);
    streamed = write_count[0] + write_count[7] - streamed;
    while (forks_running != 0) begin
      @(posedge clk);
    end
    write_mode[0] = WRITE_IDLE;
    write_mode[7] = WRITE_IDLE;

    // A station waits at most W + 24 cycles for a slot. A data flit at a
    // station that also sends updates can wait twice.
    wait_bound = model.mark_wait[1] + 24;
    $display("streams: %0d writes in 1500 cycles; contended: stop 1 to stop 3 %0d, NoC to stop 5 %0d, stop 4 to noc_out %0d cycles",
             streamed, landing_max[1], landing_max[NOC], egress_landing_max);
    if (write_count[1] < 20 || write_count[NOC] < 20 || write_count[4] < 20) begin
      fail($sformatf("starved: stop 1 %0d, NoC %0d, stop 4 %0d writes", write_count[1], write_count[NOC], write_count[4]));
    end
    if (landing_max[1] > base_stop + wait_bound) begin
      fail($sformatf("stop 1 waited: write took %0d cycles, bound %0d", landing_max[1], base_stop + wait_bound));
    end
    if (landing_max[NOC] > base_noc + 2 * wait_bound) begin
      fail($sformatf("gateway data waited: NoC write took %0d cycles, bound %0d", landing_max[NOC], base_noc + 2 * wait_bound));
    end
    if (egress_landing_max > base_egress + wait_bound) begin
      fail($sformatf("gateway updates waited: stop 4 to noc_out took %0d cycles, bound %0d", egress_landing_max, base_egress + wait_bound));
    end

    // The longest mark wait, which holds stop 1's wait count at its limit
    set_control(1, model.threshold[1], 255);
    model.landing_limit = 400;
    landing_max[1] = 0;
    write_mode[0] = WRITE_STREAM;
    write_mode[7] = WRITE_STREAM;
    wait_cycles(100);
    write_mode[1] = WRITE_SINGLE;
    wait_cycles(900);
    write_mode[1] = WRITE_IDLE;
    wait_cycles(350);
    write_mode[0] = WRITE_IDLE;
    write_mode[7] = WRITE_IDLE;
    $display("mark wait 255: stop 1 to stop 3 %0d cycles", landing_max[1]);
    if (landing_max[1] == 0 || landing_max[1] > base_stop + 255 + 24) begin
      fail($sformatf("stop 1 with a mark wait of 255: write took %0d cycles, bound %0d", landing_max[1], base_stop + 255 + 24));
    end
    drain(600, "starvation");
    check_counters("after the streams");
  endtask

  //--------------------------------------------------------------------------
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    void'(random64());
    $display("hwq_tb: test %s, seed %0d", test_name, seed);

    bist_mode = (test_name == "mbist" || test_name == "mbist_fault");
    fork
      begin
        #400000;
        give_up($sformatf("watchdog: test %s still running after 400 us", test_name));
      end
    join_none

    bench_running = 1'b1;
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "gateway": test_gateway();
      "registers": test_registers();
      "mbist": test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      "resets": test_resets();
      "reset_crossing": test_reset_crossing();
      "reset_spread": test_reset_spread();
      "directed": test_directed();
      "starvation": test_starvation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("simulated %0d cycles of clk", cycle);
    finish_bench();
  end

endmodule
