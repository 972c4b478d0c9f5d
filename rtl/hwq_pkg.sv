// Shared sizes and flit layout of the queue ring
package hwq_pkg;

  // Queues and credit handles per endpoint
  localparam int QUEUES = 28;
  localparam int QUEUE_BITS = 5;

  // Endpoints: stops 0 to 7, gateway 8
  localparam int STOPS = 8;
  localparam int GATEWAY = 8;
  localparam int ENDPOINT_BITS = 4;

  // Ring registers in one turn: eight stops, the gateway and three return stages
  localparam int RING_SLOTS = 12;
  localparam int PHASE_BITS = 4;

  // Queue memory of a stop
  localparam int ENTRY_BITS = 9;
  localparam int POINTER_BITS = 10;
  localparam int SIZE_CODE_BITS = 4;
  localparam int SIZE_CODE_MAX = 9;

  // Flit
  localparam int PAYLOAD_BITS = 128;
  localparam int HEADER_BITS = 32;
  localparam int FLIT_BITS = 160;

  // Header fields, as bit positions inside the flit
  localparam int H_VALID = 159;
  localparam int H_KIND = 158;
  localparam int H_MARK = 157;
  localparam int H_DEST_HI = 156;
  localparam int H_DEST_LO = 153;
  localparam int H_QUEUE_HI = 152;
  localparam int H_QUEUE_LO = 148;
  localparam int H_SOURCE_HI = 147;
  localparam int H_SOURCE_LO = 144;
  localparam int H_TAG_HI = 143;
  localparam int H_TAG_LO = 139;
  localparam int H_POINTER_HI = 138;
  localparam int H_POINTER_LO = 129;
  localparam int H_PARITY = 128;

  localparam logic KIND_DATA = 1'b0;
  localparam logic KIND_UPDATE = 1'b1;

  // Register map: reg_addr[15:12] selects the target
  localparam int TARGET_GATEWAY = 8;
  localparam int TARGET_CONTROL = 9;

  // MBIST command broadcast
  localparam int BIST_ADDR_BITS = 7;

  // Stop memory: four banks of two 64-bit macros, 128 entries each
  localparam int BANKS = 4;
  localparam int BANK_ADDR_BITS = 7;
  localparam int MACROS = 8;

  // Client port: response buffer entries, and bits to count them
  localparam int RESPONSE_ENTRIES = 6;
  localparam int RESPONSE_BITS = 3;

  // CONTROL reset values
  localparam logic [4:0] THRESHOLD_RESET = 5'd16;
  localparam logic [7:0] MARK_WAIT_RESET = 8'd16;

  // Stop registers, word offsets
  localparam logic [11:0] REG_CONTROL = 12'h200;
  localparam logic [11:0] REG_WRITE_DROPS = 12'h201;
  localparam logic [11:0] REG_FLIT_DROPS = 12'h202;
  localparam logic [11:0] REG_ERRORS = 12'h203;
  localparam logic [11:0] REG_BIST_STATUS = 12'h204;
  localparam logic [11:0] REG_STOP_INFO = 12'h205;

endpackage
