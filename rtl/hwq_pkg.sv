// Shared sizes and flit layout of the queue ring
package hwq_pkg;

  // Queues and credit handles per endpoint
  localparam int QUEUES = 32;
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

endpackage
