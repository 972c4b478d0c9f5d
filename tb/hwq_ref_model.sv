// Transaction-level model of the queue ring, as clusters, the NoC and software see it
package hwq_ref_model;

  localparam int STOPS = 8;
  localparam int GATEWAY = 8;
  localparam int ENDPOINTS = 9;
  // Arrays of queues are sized to a power of two, because Verilator 5.046
  // pushes onto a copy when the index of such an array needs a bounds check
  localparam int ENDPOINT_SLOTS = 16;
  localparam int QUEUES = 28;
  localparam int QUEUE_SLOTS = 32;
  localparam int GATEWAY_QUEUES = 8;
  localparam int POINTER_WRAP = 1024;
  localparam int COUNTER_MAX = 'hffff;

  // Register map
  localparam int TARGET_GATEWAY = 8;
  localparam int TARGET_CONTROL = 9;
  localparam int REG_HANDLES = 'h100;
  localparam int REG_CONTROL = 'h200;
  localparam int REG_WRITE_DROPS = 'h201;
  localparam int REG_FLIT_DROPS = 'h202;
  localparam int REG_ERRORS = 'h203;
  localparam int REG_BIST_STATUS = 'h204;
  localparam int REG_STOP_INFO = 'h205;
  localparam int REG_MBIST_CONTROL = 'h000;
  localparam int REG_RING_INFO = 'h001;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_1010;
  localparam logic [31:0] RING_INFO_VALUE = 32'h0000_008c;

  function automatic logic [15:0] reg_address(int target, int offset);
    return {target[3:0], offset[11:0]};
  endfunction

  function automatic logic [31:0] queue_config_word(bit enable, int base, int code, int producer, int handle);
    logic [31:0] word;
    word = '0;
    word[8:0] = base[8:0];
    word[12:9] = code[3:0];
    word[16:13] = producer[3:0];
    word[21:17] = handle[4:0];
    word[31] = enable;
    return word;
  endfunction

  function automatic logic [31:0] handle_config_word(bit enable, int dest, int queue, int code);
    logic [31:0] word;
    word = '0;
    word[3:0] = dest[3:0];
    word[8:4] = queue[4:0];
    word[12:9] = code[3:0];
    word[31] = enable;
    return word;
  endfunction

  function automatic logic [31:0] egress_config_word(bit enable, int base, int code, int handle);
    logic [31:0] word;
    word = '0;
    word[2:0] = base[2:0];
    word[4:3] = code[1:0];
    word[9:5] = handle[4:0];
    word[31] = enable;
    return word;
  endfunction

  function automatic logic [31:0] control_word(int threshold, int mark_wait);
    logic [31:0] word;
    word = '0;
    word[4:0] = threshold[4:0];
    word[15:8] = mark_wait[7:0];
    return word;
  endfunction

  // One client or NoC write, from its handshake until it is read back
  class hwq_entry;
    logic [127:0] data;
    int producer;
    int handle;
    int consumer;
    int queue;
    int credit_reads;
    bit stored;
    bit dropped;
    bit taken;
    longint written;
    longint eligible;
    longint landed;

    function new();
      data = '0;
      producer = 0;
      handle = 0;
      consumer = -1;
      queue = 0;
      credit_reads = 0;
      stored = 1'b0;
      dropped = 1'b0;
      taken = 1'b0;
      written = 0;
      eligible = -1;
      landed = -1;
    endfunction
  endclass

  class hwq_model;

    // Programmed state. Endpoint 8 holds the gateway's egress queues and
    // ingress handles.
    bit queue_enable [ENDPOINTS][QUEUES];
    int queue_base [ENDPOINTS][QUEUES];
    int queue_code [ENDPOINTS][QUEUES];
    int queue_producer [ENDPOINTS][QUEUES];
    int queue_handle [ENDPOINTS][QUEUES];
    bit handle_enable [ENDPOINTS][QUEUES];
    int handle_dest [ENDPOINTS][QUEUES];
    int handle_queue [ENDPOINTS][QUEUES];
    int handle_code [ENDPOINTS][QUEUES];
    int threshold [ENDPOINTS];
    int mark_wait [ENDPOINTS];

    // Traffic
    hwq_entry contents [ENDPOINT_SLOTS][QUEUE_SLOTS][$];
    hwq_entry waiting [ENDPOINT_SLOTS][$];
    int reads [ENDPOINTS][QUEUES];
    int writes [ENDPOINTS][QUEUES];
    longint read_cycle [ENDPOINTS][QUEUES][POINTER_WRAP];
    longint last_eligible [ENDPOINTS];

    // Counters as the registers should show them
    int write_drops [ENDPOINTS];
    int data_drops [ENDPOINTS];
    int update_drops [ENDPOINTS];
    int config_errors [ENDPOINTS];
    int discards;

    // An entry whose write could have left its skid buffer this many cycles
    // ago must be readable. Tests with ring contention raise it.
    int landing_limit;
    longint oldest_missing;
    longint late_landings;

    function new();
      landing_limit = 20;
      reset();
    endfunction

    function void reset();
      for (int ep = 0; ep < ENDPOINTS; ep++) begin
        for (int q = 0; q < QUEUES; q++) begin
          queue_enable[ep][q] = 1'b0;
          queue_base[ep][q] = 0;
          queue_code[ep][q] = 0;
          queue_producer[ep][q] = 0;
          queue_handle[ep][q] = 0;
          handle_enable[ep][q] = 1'b0;
          handle_dest[ep][q] = 0;
          handle_queue[ep][q] = 0;
          handle_code[ep][q] = 0;
          contents[ep][q].delete();
          reads[ep][q] = 0;
          writes[ep][q] = 0;
        end
        waiting[ep].delete();
        last_eligible[ep] = 0;
        threshold[ep] = 16;
        mark_wait[ep] = 16;
        write_drops[ep] = 0;
        data_drops[ep] = 0;
        update_drops[ep] = 0;
        config_errors[ep] = 0;
      end
      discards = 0;
      oldest_missing = 0;
      late_landings = 0;
    endfunction

    // Sizes and coalescing
    function int queue_size(int ep, int q);
      return 1 << queue_code[ep][q];
    endfunction

    function int handle_size(int ep, int h);
      return 1 << handle_code[ep][h];
    endfunction

    function int update_step(int ep, int q);
      int step;
      step = (threshold[ep] == 0) ? 1 : threshold[ep];
      return (queue_size(ep, q) < step) ? queue_size(ep, q) : step;
    endfunction

    // Worst time from the read that owes an update to the producer seeing it:
    // the consumer's injection bound, one ring turn and a few pipeline stages
    function int update_delay(int ep);
      return mark_wait[ep] + 24 + 16;
    endfunction

    function bit queue_exists(int ep, int q);
      if (ep < STOPS) begin
        return q < QUEUES;
      end
      return ep == GATEWAY && q < GATEWAY_QUEUES;
    endfunction

    function bit accepts(int consumer, int q, int producer, int h);
      if (!queue_exists(consumer, q) || !queue_enable[consumer][q]) begin
        return 1'b0;
      end
      return queue_producer[consumer][q] == producer && queue_handle[consumer][q] == h;
    endfunction

    function int held(int ep, int q);
      return contents[ep][q].size();
    endfunction

    function int waiting_on_handle(int ep, int h);
      int count;
      count = 0;
      foreach (waiting[ep][i]) begin
        if (waiting[ep][i].handle == h) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit all_empty();
      for (int ep = 0; ep < ENDPOINTS; ep++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (contents[ep][q].size() != 0) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Client write at a stop, or NoC write at the gateway (producer 8)
    function hwq_entry write(int producer, int h, logic [127:0] data, longint cycle);
      hwq_entry entry;
      int index;
      int dest;
      int q;
      entry = new();
      entry.data = data;
      entry.producer = producer;
      entry.handle = h;
      entry.written = cycle;

      if (h >= QUEUES || !handle_enable[producer][h]) begin
        entry.dropped = 1'b1;
        write_drops[producer]++;
        waiting[producer].push_back(entry);
        resolve(producer);
        return entry;
      end

      dest = handle_dest[producer][h];
      q = handle_queue[producer][h];
      index = writes[producer][h];
      writes[producer][h]++;
      entry.consumer = dest;
      entry.queue = q;
      if (index >= handle_size(producer, h)) begin
        entry.credit_reads = index - handle_size(producer, h) + 1;
      end

      if (dest > GATEWAY) begin
        discards++;
      end else if (accepts(dest, q, producer, h)) begin
        entry.stored = 1'b1;
        contents[dest][q].push_back(entry);
      end else begin
        data_drops[dest]++;
      end
      waiting[producer].push_back(entry);
      resolve(producer);
      return entry;
    endfunction

    // Works out, in order, when each write of a producer could have left its
    // skid buffer at the latest. A write waits behind the one before it and
    // for the update that gives it credit.
    function void resolve(int producer);
      hwq_entry entry;
      longint ready;
      int consumer;
      int q;
      int needed;
      while (waiting[producer].size() != 0) begin
        entry = waiting[producer][0];
        ready = entry.written;
        if (!entry.dropped && entry.credit_reads > 0) begin
          consumer = entry.consumer;
          q = entry.queue;
          if (consumer > GATEWAY || !queue_exists(consumer, q)) begin
            break;
          end
          needed = entry.credit_reads + update_step(consumer, q) - 1;
          if (reads[consumer][q] < needed) begin
            break;
          end
          if (read_cycle[consumer][q][needed % POINTER_WRAP] + update_delay(consumer) > ready) begin
            ready = read_cycle[consumer][q][needed % POINTER_WRAP] + update_delay(consumer);
          end
        end
        if (last_eligible[producer] + 1 > ready) begin
          ready = last_eligible[producer] + 1;
        end
        entry.eligible = ready;
        last_eligible[producer] = ready;
        void'(waiting[producer].pop_front());
      end
    endfunction

    // Read response at a stop: returns an empty string when it is right
    function string read_response(int ep, int q, longint cycle, bit empty, logic [127:0] data);
      hwq_entry head;
      longint age;
      if (empty) begin
        if (data != '0) begin
          return $sformatf("stop %0d queue %0d: empty response with data %h", ep, q, data);
        end
        if (!queue_exists(ep, q) || contents[ep][q].size() == 0) begin
          return "";
        end
        head = contents[ep][q][0];
        if (head.eligible < 0) begin
          return "";
        end
        age = cycle - head.eligible;
        if (age > oldest_missing) begin
          oldest_missing = age;
        end
        if (age >= landing_limit) begin
          return $sformatf("stop %0d queue %0d: read at cycle %0d found it empty, entry %h written at %0d (free to leave at %0d) is missing",
                           ep, q, cycle, head.data, head.written, head.eligible);
        end
        if (age >= 20) begin
          late_landings++;
        end
        return "";
      end
      if (!queue_exists(ep, q) || contents[ep][q].size() == 0) begin
        return $sformatf("stop %0d queue %0d: read at cycle %0d returned %h, the queue should be empty", ep, q, cycle, data);
      end
      head = contents[ep][q][0];
      if (head.data !== data) begin
        return $sformatf("stop %0d queue %0d: read at cycle %0d returned %h, expected %h written at %0d",
                         ep, q, cycle, data, head.data, head.written);
      end
      if (cycle <= head.written) begin
        return $sformatf("stop %0d queue %0d: entry %h read at %0d before its write at %0d", ep, q, data, cycle, head.written);
      end
      take(ep, q, cycle);
      return "";
    endfunction

    // Entry taken from gateway queue g by the NoC
    function string egress(int g, logic [127:0] data, longint cycle);
      hwq_entry head;
      if (g >= GATEWAY_QUEUES || contents[GATEWAY][g].size() == 0) begin
        return $sformatf("noc_out at cycle %0d: queue %0d data %h, nothing expected", cycle, g, data);
      end
      head = contents[GATEWAY][g][0];
      if (head.data !== data) begin
        return $sformatf("noc_out at cycle %0d: queue %0d data %h, expected %h written at %0d", cycle, g, data, head.data, head.written);
      end
      take(GATEWAY, g, cycle);
      return "";
    endfunction

    function void take(int ep, int q, longint cycle);
      hwq_entry entry;
      entry = contents[ep][q].pop_front();
      entry.taken = 1'b1;
      entry.landed = cycle;
      reads[ep][q]++;
      read_cycle[ep][q][reads[ep][q] % POINTER_WRAP] = cycle + 1;
      if (queue_producer[ep][q] <= GATEWAY) begin
        resolve(queue_producer[ep][q]);
      end
    endfunction

    // Register writes, applied when the bench sees reg_ack
    function void register_write(int target, int offset, logic [31:0] data, longint cycle);
      int index;
      int kind;
      if (target < STOPS) begin
        stop_register_write(target, offset, data, cycle);
      end else if (target == TARGET_GATEWAY) begin
        index = (offset & 'hff) >> 2;
        kind = offset & 3;
        if (offset < 'h100 && index < GATEWAY_QUEUES && kind == 0) begin
          configure_queue(GATEWAY, index, data[31], data[2:0], data[4:3], index, data[9:5]);
        end else if (offset >= 'h100 && offset < 'h200 && index < GATEWAY_QUEUES && kind == 0) begin
          configure_handle(GATEWAY, index, data[31], data[3:0], data[8:4], data[12:9], cycle);
        end else begin
          common_register_write(GATEWAY, offset, data);
        end
      end
    endfunction

    function void stop_register_write(int stop, int offset, logic [31:0] data, longint cycle);
      int index;
      int kind;
      index = (offset & 'hff) >> 2;
      kind = offset & 3;
      if (offset < 'h100 && index < QUEUES && kind == 0) begin
        if (data[12:9] > 9) begin
          config_errors[stop]++;
        end else begin
          configure_queue(stop, index, data[31], data[8:0], data[12:9], data[16:13], data[21:17]);
        end
      end else if (offset >= 'h100 && offset < 'h200 && index < QUEUES && kind == 0) begin
        if (data[12:9] > 9) begin
          config_errors[stop]++;
        end else begin
          configure_handle(stop, index, data[31], data[3:0], data[8:4], data[12:9], cycle);
        end
      end else begin
        common_register_write(stop, offset, data);
      end
    endfunction

    function void common_register_write(int ep, int offset, logic [31:0] data);
      case (offset)
        REG_CONTROL: begin
          threshold[ep] = data[4:0];
          mark_wait[ep] = data[15:8];
        end
        REG_WRITE_DROPS: begin
          write_drops[ep] = 0;
        end
        REG_FLIT_DROPS: begin
          data_drops[ep] = 0;
          update_drops[ep] = 0;
        end
        REG_ERRORS: begin
          if (ep == GATEWAY) begin
            discards = 0;
          end else begin
            config_errors[ep] = 0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Enabling clears the pointers. A disabled queue answers empty, so what
    // it held is gone.
    function void configure_queue(int ep, int q, bit enable, int base, int code, int producer, int h);
      if (!enable || !queue_enable[ep][q]) begin
        contents[ep][q].delete();
        reads[ep][q] = 0;
      end
      queue_enable[ep][q] = enable;
      queue_base[ep][q] = base;
      queue_code[ep][q] = code;
      queue_producer[ep][q] = producer;
      queue_handle[ep][q] = h;
    endfunction

    // Disabling a handle drops the writes still waiting on it. A write the
    // model holds as waiting has had no credit returned for it yet, and the
    // writes queued behind it move on from now.
    function void configure_handle(int ep, int h, bit enable, int dest, int q, int code, longint cycle);
      hwq_entry entry;
      if (handle_enable[ep][h] && !enable) begin
        for (int i = waiting[ep].size() - 1; i >= 0; i--) begin
          entry = waiting[ep][i];
          if (entry.handle == h && !entry.dropped) begin
            entry.dropped = 1'b1;
            entry.written = cycle;
            write_drops[ep]++;
            if (entry.stored) begin
              unstore(entry);
            end else if (entry.consumer > GATEWAY) begin
              discards--;
            end else begin
              data_drops[entry.consumer]--;
            end
          end
        end
      end
      if (enable && !handle_enable[ep][h]) begin
        writes[ep][h] = 0;
      end
      handle_enable[ep][h] = enable;
      handle_dest[ep][h] = dest;
      handle_queue[ep][h] = q;
      handle_code[ep][h] = code;
      resolve(ep);
    endfunction

    function void unstore(hwq_entry entry);
      hwq_entry kept [$];
      foreach (contents[entry.consumer][entry.queue][i]) begin
        if (contents[entry.consumer][entry.queue][i] != entry) begin
          kept.push_back(contents[entry.consumer][entry.queue][i]);
        end
      end
      contents[entry.consumer][entry.queue] = kept;
      entry.stored = 1'b0;
    endfunction

    // Expected value of a register whose value the model knows. A mask of 0
    // leaves the check to the bench.
    function logic [31:0] register_value(int target, int offset, output logic [31:0] mask);
      int index;
      int kind;
      mask = 32'hffff_ffff;
      if (target > TARGET_CONTROL) begin
        return '0;
      end
      if (target == TARGET_CONTROL) begin
        if (offset == REG_RING_INFO) begin
          return RING_INFO_VALUE;
        end
        if (offset == REG_MBIST_CONTROL) begin
          mask = '0;
        end
        return '0;
      end
      index = (offset & 'hff) >> 2;
      kind = offset & 3;
      if (target < STOPS && offset < 'h100 && index < QUEUES) begin
        if (kind == 0) begin
          return queue_config_word(queue_enable[target][index], queue_base[target][index], queue_code[target][index],
                                   queue_producer[target][index], queue_handle[target][index]);
        end
        if (kind == 1 || kind == 2) begin
          mask = '0;
        end
        return '0;
      end
      if (target == TARGET_GATEWAY && offset < 'h100 && index < GATEWAY_QUEUES) begin
        if (kind == 0) begin
          return egress_config_word(queue_enable[GATEWAY][index], queue_base[GATEWAY][index],
                                    queue_code[GATEWAY][index], queue_handle[GATEWAY][index]);
        end
        if (kind == 1) begin
          mask = '0;
        end
        return '0;
      end
      if (offset >= 'h100 && offset < 'h200 && index < ((target == TARGET_GATEWAY) ? GATEWAY_QUEUES : QUEUES)) begin
        if (kind == 0) begin
          return handle_config_word(handle_enable[target][index], handle_dest[target][index],
                                    handle_queue[target][index], handle_code[target][index]);
        end
        if (kind == 1) begin
          mask = '0;
        end
        return '0;
      end
      case (offset)
        REG_CONTROL: return control_word(threshold[target], mark_wait[target]);
        REG_WRITE_DROPS: return saturated(write_drops[target]);
        REG_FLIT_DROPS: return (saturated(update_drops[target]) << 16) | saturated(data_drops[target]);
        REG_ERRORS: return (target == TARGET_GATEWAY) ? saturated(discards) : saturated(config_errors[target]);
        default: begin
        end
      endcase
      if (target < STOPS && offset == REG_BIST_STATUS) begin
        mask = '0;
      end
      if (target < STOPS && offset == REG_STOP_INFO) begin
        return {16'h0000, 8'(QUEUES), 5'b00000, target[2:0]};
      end
      return '0;
    endfunction

    function logic [31:0] saturated(int value);
      return (value > COUNTER_MAX) ? 32'(COUNTER_MAX) : 32'(value);
    endfunction

  endclass

endpackage
